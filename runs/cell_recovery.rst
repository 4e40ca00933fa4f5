.. ===========================================================================
.. cell_recovery.rst : layouts q14 to q16 and t20 to t30, cells and clock
.. ===========================================================================

=============================================
Both levels: cells and clock recovered
=============================================

1 Release 1.0 recounted
=======================

``scripts/cell_kinds.tcl`` was run on the layouts of release run r3 (q13
and t19 as that run rebuilt them), with the same cell classes as the record
"Both levels: cells added by layout", whose figures come from run r1. The
placed cells are 30,414 a partition and 37,651 at the top, 159,307 in all.

=============================================  =============  ==============
Kind (r3)                                      ``lane_quad``  ``treehopper``
=============================================  =============  ==============
synthesized, kept                              26,813         15,356
port buffers                                   690            1,785
buffers of the timing-driven placement         923            9,795
electrical repair at placement                 0              1,379
clock tree buffers                             482            434
clock leveling, SRAM clock buffers             4              26
setup repair buffers                           103            2,190
gates of logic rebuilt by setup repair         218            4
hold cells                                     619            5,538
electrical repair on routed wires              0              1,135
scan enable tree                               547            1
scan chain end buffers, scan swap inverters    4              4
tie cells                                      11             4
placed cells                                   30,414         37,651
=============================================  =============  ==============

The top's hold cells are 5,538 in r3 against 4,451 in r1: 1,229 at the
tree stage, 3,791 on the global routes and 518 on the extracted wires. By
the logic around them they sit on scan chain links (1,685), PHY outputs
(1,380), registers of one clock (845), partition outputs into the top's
registers (831) and PHY inputs (369). The latest ``clk`` register of the
top's slow timing view comes 465.0 ps after the pin, the earliest 358.0 ps
(``scripts/insertion_delay.py`` on r3's ``treehopper_slow.lib``).

2 Partition runs
================

Each run below laid out the partition from the frozen netlist (27,016
cells) with the scripts named; its figures are the router's own at the
last stage reached (setup at SS, hold at FF, on extracted wires for a run
that reached GDS).

=====  ========  =======  =======  ======  ======  =================================================
Run    Stage     Cells    Hold     Setup   Hold    Change
                          cells    (ps)    (ps)
=====  ========  =======  =======  ======  ======  =================================================
q13    GDS       30,414   619      +34.8   +7.9    release 1.0 (r3)
q14    7_groute  --       --       +30.0   +5.4    no placement buffers kept, scan enable leaves
                                                   filled to 24; overflow on 2 gcell edges after
                                                   4 draws
q15    GDS       30,032   729      +38.5   +6.0    q14 with 22% of M2 to M4 held back, not 25%
q16    GDS       29,836   487      +31.1   +4.8    q15 with the chains stitched again by clock leaf
=====  ========  =======  =======  ======  ======  =================================================

q14. The second, incremental pass of the timing-driven placement kept its
buffers (923 in q13, 464 of them on short nets inside the deskew lanes);
both passes now keep none (``-keep_resize_below_overflow 0``). Setup read
-165.5 ps after placement and -204.4 ps behind the tree, and the tree
stage's repair closed it (+32.8 ps) with 457 buffers, where q13 had 103
buffers and 218 rebuilt gates. The electrical repair at placement added
375 buffers in 222 nets, which the placement's buffers had served before.
The scan enable tree fills every leaf to the fanout of 24 but one: 341
buffers with 326 leaves, against 547 with 512 leaves of 15 or 16 loads.
The global route then left two gcell edges at (59.9, 12.0) and (82.1,
12.0) um, below the SRAMs of lanes 1 and 2, one track over their capacity
of 12 in each of four draws; a scan enable leaf net was among the nets on
both edges.

q15. With 22% of M2 to M4 held back for detailed routing instead of 25%,
the same placement routed with no overflow in the first draw and no
violation. It had 30,032 cells, with 729 hold cells against 619.

q16. The tree stage stitches the four chains again from the scan stage's
order: each clock tree leaf's flops (a gated flop's leaf is that of its
clock gate) form one run, at the mean place of those flops in the order by
place (``restitch_by_clock_leaf``). Each chain of some 1,900 flops then
spans 103 to 110 leaves. Hold cells fell from 729 to 487, 154 of them on
scan links (318 in q13). q16 is the partition of the release 1.1 flow.

=============================================  =======  =======
Kind                                           q13      q16
=============================================  =======  =======
synthesized, kept                              26,813   26,786
port buffers                                   690      690
buffers of the timing-driven placement         923      0
electrical repair at placement                 0        330
clock tree buffers and leveling                486      471
setup repair buffers and rebuilt gates         321      716
hold cells                                     619      487
scan enable tree                               547      341
chain end buffers, tie cells                   15       15
placed cells                                   30,414   29,836
=============================================  =======  =======

In q16 the electrical repair at placement buffers the ``rst_n`` net to
``u_regs`` (112 cells) and short nets inside the deskew lanes; the setup
repair's buffers sit mostly on short nets inside the deskew lanes (340 of
all buffers there).

3 Top runs
==========

Each run below laid out the top from its frozen netlist (15,373 cells)
with the partitions named. Figures are as in section 2; for a run that
stopped at global route the cells are those of its last database.

=====  ========  =======  =======  ======  ======  ==========  ============================================
Run    Stage     Cells    Hold     Setup   Hold    Partitions  Change
                          cells    (ps)    (ps)
=====  ========  =======  =======  ======  ======  ==========  ============================================
t19    GDS       37,651   5,538    +24.6   +10.5   q13         release 1.0 (r3)
t20    7_groute  28,263   573      -190.7  -33.0   q13         no placement buffers kept, scan enable tree
                                                               after placement, chains by clock leaf;
                                                               overflow on 5 edges after 4 draws
t21    7_groute  31,692   3,401    -16.2   -9.0    q13         t20 keeping the placement's late repair pass
t22    7_groute  31,203   3,817    -41.8   -9.6    q13         t20 with a routability-driven placement
                                                               after the repair
t23    GDS       33,543   3,144    +30.9   +11.8   q16         t21's scripts, hold repaired to 0 ps on the
                                                               global routes
t24    GDS       31,781   1,384    +22.9   +11.7   q16         t23 with -1 ps there, scan enable root by
                                                               its port
t25    7_groute  24,763   388      -7.2    -16.9   q16         t24 without the noise cures; overflow on 1
                                                               edge after 4 draws
t26    GDS       25,650   1,303    +84.3   +12.8   q16         t25 with SLVT clock buffers
t27    GDS       26,174   1,703    +65.4   +11.6   q16         t26 with leaves of up to 32 registers
t28    GDS       26,494   2,431    +42.3   +8.0    q16         t27 with the ports' nets kept from the
                                                               placer, end buffers freed after placement
t29    7_groute  --       --       -129.9  -23.1   q16         t28 with leaves of up to 48 registers;
                                                               overflow on 1 edge after 4 draws
t30    GDS       25,672   1,301    +75.1   +10.7   q16         t27 with the placer's buffers taken off the
                                                               ports' nets, end buffers freed after
                                                               placement, leaves of up to 48 registers
=====  ========  =======  =======  ======  ======  ==========  ============================================

Setup and hold of t20 to t22, t25 and t29 are those of the global routes
before their repair. t20 and t25 stopped at their second route, so their
cells are those of the tree stage's database; t29's were not counted.

t20. The timing-driven placement kept no buffers. Its electrical repair
then put 10,334 buffers into 3,381 nets of the packed band, setup read
-357.0 ps behind the tree and +7.4 ps after its repair, and the global
route read -190.7 ps (a ``dsk_data`` bit of ``u_quad3`` to the receive
reversal, through thirteen ``BUFx2``) with 9.4% of the die above capacity.
The ``scan_en`` tree, built after placement on the placed loads, filled to
24 loads a leaf with four loads a level above, had 297 buffers; the chains
stitched by clock leaf took 573 hold cells at the tree stage against 1,229
in t19.

t21. Keeping the late repair pass of each placement pass
(``-keep_resize_below_overflow 0.2``; the passes come at overflows of
about 0.3 and 0.18) the global route had 2.5% of the die above capacity
and read -16.2 ps. Its hold repair there added 2,932 cells at a 5 ps
margin, for misses of 54.9 ps in all at FF.

t22. A routability-driven incremental placement after t20's repair spread
the band (5.4% above capacity) but needed three draws to route and read
-41.8 ps.

t23. t21's scripts on q16, with hold repaired to 0 ps on the global
routes: the repair there still padded 1,209 ends that met hold narrowly
(2,211 cells), and 3,144 hold cells remained. The routed repair added
2,054 buffers: 2,260 nets "into or over blocks" wanted sharper edges, and
the root of the ``scan_en`` tree, at the middle of its loads 400 um from
its port, saw a 1.2 ns edge.

t24. At -1 ps on the global routes the padding stays out (61 hold cells
there), and the routed repair sets the 5 ps margin on extracted wires
(1,041 cells): 1,384 hold cells. The ``scan_en`` root stands by its port.
The routed repair still added 2,098 buffers, 2,020 of them ``load_slew``
cells on band nets that the router's noise cures sharpen; only 8 drove a
partition pin.

t25. The router's noise cures off from placement on
(``leave_out_noise_cures``, ``set_signoff_parts -noise_cures 0``): the
sign-off's timing has no crosstalk term and no limit asks for them. The
tree stage ended with 24,763 cells against 28,574, but the tree reached
the registers at 255 to 494 ps at SS, and the global route left one edge
over capacity at x = 130 to 147 um, where the west region meets
``u_quad0``, after four draws. The chain end buffers, which repair had
taken out, are now kept, since the tree stage stitches behind them.

t26. SLVT clock buffers: the tree reached the registers at 174 to 415 ps,
the route needed one draw, and no buffer of the routed repair remained.

t27. The top's leaves take up to 32 registers (24 before; no fanout limit
binds them, and their slew at SS was 51 ps): the tree reached the
registers at 162 to 400 ps, and the top's slow view puts the latest
``clk`` register 384.1 ps after the pin. The global route repaired hold
misses of 6,645 ps in all at FF with 996 cells. The limits of both modes
(``scan_en`` case lifted) then showed slews over the 280 ps that the top
repairs to: the placer had buffered ``scan_in[12]`` and ``scan_in[3]``
with buffers 300 to 370 um from their pins, whose nets port buffering
then keeps as they are (400 to 490 ps), and the kept end buffers of
chains 18 and 19 drove up to 500 um of wire to their ``scan_out`` pins
(730 ps). The signoff command's electrical check on t27 failed on the
same pins, while its setup (+67.9 ps) and hold (+10.4 ps) passed (a run
with ``--only slack,electrical``). The finish stage now stops before it
writes its database when a limit is still broken in either mode.

t28. The ports' nets were kept from the placer while it buffers, and the
end buffers were freed after placement. The limits were met, but the
placement changed: 7.3% of the die above routing capacity, three draws
to route, the tree at 205 to 447 ps, the latest ``clk`` register of the
slow view at 463.5 ps, and 2,431 hold cells.

t29. On t28's placement, leaves of up to 48 registers brought the tree to
158 to 394 ps (447 ps with 32), at 59 ps of slew at SS, but the global
route left one edge over capacity after four draws.

t30. The placement is t27's again: the placer's buffers that load a
port's own net are taken out after placement (341, and 425 that the
command refuses as buffers between ports or under constraints), port
buffering then puts its own by the pins, and the end buffers are freed
for repair. With leaves of up to 48 registers the tree came at 166 to
400 ps, the route needed three draws (4.6 to 4.9% of the die above
capacity), and the finish stage found no limit broken. The slow view
puts the latest ``clk`` register 392.4 ps after the pin (294.7 ps the
earliest); the typical and fast views give 232.4 to 302.2 ps and 199.3 to
255.3 ps. t30 is the top of the release 1.1 flow.

==============================================  =======  =======  =======  =======
Kind                                            t19      t24      t27      t30
==============================================  =======  =======  =======  =======
synthesized, kept                               15,356   15,311   14,577   14,491
port buffers                                    1,785    1,833    1,862    1,871
buffers of the timing-driven placement          9,795    8,026    5,018    4,677
electrical repair at placement                  1,379    1,077    678      730
clock tree buffers and leveling                 460      467      362      493
setup repair buffers and rebuilt gates          2,194    1,281    1,664    1,799
hold cells                                      5,538    1,384    1,703    1,301
electrical repair on routed wires               1,135    2,098    2        6
scan enable tree                                1        297      297      297
chain end buffers, tie cells                    8        7        11       7
placed cells                                    37,651   31,781   26,174   25,672
==============================================  =======  =======  =======  =======

What the rest of t30's cells are for, from its netlist: synthesis's own
buffers that repair took out come to 882. Of its 1,301 hold cells, 553
sit between registers of one clock, 232 on PHY outputs, 193 between
partition outputs and the top's registers, 104 on PHY inputs, 104 on scan
chain links, 65 at the AXI4-Lite pins and 47 at SRAM pins. Of its buffers
other than port buffers and hold cells, 1,667 carry the partitions'
``dsk_`` outputs to the receive reversal across the strip, 1,126 the
relays' traffic to the port flops, 779 the reversal's outputs to the
trace pins, 473 the payload to the relays, 388 the chain links, 384 the
port flops' returns, 353 the register core's own nets, 303 the scan
enable tree and 268 the payload SRAMs' inputs. These are the strip-long
buses of section 3.1 of the record "Both levels: cells added by layout":
their wires need repeaters at any placement, and the port buffers (1,871)
are required by sign-off.

4 Clock
=======

The builder's tree from the pin, with the partitions as sinks at their
views' insertion delay, is what release 1.0 had. The attempts below were
judged by the tree stage's own report (latency of the ``clk`` tree at SS
on placement wires).

========================  ==========  =================  ======================================
Attempt                   Placement   clk tree at SS     Outcome
========================  ==========  =================  ======================================
builder, LVT, 24 a leaf   t23         191 to 430 ps      release 1.0's tree (t23)
``-distance_between_``    t23         194 to 432 ps      no gain; mean 412.7 ps
``buffers 150``
``BUFx8`` to ``BUFx24``   t23         210 to 465 ps      worse; mean 440.9 ps
``-max_slew 90``,         t23         214 to 454 ps      worse; mean 428.5 ps
``-max_sink_slew 60``
partitions off the        t23         384 to 416 ps      top registers' own tree no faster;
builder's sinks, hung                                    ``u_quad3``'s pin found no tree net
on tree nets                                             early enough (its registers at 571 ps)
designed trunk            t23         357 to 496 ps;     slower than the builder; taken out
                                      500 to 576 ps
                                      leveled
builder, SLVT             t25 / t26   174 to 415 ps      kept (t26)
builder, SLVT, 32 a leaf  t26         162 to 400 ps      t27
builder, SLVT, 32 a leaf  t28         205 to 447 ps      t28
builder, SLVT, 48 a leaf  t28         158 to 394 ps      t29
builder, SLVT, 48 a leaf  t30         166 to 400 ps      kept (t30)
========================  ==========  =================  ======================================

The builder balances every sink to its latest one, and in t28 these were
the west region's registers, 450 to 470 um from the pin (444 to 454 ps;
the rest of the band came at 420 to 438 ps, the partitions' registers at
421 to 434 ps by their views). The tree's latency moved by up to 47 ps
between placements of the same scripts, so the figure that counts is the
routed view's of the layout that is signed off.

The designed trunk (commit ``d0a7fba``, taken out in ``2763a7c``) drove
``clk`` from a root buffer at the pin up the channel between ``u_quad1``
and ``u_quad2`` to the middle of the north band, and there along a
balanced binary tree of 16 taps at y = 96 um, with ``BUFx16f`` runs at most
100 um apart on M6 and M7; each partition's pin had a run of its own from
the root. The builder built each tap's tree and each clock gate's (the
gates hung ahead of their tap's last buffer), and delay buffers leveled
the 16 taps and 46 gates to the latest. With eight and more buffer stages
between the pin and a tap, the taps came 250 to 330 ps after the pin, and
the gated groups up to 496 ps; leveled, every group came at 500 to 576 ps,
130 ps later than the builder's tree. A trunk would need far longer runs
between fewer, stronger stages to beat it.

5 Figures
=========

The targets of release 1.1 against release 1.0 (r3) and the layouts of
the new flow (q16 and t30). Record run r4 rebuilt q16 and t30 line for
line, and the sign-off command counted the same placed cells there
(29,836 and 25,672), measured 199.8 mW at TT in the workload run (200.2
mW in r3), and read setup +37.8 and +91.2 ps and hold +4.9 and +10.9 ps
(record ``release_4``).

=======================================  ============  ============  ===========
Figure                                   Release 1.0   q16 and t30   Target
=======================================  ============  ============  ===========
placed cells, both levels                159,307       145,016       150,000
top placed cells                         37,651        25,672        30,000
partition placed cells                   30,414        29,836        30,000
top hold cells                           5,538         1,301         2,500
latest ``clk`` register of the top's     465.0 ps      392.4 ps      400 ps
slow view
=======================================  ============  ============  ===========

6 Not checked
=============

* Power, sign-off slack in both modes and flat timing of the new layouts
  are in the records of the release runs (``release_4`` and after), not
  here.
* Runs t20 to t23 and the clock attempts were not kept beyond their logs
  and counts, and their cells by kind were not counted, but for t24; the
  cell counts of t21 to t23 and of the stopped runs come from the DEF of
  the last stage reached (taps, fillers, partitions and SRAMs aside).
* The tree's latency in section 4 is the builder's report on placement
  wires; only t19, t26, t27, t28 and t30 were timed from their routed
  views.
* No other seed was drawn for any run.
