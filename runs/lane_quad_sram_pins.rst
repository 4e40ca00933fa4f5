.. ===========================================================================
.. lane_quad_sram_pins.rst : runs q4 to q8, routing at the SRAM pin edges
.. ===========================================================================

==========================================
Lane quad: routing at the SRAM pin edges
==========================================

1 Finding
=========

Run q4 was the first detailed route. It stopped with 1,499 violations, all
at the west edges of the four SRAMs:

.. code-block:: text

   Violations left: 707 Metal Spacing on M4, 297 Short on M4, 203 Lef58EolKeepOut on M4,
     69 Short on M6, 66 Lef58EolKeepOut on M5, 53 Cut Spacing on V5, ...
     48 at ( 101.46 33.17 ) - ( 101.80 34.58 ): more nets than tracks
   srcs: net:_08053_ net:VSS   bbox = (29.0270, 20.3040) - (29.0460, 20.3520) on Layer M4

The SRAM has 214 pins on that edge, 0.024 um wide at 0.144 um pitch, and
closes M1 to M3 under them, so a pin is reached only on M4 or by a via from
M5. With the macro on the site grid, the tracks beside each pin lay just
inside the macro. The router then put vias there, and their M4 overhung
the macro's own M4 supply rails, which start 0.048 um inside its edge.

2 Fixes
=======

Three placements of the SRAM were routed, each in a full run:

* q5: the pins' centre on an M3 track. The nearest M5 track then passed
  3 nm beyond the pins' inner edge, and 451 violations were left at the
  same places.
* q6: the pins' centre on an M3 track and no M5 track over a pin or within
  9 nm of one, the only one of the four phases in 0.144 um that allows
  this. Three violations were left, at one pin of lane 1's SRAM
  (``rdata_out[26]``), 24 nm from a VSS rail, reached through the first M5
  track inside the macro. Rerouting that net alone and ``finish_route``
  left the same three.
* q8: as q6, with M5 closed over the first 0.06 um of each SRAM, so that no
  via can land inside the edge. The route closed with no violation in 9 s,
  against 1 to 4 minutes for the failing ones.

3 Result
========

=========================  ==========  ==========  ==========  ==========
Figure                     q4          q5          q6          q8
=========================  ==========  ==========  ==========  ==========
SRAM x (lane 0, um)        28.998      28.977      28.869      28.869
router violations          1,499       451         3           0
route time (s)             55          59          223         9
setup WNS at SS, extracted not timed   +36.7 ps    not timed   +36.8 ps
=========================  ==========  ==========  ==========  ==========

q7 stopped at global route (see the route reserve record). The check
``macros:legal`` now holds the partition's SRAMs to the M3 tracks of their
pins instead of the site grid.
