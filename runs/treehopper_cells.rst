.. ===========================================================================
.. treehopper_cells.rst : release run r1, cells added by layout
.. ===========================================================================

==========================================
Both levels: cells added by layout
==========================================

1 Count
=======

The layouts of release run r1 (q12 and t17 rebuilt) hold 157,365 placed
cells, 4 x 30,413 in the partitions and 35,713 at the top, against the
specification's estimate of about 103,000. Synthesis gave 123,429 of them
(4 x 27,016 + 15,365), so layout added 33,936, or 27%.

``scripts/cell_kinds.tcl`` counts them from r1's build folder. It reads
each level's ``final.def``, which the finish stage writes with
``final.odb``, the DEFs of stages ``4_scan`` to ``9_finish`` and the
synthesized netlist. A placed cell is every instance but taps, fillers,
partitions and SRAMs. The tables of this record are its output, run as
follows (the top's line shown, the partition's without ``BLOCK_LEF``):

.. code-block:: text

   DESIGN=treehopper RUN_DIR=build/pnr/treehopper \
     NETLIST=build/synth/treehopper/synth.v \
     BLOCK_LEF=build/pnr/lane_quad/views/lane_quad.lef \
     openroad -exit scripts/cell_kinds.tcl

A cell that the netlist names counts as synthesized, whatever size or
flavour it now has. Every other cell takes its kind from the name that the
command which added it gives, and from the first stage whose DEF holds it,
as the following table shows.

==================================  =============================================
Kind                                Identified by
==================================  =============================================
port buffers                        ``input``\ *n* and ``output``\ *n*, from
                                    ``buffer_ports``
placement buffers                   ``rebuffer``\ *n* first seen in ``5_place``
electrical repair at placement      ``max_length``\ *n* and ``load_slew``\ *n*
                                    first seen in ``5_place``
clock trees and leveling            ``clkbuf_*`` of the tree builder,
                                    ``aclk_delay*``, ``*_clk_delay*`` and the
                                    SRAMs' ``*_clk_buf*``
setup repair                        ``rebuffer``, ``max_length`` and
                                    ``load_slew`` names first seen in ``6_cts``
                                    to ``8_droute``, and the gates
                                    ``remap``\ *n* of logic that it rebuilt
hold cells                          ``hold``\ *n*
electrical repair on routed wires   the same names first seen in
                                    ``9_finish``
scan enable tree                    ``scan_en_tree_*`` of ``4_scan``
chain end buffers, tie cells        ``scan_out_*_buf``, and ``TIEHI`` or
                                    ``TIELO`` cells that the netlist lacks
==================================  =============================================

The placement's own ``repair_design`` reported 2,364 buffers at the top,
exactly the ``max_length`` and ``load_slew`` cells of ``5_place``. The
16,606 ``rebuffer`` cells there came from the timing-driven global
placement, which runs ``repair_design`` as it goes and keeps what it adds
once its overflow is low enough. Of those, 10,012 remain.

2 Figures
=========

The placed cells of each level and of the whole design are given by kind
in the following table.

=======================================  =============  ==============  ==========
Kind                                     ``lane_quad``  ``treehopper``  Design
=======================================  =============  ==============  ==========
synthesized                              27,016         15,365          123,429
synthesized, taken out by repair         -203           -39             -851
port buffers                             690            1,783           4,543
placement buffers                        923            10,012          13,704
electrical repair at placement           0              1,069           1,069
clock trees and leveling                 486            415             2,359
setup repair, buffers and rebuilt gates  321            1,517           2,801
hold cells                               618            4,451           6,923
electrical repair on routed wires        0              1,131           1,131
scan enable tree                         547            1               2,189
chain end buffers, tie cells             15             8               68
placed cells                             30,413         35,713          157,365
=======================================  =============  ==============  ==========

Not counted are 2,009 taps in the partition and 7,421 at the top, and the
fillers. Of the synthesized cells that remain, 24,586 in the partition and
14,587 at the top were resized or swapped to another flavour.

3 Causes
========

3.1 Buffers along the strip
---------------------------

At the top, placement and its repair added 11,081 buffers, against 923 in
the partition. The script follows each buffer's net back to its driver and
on to its loads, through other added buffers, and names the units at both
ends. The following table gives the top's buffers of every kind but port
buffers and hold cells (13,701) by the net they serve.

================================  =================  ===============
Buffered net                      On nets >= 100 um  On shorter nets
================================  =================  ===============
u_relay to u_port                 1,533              890
partition dsk\_ to u_rx_reversal  1,914              387
u_tx_payload to u_relay           961                410
payload SRAMs to u_tx_payload     738                525
u_rx_reversal to trace pins       629                346
u_port to u_relay                 687                218
scan chain links                  451                80
u_reg_core to u_reg_core          262                246
u_tx_payload to payload SRAMs     0                  478
scan enable                       466                0
u_event_log to u_event_log        106                166
u_relay to u_reg_core             19                 188
u_rx_reversal to u_rx_reversal    0                  178
u_port to u_align_search          126                43
other nets, each under 1%         655                999
================================  =================  ===============

Two buses carry most of them. The receive reversal takes each partition's
``dsk_`` outputs to the north flops of lane i or 15 - i, so its wires reach
across the strip (2,301 buffers, and 975 more on to the trace pins). The
payload and register traffic runs from the west region through the relays
to the port flops over each partition and back (4,699 buffers on those
legs, and 1,263 on the payload SRAMs' read data). Of the placement's own
10,012 buffers, 4,483 sit on nets shorter than 100 um.

The first repair that the placement kept came at an overflow of about
0.29, while the band's cells were still spread out, and added 1,258 um2 of
cells, 68% more than the cells it was placing. The setup repair of the
tree stage then took 8,946 buffers back out, added 2,554 and resized
30,110 cells, and setup still met (+52.6 ps at sign-off). Many of the
remaining placement buffers are therefore not needed for timing, but how
many was not measured.

3.2 Hold cells
--------------

Hold repair added 820 cells at the tree stage, 3,299 on the global routes
and 332 on the extracted wires. The script classes each hold cell by the
logic before and after it, as the following table gives for the top.

==============================  =====  ========  ========  =====
Hold cells on                   6_cts  7_groute  9_finish  Cells
==============================  =====  ========  ========  =====
PHY outputs                     75     1,307     0         1,382
scan chain links                454    696       126       1,276
registers on one clock          97     411       112       620
partition outputs to registers  43     540       29        612
PHY inputs                      0      182       45        227
SRAM pins                       93     53        0         146
AXI4-Lite pins                  42     49        18        109
trace outputs                   3      46        0         49
between aclk and clk            13     13        2         28
registers to partition inputs   0      2         0         2
==============================  =====  ========  ========  =====

The PHY outputs and inputs and the partitions' outputs into the top's port
flops (2,221 cells) each cross the partition's timing view, whose clock
tree is a single arc. Their budgets count from the mean clock arrival of
the top's port registers (472 ps in sign-off run ts6, and 267 ps at FF on
the tree stage's estimate). The 5% derates act on the parts of the two
clock paths that are not shared, so each such path needs about a tenth of
that latency, plus 8 ps of uncertainty, in data delay. From a partition's
flop to a PHY pin there is little more than a port buffer, and the 576
PHY outputs took 2.4 hold cells each on average, 1,307 of them at the
global route stage. The trace outputs, launched by the top's own flops,
took 49.

The scan chain links (1,276 cells) join the top's flops in chain order.
Chains are stitched by place before the tree exists, so neighbours in a
chain hang on different leaves, as in this path at FF on the global
routes before repair:

.. code-block:: text

   283.0   clock network delay (propagated)
   283.0 ^ u_rx_reversal.trc_data[292]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   334.6 v u_rx_reversal.trc_data[160]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
   343.8   clock network delay (propagated)
   -17.1   slack (VIOLATED)

The partition gathers each chain's flops by clock gate, which took its
hold cells from 3,766 to 518 (record ``lane_quad_scan_order``), and it
keeps 319 on scan links. The top has no such step.

3.3 Other groups
----------------

* Routed repair (1,131 at the top). On the extracted wires 37 slews and
  122 wire lengths missed, but the repair buffered 1,084 nets. Most of
  these buffers sharpen edges into or over the partitions, which no limit
  asks for, as on the global routes of record ``treehopper_route``.
* Scan enable. The partition's tree of 547 ``BUFx4`` cells has 512 leaves
  of 15 or 16 loads, since bisection halves its 7,813 enables until no
  leaf has more than 24. At the top, the placement's repair replaced the
  flow's tree of 511 with 466 buffers (428 leaves, 12.4 loads on average).
* Port buffers (4,543). Every data port has one, as the sign-off's port
  buffer item requires.
* Clock trees (2,359) take about one buffer for every 15 registers. Setup
  repair added 2,801 cells, and the tie and chain end cells are 68.
* In the partition, 464 buffers sit on short nets inside the deskew lanes,
  the largest unit.

4 What could be recovered
=========================

None of the following was tried, and the figures are estimates from the
counts above.

=========================  ======  ==============================================  ==========
Group                      Cells   Means                                           Estimate
=========================  ======  ==============================================  ==========
placement buffers, top     10,012  keep the timing-driven placement's repair       not
                                   virtual (``global_placement                     measured
                                   -keep_resize_below_overflow 0``), or run
                                   ``remove_buffers`` before ``buffer_ports``,
                                   then repair to the limits alone
scan link cells, top       1,807   stitch the top's chains again after the tree    most
                                   stage, in the order of their clock tree
                                   leaves (1,276 hold cells, 531 buffers)
routed repair, top         1,131   repair on extracted wires only where a limit    about 900
                                   or timing misses
scan enable trees          2,189   fill each leaf to 24 loads instead of halving   about 800
                                   (about 340 buffers a partition)
hold across the view, top  2,221   a shallower top tree, since the count scales    not
                                   with the clock latency                          measured
port, clock, setup cells   9,703   needed by sign-off or by timing                 none
=========================  ======  ==============================================  ==========

The three estimated groups come to about 3,500 cells, which would leave
some 154,000. The placement buffers and the hold cells across the view may
give more, but synthesis alone is 123,429 cells, 20% over the estimate,
for the causes that section 11 of the specification gives. Layout cannot
bring the design to about 103,000 cells.

5 Not checked
=============

* No layout was run to test any means of section 4.
* Cells that a stage added and a later stage took out are not counted (the
  setup repair took out 8,946 buffers at the top).
* Net and path classes come from the netlist's structure (drivers, loads,
  logic cones of up to 400 gates each way, and the x extent of each net),
  not from timing. A hold cell takes the first class that fits, in the
  order of the script.
