.. ===========================================================================
.. treehopper_route.rst : runs t2 to t8, global route of the top
.. ===========================================================================

==========================================
Top: global route
==========================================

1 Findings
==========

Run t2 was the top's first global route. It failed outright: 212,139
tracks over on 71,939 gcell edges at the first routes, 8% of the die over
what detailed routing can fill, and 324% at the tightest gcell, at (304.4,
4.6) um beside ``u_quad0``'s south-east corner.

Every port gets a buffer, and the 1,152 PHY pins stand on the die edge
1.08 um below their partitions. Their buffers found room only in the
channels, so each PHY net ran along the partition's south edge and back.

Runs t3 to t7 then left between 1,528 and 2 gcell edges over the adjusted
capacity, each for another cause:

* t3: on M2 and M4 across the whole band at the alignment search (x 460
  to 500 um). The 30 um band had been sized for 900 wires on a third of
  M2 and 60% of M4 and M6, but the search and the relays use M2 and M4 in
  the same cut.
* t4: 20 edges at the first route, 42 after repair. The router's
  electrical repair on global routes buffered 14,529 nets, of which three
  broke a limit; the rest it wanted sharper near the partitions.
* t5 to t7: 29 to 2 edges, one track over each, in columns of gcells at
  the edges of the band's placement regions (the search's east side at
  x = 503 um, the relays' west sides), where cells inside and outside
  packed against the boundary.

2 Fixes
=======

* A strip of four rows under the partitions holds the PHY port buffers,
  each straight between its pin and the partition pin above it (t3).
* The band takes the 900 wires on a quarter of M2 and half of M4 and M6,
  which makes it 35.91 um, and the search's region is filled to a third
  (t4).
* The top repairs timing alone on its global routes; its limits are
  repaired at placement and on the routed wires (t5).
* The regions hold each pipeline stage through the first placement pass
  and are then lifted for a second, incremental pass (t7).
* The global route holds back 10% of M2 to M4 at the top, against 25% in
  the partition, where SRAM pins crowd them (t8).

3 Result
========

=========================  ========  ========  ========  ========  ========
Figure                     t2        t3        t4        t7        t8
=========================  ========  ========  ========  ========  ========
die height (um)            107.19    108.81    114.75    114.75    114.75
first route, edges over    failed    2,860     20        0         0
last route, edges over     --        1,528     42        2 to 6    0
die above 100%             8.2%      5.5%      1.1%      1.0%      1.3%
setup WNS at GR, SS (ps)   -491.5    -74.9     -10.2     -23.3     -30.4
=========================  ========  ========  ========  ========  ========

t8 then routed with no violation. Detailed routing of the top takes about
80 s on eight threads.
