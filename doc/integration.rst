.. ===========================================================================
.. integration.rst : notes for chip integration of Treehopper-PCS
.. ===========================================================================

================================
Treehopper-PCS integration notes
================================

1 Block
=======

Treehopper-PCS is handed over as the hard block ``treehopper``, an outline
of 793.584 x 114.75 um that places the hardened partition ``lane_quad``
(154.224 x 75.06 um) four times as ``u_quad0`` to ``u_quad3``. The block
routes on M1 to M7 and carries its supply on M9, so the chip routes over
none of it. The PHY row abuts the south edge and the trace engine the north
edge, and AXI4-Lite, reset and scan sit on the west edge.

2 Hand-off views
================

2.1 Files
---------

``make handoff`` writes one folder a design under ``build/handoff/``:
``closed`` for the closed design and ``eco`` for the design after the
late change, both signed off in release 1.2. The ECO's folder is written
beside the closed one as soon as
either of its layout folders (``build/pnr/lane_quad_eco`` or
``build/pnr/treehopper_eco``) exists, and every input of it must then be
present. ``HANDOFF_DESIGNS`` names the designs instead
(``make handoff HANDOFF_DESIGNS=closed``). Each folder contains the files
in the following table, where ``LEVEL`` is ``lane_quad`` or ``treehopper``.

==============================  ==========  =================  ===========================================
File                            Level       Corner or mode     Made by
==============================  ==========  =================  ===========================================
``lef/LEVEL.lef``               each        none               the router, abstract of the final database
                                                               (``flow/LEVEL/10_abstract.tcl``)
``lib/LEVEL_slow.lib``          each        SS, 0.63 V, 100 C  the router, timing model on extracted wires
                                                               (``flow/LEVEL/11_timing_view.tcl``)
``lib/LEVEL_typical.lib``       each        TT, 0.70 V, 25 C   as above
``lib/LEVEL_fast.lib``          each        FF, 0.77 V, 0 C    as above
``netlist/LEVEL.v``             each        none               the sign-off command, from the final DEF
``netlist/LEVEL.pg.v``          each        none               as above, with supply pins
``spef/LEVEL_slow.spef``        each        SS                 the sign-off command's extraction
``spef/LEVEL_typical.spef``     each        TT                 as above
``spef/LEVEL_fast.spef``        each        FF                 as above
``sdc/LEVEL_func.sdc``          each        functional         ``constraints/``
``sdc/LEVEL_shift.sdc``         each        scan shift         ``constraints/``
``db/LEVEL.odb``                each        none               the router, the final database
``db/LEVEL.def``                each        none               as above, written as DEF
``signoff/LEVEL.report.json``   each        all                the sign-off command, the record of the run
                                                               that judged the level (verdict, figures, items)
``gds/treehopper.gds``          top         none               KLayout, the final DEF with the routed
                                                               partition's GDS merged
``gds/treehopper_flat.gds.gz``  top, flat   none               KLayout, ``scripts/handoff_gds.py``,
                                                               then gzip
``gds.txt``                     top         none               as above, the checks of section 2.2
``timing/MODE_CORNER.*``        both, flat  func and shift at  OpenSTA, ``scripts/flat_timing.sh``
                                            SS and FF
``timing.txt``                  both, flat  all four           as above, the verdict
``MANIFEST``                    none        none               ``scripts/handoff.sh``, generated
==============================  ==========  =================  ===========================================

The netlists and SPEF files are the sign-off command's, so they and the
flat timing reports describe the layout that was signed off. The kit's
extraction rules have one RC corner, so the three SPEF files of a level
hold the same parasitics. ``MANIFEST`` gives the SHA-256 of every other
file in the folder, and ``sha256sum -c MANIFEST`` checks them there.

2.2 Checks
----------

The hand-off makes the views from each level's final database with the
flow's own rules. It then fails, and writes no ``MANIFEST``, on any of the
following:

* an input that is missing or empty;
* a level whose sign-off run read a DEF other than its layout folder's
  ``final.def``;
* a timing view whose library is not written at its corner's supply;
* a top GDS that does not place the partition as many times as the
  netlist does, or whose partition cell differs from the partition's own
  GDS in the number of shapes on any layer;
* flat timing with negative setup or hold slack in either mode at SS or FF.

2.3 Caveats
-----------

The kit has no layout of its SRAMs. Their cells are empty in
``treehopper.gds``, where they are still placed, and they leave nothing in
the flat GDS. The SRAMs also have typical timing views alone, so every
timing figure through them is an estimate, judged with a 10% derate.

The timing views model the functional mode, with ``scan_en`` and
``test_mode`` at 0. They are written from the constraints less
``set_driving_cell``, because a driving cell on the clock port would count
into every arc. The router leaves exceptions with ``-to`` out of a model,
so the top's view keeps the setup check on ``scan_out`` that the functional
constraints drop. The view is tighter there, never looser. The area in a
timing view is the cell area, and the outline is the LEF's.

The constraints place the port budgets at the mean clock arrival of the
routed tree through the sign-off command's SDC helper
(``/opt/signoff/sdc.tcl``, ``at_mean_arrival``). A chip timer without the
helper must count the budgets from the insertion delays of section 3.

3 Clocks
========

The block has two clocks, which must come from one source. Their figures
are given in the following table. The insertion delays are the clock tree
paths of the top's timing views (``lib/treehopper_CORNER.lib``, rising
edge) from the pin to the earliest and the latest register, at an input
transition of 0 ps, as record run r8 wrote them for the closed design
(``scripts/insertion_delay.py``; ``make pnr-insertion-treehopper``).
Release 1.0's views gave 358 to 465 ps for ``clk`` at SS and release 1.2's
294.7 to 392.4 ps; the tree uses SLVT buffers and leaves of up to 36
registers (plan, section 9).

========  =========  ==========  ===============  ===============  ===============
Clock     Frequency  Pin         Insertion, SS    Insertion, TT    Insertion, FF
========  =========  ==========  ===============  ===============  ===============
``clk``   1.125 GHz  south edge  238.6 to 369.4   189.6 to 286.5   163.2 to 252.9
                                 ps               ps               ps
``aclk``  562.5 MHz  west edge   402.9 to 414.7   300.3 to 309.2   239.6 to 247.2
                                 ps               ps               ps
========  =========  ==========  ===============  ===============  ===============

``clk`` enters in the channel between ``u_quad1`` and ``u_quad2``. ``aclk``
is ``clk`` divided by two at the clock source, and each rising edge of
``aclk`` falls on a rising edge of ``clk``. The register bridge between the
two domains is timed as synchronous, with no synchronizer on its data, so
the skew between the two clocks at the block's pins must stay within 20 ps
in either direction (Treehopper-PCS interface, section 9). The block's
constraints add these 20 ps to the uncertainty of every path between the
two clocks (47 ps for setup, 28 ps for hold), and the chip's clock tree
must meet the same bound. Inside the block ``aclk`` is delayed until its
registers' mean arrival meets that of the ``clk`` registers that exchange
data with them, which is why its insertion is the longer. In the shift mode
every clock runs at 100 MHz.

4 Resets and modes
==================

``rst_n`` and ``aresetn`` are asynchronous, active low, and synchronized
inside the block. Either may be asserted alone. The copy of each that the
other domain reads is registered once more on that domain's clock, so the
AXI4-Lite readies change only at ``aclk`` edges (interface section 7). In the functional mode
``scan_en`` and ``test_mode`` must be held low. For scan shift both are
high and the 21 chains run between ``scan_in`` and ``scan_out``. Bits 0 to
15 are the partitions' chains (four a partition, in partition order), bits
16 to 19 the top's ``clk`` chains and bit 20 its ``aclk`` chain.

5 Port timing
=============

The block's ports are budgeted as in the following table. A budget is the
largest input or output delay that the chip may take outside the pin,
counted from the clock's mean arrival at the block's port registers. Every
minimum delay is 0, every input is driven by a ``BUFx4_ASAP7_75t_R`` and
every output drives 4 fF.

==================  ===========  ========  ==========================================
Ports               Budget (ns)  Clock     Neighbour
==================  ===========  ========  ==========================================
``phy_*``           0.35         ``clk``   SerDes PHY row, abutting on the south edge
``trc_*``           0.40         ``clk``   trace engine on the north edge
``axi_*``           0.90         ``aclk``  host bridge across the die
``scan_in[19:0]``,  0.90         ``clk``   tester, west edge
``scan_out[19:0]``
``scan_in[20]``,    0.90         ``aclk``  tester, west edge
``scan_out[20]``
==================  ===========  ========  ==========================================

The partition's own budgets, which only the
top's nets see, are 0.35 ns at its PHY ports and 0.45 ns at every other
port, as one set for all four instances.

The mean arrival from which the budgets count is the sign-off command's,
on the routed tree. In record run r8 the ``clk`` port registers' mean
came 375.0 ps after the pin at SS, 291.9 ps at TT and 249.1 ps at FF,
within 15.0 ps of every one of them, and the ``aclk`` port registers' at
415.7, 309.2 and 246.3 ps (the command's ``clocks`` check, port skew
items).

6 Power
=======

The supply pins of ``treehopper`` are ``VDD`` and ``VSS`` on M9, stripes
2 um wide that span the height of the block. Each rail has a column of
three stripes 5 um apart every 50 um, and the two rails' columns are offset
by 25 um. The IR analysis feeds every stripe under 16 um bump pads in two
rows 50 um apart, centred at y = 32.4 um and y = 82.4 um, so the chip's
bumps must stand at those sites. ``signoff/treehopper_bumps.toml`` lists
them point by point.

The block draws 199.2 mW at TT in the workload run of record run r8
(closed design), against 199.8 mW in release 1.2 and 200.2 mW in release
1.0, and 199.5 mW after the ECO. The make-up below is taken from the
figures of the sign-off command's power reports of runs ts15 and s14 of
r8: each partition counts with the power of its own run,
and each SRAM
with its kit model's own internal power, to which the configuration adds
the specification's estimate for the instance (2.0 mW a deskew SRAM, 4.0
mW a payload SRAM, 3.0 mW the log SRAM). The kit models' share is each
level's macro power less those estimates, and the logic's is the sum of
its clock, sequential and combinational power.

===============================================  ==========  ========
Part                                             Power (mW)  Share
===============================================  ==========  ========
16 deskew SRAMs: kit models' own power           98.9        49.6%
16 deskew SRAMs: the specification's estimate    32.0        16.1%
5 top SRAMs: kit models' own power               16.2        8.1%
5 top SRAMs: the specification's estimate        19.0        9.5%
logic of the four partitions, clock included     24.4        12.2%
logic of the top, clock included                 8.7         4.4%
total                                            199.2       100%
===============================================  ==========  ========

The SRAMs thus come to 166.1 of the 199.2 mW, 83%, and the figure is
mostly an SRAM estimate: the kit's SRAMs are models of the right size
without a characterised power, and 51 mW of it is the specification's
estimate alone. The logic of both levels draws 33.1 mW, of which the
clock trees and clock pins take 9.9 mW (1.8 mW a partition, 2.6 mW at
the top).

The static IR drop within the block is shared between the levels as in the
following table, whose figures come from the sign-off runs of record
run r8 (s14 and ts15 for the closed design, es10 and tes12 for the ECO
design).
Power and drop rest on the SRAMs' estimated power, so they are estimates.

======================  =====  ==========  ==========  ==========  ==========
Level                   Limit  VDD closed  VSS closed  VDD ECO     VSS ECO
======================  =====  ==========  ==========  ==========  ==========
``lane_quad``, inside   1%     0.37%       0.36%       0.38%       0.36%
``treehopper``, inside  2%     1.38%       1.61%       1.39%       1.61%
summed                  3%     1.76%       1.97%       1.76%       1.97%
======================  =====  ==========  ==========  ==========  ==========

The drop of the chip's own grid and bumps up to these sites is not part of
these figures.

7 Results
=========

The hand-offs of the repaired design were made by record run r8 (commit
``fc5af34``): the closed design's as a step of ``make signoff`` from
layouts q22 and t34 after sign-off runs s14 and ts15, the ECO design's
from layouts e8 and te8 with ``make handoff-eco`` after runs es10 and
tes12. Every check of section 2.2 passed on both, and each folder holds
48 files and its ``MANIFEST``. Flat timing gave the figures of the
following table (the worst slack of each report); release 1.2's closed
design gave setup +37.8 ps and hold +8.8 ps.

=====  ======  ==================  ==================  ==============  ==============
Mode   Corner  Setup WNS, closed   Setup WNS, ECO      Hold, closed    Hold, ECO
=====  ======  ==================  ==================  ==============  ==============
func   SS      +47.8 ps            +20.7 ps            +27.6 ps        +27.6 ps
func   FF      +203.4 ps           +203.4 ps           +7.8 ps         +7.8 ps
shift  SS      +8,003.1 ps         +8,002.7 ps         +32.6 ps        +32.6 ps
shift  FF      +8,491.6 ps         +8,491.6 ps         +7.8 ps         +7.8 ps
=====  ======  ==================  ==================  ==============  ==============

The flat GDS of the closed design holds 88,943,103 shapes on 45 layers, and
each of its four partition cells 11,635,578 shapes on 35 layers, as the
partition's own GDS; after the ECO these are 89,025,531 and 11,656,185.
On release 1.2's hand-offs ``make flat-timing-compare`` listed 98 paths
whose slack changed between the two designs (ECO record
``lane_quad_eco_2``, section 6); it was not run on r8's. Release 1.0's
hand-offs (release run r3) gave setup +26.5 ps and hold +10.0 ps for the
closed design.

Each check was also seen to fail on a bad input, on the hand-off of
release run r1's products: a missing SPEF, a sign-off folder whose DEF is
another layout's, a partition layout rebuilt after its sign-off run, a
fast view written at the slow corner, a partition GDS one shape short on
one layer, a count of three placements, and a truncated partition netlist,
on which flat timing gave no result.

8 Crosstalk
===========

The block is closed without crosstalk. The router's noise cures, which
buffer nets that switching neighbours could disturb, are turned off from
placement on at both levels, and the sign-off timing has no crosstalk
term: no delta delay or glitch is analysed. The parasitics handed over still carry every coupling
capacitance (1,080,280 of them in ``treehopper_slow.spef``), so a chip
timer can add the term.

The cures were counted with the following runs.

=====  ===========  =====================  =====================================
Run    Level        Noise cure cells       Note
=====  ===========  =====================  =====================================
t24    treehopper   2,020                  of the routed repair's 2,098 buffers,
                                           on band nets between the partitions,
                                           8 of them at partition pins
q17    lane_quad    0                      release 1.1's partition with the
                                           cures on and the routed repair
                                           entered, equal to q16 cell for cell
=====  ===========  =====================  =====================================

t24 ran an earlier top flow, and the top of release 1.1 (t30) has not
been laid out with the cures on. Run q17 is recorded in the run record
"Lane quad: noise cures counted".

The receive reversal (partition outputs ``dsk_*`` to the ``trc_*`` pins)
and the transmit payload (payload SRAM outputs to the partition inputs
``pay_*``) run the length of the strip along the band between the
partitions. ``make pnr-parallel-runs`` traces each through its buffers and
flops in release 1.1's routed top and finds the longest runs of two wires
on one layer on adjacent tracks, given in the following table. The nets
are named by the bus bit that they carry.

=========  =====  =======  ================  ===============================================
Bus        Layer  Run      At x, y (um)      Nets side by side
=========  =====  =======  ================  ===============================================
receive    M6     76.5 um  194.5, 102.5      ``u_quad0`` ``dsk_data[36]`` and ``dsk_data[4]``
receive    M6     66.8 um  601.6, 107.3      ``u_quad3`` ``dsk_data[114]`` and ``trc_data[511]``
receive    M6     63.1 um  255.9, 112.1      ``trc_data[73]`` and ``trc_data[8]``
receive    M4     61.2 um  609.5, 102.0      ``u_quad3`` ``dsk_data[90]`` and ``dsk_data[95]``
receive    M4     58.5 um  385.1, 98.4       ``u_quad0`` ``dsk_data[53]`` and a net of other logic
receive    M6     45.4 um  608.9, 85.1       ``u_quad3`` ``dsk_data[0]`` and ``pay_data[97]``
payload    M5     73.0 um  91.1, 16.3        payload SRAM 0 ``rd_out[31]`` and ``rd_out[38]``
payload    M5     72.2 um  81.3, 16.9        SRAM 1 ``rd_out[51]`` and SRAM 0 ``rd_out[26]``
payload    M5     71.5 um  122.5, 20.3       SRAM 3 ``rd_out[39]`` and ``rd_out[60]``
payload    M4     45.5 um  454.5, 84.8       ``u_quad3`` ``pay_data[69]`` and a net of other logic
=========  =====  =======  ================  ===============================================

Runs of 20 um or more are frequent: 387 pairs within the receive bus and
95 beside other nets, 217 pairs within the payload bus and 116 beside
other nets. The payload's longest runs lie on M5 beside its SRAMs at the
west end, the receive bus's on M4 and M6 along the band.

Before tape-out the integrator should time the flat design with a
crosstalk term on these parasitics, at SS for setup and FF for hold, and
run a glitch analysis of the band. Their margins without the term are
+37.8 ps of setup and +8.8 ps of hold (section 7), and hold at FF is the
nearer. Where a path fails, the cures can be turned on again at the top,
at a cost near t24's 2,000 cells, or the failing bus nets given double
spacing or shields. Inside the partition the router found nothing to
cure, but its paths belong to the same flat analysis. The chip routes over
none of the block, so the aggressors are the block's own nets, but for the
wires at its pins.
