.. ===========================================================================
.. lane_quad_eco_1.rst : late change as a layout ECO, run e1
.. ===========================================================================

==========================================
Lane quad ECO: run e1
==========================================

1 Method
========

Run e1 took the late change (control SKP, data parity, event 14) into the
closed partition layout q13 with ``make eco-lane_quad``, and then into the
top layout t19 with ``make eco-treehopper``. The netlist is edited in
place by ``flow/lane_quad_eco/eco_logic.tcl``, and nothing is
resynthesized. Registers are found by their RTL names, which synthesis and
layout keep, and every flop drives QN, so each register's QN net carries
its complement.

In the receive checker a control SKP_END word is one that the closed logic
took for a bad middle word of a SKP. Each register that the SKP end
reaches gets one gate at its D pin that holds for that case alone
(``ctl``: a SKP middle word whose symbol 0 is 78), and the rest of its
logic stays:

=========================  =================================================
Register                   D pin with ``ctl``
=========================  =================================================
``events_q[3]``            the old D, or ``rx_en`` with ``rst_n``
``events_q[8]``            the old D, and ``skp_length`` of 6 or more
``block_open``             0
``skp_flagged``            held
``record_info[15:0]``      ``received_state[15:0]``
``events_q[10]``           unchanged, since a control SKP takes no LFSR check
``events_q[14]``           the new event, in place of its tie cell
=========================  =================================================

``data_parity`` and ``parity_due`` are new scan flops, with the 32-bit XOR
tree, the SDS compare and the data-word decode beside them in the room
that the scan stage keeps at the centre of each receive checker. Each pair
joins its lane's chain behind the receive checker's flop on the free clock
nearest the room, on that flop's clock and scan enable nets, and the chain
record is written again with them in place.

In the deskew buffer synthesis left no name on the SKP_END compare. The
script simulates the cells behind ``rx_valid``, ``rx_start``, ``in_skp``
and ``rx_data[7:0]`` of the lane on 1,024 patterns in which the symbol
takes every value four times, and looks for the net equal to ``skp_end``
or its complement. In each lane exactly one net matched, the complement,
at an ``OR5x1`` with one load. An ``AND2x2`` with the complement of the
control SKP_END (rx_valid, not rx_start, in_skp, symbol 78) now stands
between that net and its load, so every register behind ``store`` follows
without a change of its own.

The new cells are legalized with every cell of the closed layout locked,
the nets whose pins changed lose their wires, and global routing runs
incrementally around the edits. Detailed routing then draws those nets,
and the flow's own finish stage repairs on extracted wires, fills and
writes the final database.

2 Cell changes
==============

The edit added 120 cells a lane, and the finish stage's repair added 31
hold buffers and resized 26 cells. The sign-off command's comparison with
the closed layout gives the figures below.

=====================  =========  =============================================
Figure                 Count      Cells
=====================  =========  =============================================
added                  511        111 receive-checker cells, 2 flops and 7
                                  deskew cells a lane; 31 hold buffers
removed                4          the tie cell of each lane's ``events_q[14]``
resized                26         by the finish stage's repair
moved                  0
nets rerouted          955
=====================  =========  =============================================

The change synthesized alone is about 43 cells a lane (section 4 of the
ECO notes), and the edit takes 120. The closed netlist names no
combinational net, so the SDS compare, the SKP middle-word decode and the
symbol compares are built again from the registers (about 30 cells), and
each of the 16 record bits takes an inverter and an ``AO22x1`` at its D
pin. The 32-bit XOR tree takes 31 ``XOR2x1`` cells.

The receive-checker cells of the four lanes are 132 ``XOR2x1``, 80
``INVx1``, 68 ``AO22x1``, 40 ``AND4x1``, 28 ``NOR2x1``, 24 ``AND2x2``, 20
``NOR3x1``, 16 ``OR2x2``, 12 ``OR4x1`` and four each of six more kinds.

3 Placement share
=================

``scripts/placement_kept.py`` counts a cell of the closed layout as kept
when the ECO layout has an instance of its name at the same place and
orientation, of any master. Fillers are left out, since both layouts
place them afresh, and taps and SRAMs count. Of 32,427 cells 32,423 kept
their place (99.99%), and the 4 removed ties are the rest:

.. code-block:: text

   start cells 32427, kept 32423, moved 0, removed 4, added 511
   PASS placement kept: 99.99% of 32427 cells (at least 95.0%)

A copy of the ECO's final DEF with 2,000 flops and inverters moved one
site east read 93.82% and FAIL, as did the small case that
``scripts/placement_cases.py`` writes, with two of its twenty cells moved
(90.00%).

4 Timing
========

The table gives the worst slack before and after the change, from the
router's own timing of the finish stage and from the sign-off command
(5% OCV, 27 ps and 8 ps of uncertainty, SRAMs' typical views derated by
10%, so estimates). The closed figures are those of q13, whose sign-off
slack was taken with ``--only slack``.

==========================  ============  ============  ============
Figure (ps)                 q13           e1, routed    e1, repaired
==========================  ============  ============  ============
router setup, SS            +34.8         -30.5         +5.7
router hold, SS             +29.1         +27.0         +29.8
router hold, FF             +7.9          +10.0         +9.8
sign-off setup, func SS     +42.2         --            +12.4
sign-off hold, func FF      +8.3          --            +10.1
==========================  ============  ============  ============

The setup loss is the deskew patch, one ``AND2x2`` on the path from the
lane's input flops through ``skp_end`` and ``store`` to the occupancy
adder, the path that limited q13 too:

.. code-block:: text

   pass setup/func/SS: 0.012415 ns (at least 0), rx_data[97]$_DFF_P_/QN to g_lane[3].u_deskew.occupancy[8]$_SDFFE_PP0P_/D

Repair on extracted wires took the two failing endpoints from -30.5 ps to
met by swapping five cells to SLVT and sizing one down. The top keeps
layout t19 and, timed again with the partition's new views, reads setup
+24.6 ps and hold +28.4 ps (SS) and +10.5 ps (FF), the same as with the
closed views. The retiming stage stops on a miss, as it did with both
clocks tightened by 10% (setup -64.4 ps). The sign-off command reads the
ECO top at setup +20.3 ps (func SS) and hold +10.3 ps (func FF), where t19
read +20.4 ps and +10.3 ps.

5 Routing and views
===================

Detailed routing of the 809 touched nets ended with no violation in 4 s,
and the finish stage's checker and wiring trace found nothing. The
abstract equals the closed one line for line (``make
eco-abstract-lane_quad``, which failed on a copy with the outline widened
by one site), so the top keeps its LEF and only its timing views and GDS
change. The top's GDS was merged again with the partition's new GDS.

6 Equivalence
=============

The equivalence results are given below.

==============================================  =================================
Check                                           Result
==============================================  =================================
equivalence check, final netlist against the    EQUIVALENT (exit 0), 3 min
patched RTL (``make equiv-lane_quad_eco``)
sign-off ``rtl``                                PASS: 7,504 of 7,609 registers
                                                proved, the other 105 points over
                                                64 random runs of 20,000 cycles
sign-off ``equiv``, against the resynthesized   ERROR: 7,606 of 7,609 registers
patched RTL                                     proved, 3 undecided
==============================================  =================================

The three undecided registers are ``g_lane[0].u_tx.parity``,
``g_lane[2].u_tx.parity`` and ``g_lane[3].u_tx.parity``, in logic that
the change does not touch. The same three stay undecided when the closed
netlist itself is compared with the patched copy's synthesis, so they
come from the two syntheses, which build each 32-bit parity from full
adders in other orders, and not from the edit. ``patience = 4`` gave the
same result. The miss is listed in ``signoff/pending`` as the command's
limit, with the project's equivalence check standing in. That check
needed the stages of both syntheses as hints (with either set alone its
search ran out of 900 and 1,800 s), and it fails on the closed netlist,
which lacks the change (NOT-EQUIVALENT at lane 1's SRAM write enable).

The row was tried again with version 1.6d of the sign-off command
(``--only equiv`` on the products of release run r2's ECO clone): the
same three registers stay undecided, in 97 s. A second try gave the
command a resynthesis of the patched copy told to build every operator as
the closed synthesis had (32 of 32 operators followed, by synthesis's own
count; synthesis script and closed netlist otherwise unchanged, the closed
netlist byte for byte the same). The three registers stayed undecided
(81 s), so the parity trees are built otherwise even then, and that
resynthesis was not taken into the flow. Compared with the closed
synthesis instead, the ECO netlist's three transmit parity registers are
proved, which shows that the final netlist keeps the closed cones.

The fourth attempt changed the reference instead of the proof. An ECO is
proved in two steps: the netlist that it was built from against the new
RTL, and the layout against that netlist. That netlist is now written by
``eco/reference.py`` (``make eco-reference``, into
``build/eco/reference/lane_quad.v``) from the two synthesized netlists
alone. It is the closed synthesis, from which the closed layout was built,
with the fan-in cones of the 436 registers, clock gate enables and SRAM
write enables that ``compare.txt`` names in the four lanes replaced by the
patched copy's cones, and the 8 added registers taken in. The cones end at
register outputs, ports, SRAM outputs and clock gate outputs, joined to the
closed nets of the same register or pin. The script copied 2,037 gates and
removed 990 closed gates that were left with no load, so the netlist holds
28,075 cells. Every register keeps its closed name, ``events_q[14]``
included, which the patched synthesis names otherwise. The untouched
transmit parity trees are thus the closed ones, as in the layout.

The equivalence check proved this netlist equal to the patched RTL, and
found the closed synthesis not equal to it, as it must be, at lane 1's
SRAM write enable, where the closed layout's netlist failed too:

================================================  ==========================
Check                                             Result
================================================  ==========================
reference netlist against the patched RTL         EQUIVALENT (exit 0), 43 s
(``make equiv-lane_quad_eco_reference``)
closed synthesis against the patched RTL          NOT-EQUIVALENT (exit 1),
(``make equiv-lane_quad_eco_closed-case``)        34 min
script on a compare list that names a missing     ERROR, exit 1
register (``make eco-reference-case``)
================================================  ==========================

With the reference netlist as ``files.synth``, the sign-off command was run
with ``--only equiv,rtl`` on release run r5's ECO layout and patched copy
(same commit inputs as this one). Every register is proved:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 65 s
   registers: 7609 of 7609 registers' next states proved equal to the synthesised netlist
   clocks: 7609 of 7609 registers' clocks and edges proved equal to the synthesised netlist
   resets: 7609 of 7609 registers' resets and sets proved equal to the synthesised netlist
   outputs: 373 of 373 outputs proved equal to the synthesised netlist
   macros: 584 of 584 macro inputs proved equal to the synthesised netlist
   PASS  rtl          7 of 7 items passed, 402 s
   registers: 7506 of 7609 registers' next states proved equal to the RTL
   random: 0 differences from the RTL in 64 random runs of 20000 cycles

The ``size`` check passed on the reference netlist (28,065 cells, buffers
and ties aside, at most 66,000), and ``gatesim`` passed on it and on the
final netlist (24 of 24 items, 679 s), each in a run of its own. The table compares the four attempts.

==================================  ===========================  ==========
Reference of ``equiv``              Registers proved             Verdict
==================================  ===========================  ==========
patched copy's resynthesis          7,606 of 7,609               ERROR
the same, ``patience = 4``          7,606 of 7,609               ERROR
resynthesis told to follow the      7,606 of 7,609               ERROR
closed operators
reference netlist                   7,609 of 7,609               PASS
==================================  ===========================  ==========

The ``lane_quad_eco:equiv:registers`` row was removed from
``signoff/pending``. Record run r6 (commit ``0fe0a57``) then ran both ECO
levels whole with the reference netlist: SIGNOFF PASS on each (es7 and
tes9, record ``release_6``), with ``equiv`` at 7,609 of 7,609 registers.
Release run r7 (commit ``8235e2c``) ran them with ``--release``: SIGNOFF
PASS on each (es8 and tes10, record ``release_7``), with the same
figures:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 260 s
     registers: 7609 of 7609 registers' next states proved equal to the synthesised netlist
   SIGNOFF PASS lane_quad_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS treehopper_eco: 31 passed; not applicable: antenna, rebuilt, faults

The closed synthesis case is a target of its own outside the ECO checks
of ``make signoff``, since it takes some 35 minutes.

7 Sign-off and own checks
=========================

Each level's whole run is listed below. The partition's first run had no
recorded figures, and its second, with ``--record``, wrote them. The top's
first run failed ``frozen``, whose start was the closed top's DEF: the top
keeps that layout, and the command compares no layout with itself. Its
start is now the closed layout's netlist, with the ports, netlist and
clock tree held.

.. code-block:: text

   SIGNOFF FAIL lane_quad_eco (not signed off): 28 passed; failed: equiv, record; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN lane_quad_eco (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL treehopper_eco (not signed off): 28 passed; failed: frozen; open: levels; not applicable: antenna, rebuilt, faults, record

Two runs of the top with the new start (tes2 and tes4) were stopped by
the machine's memory limit (exit 137) while another top's sign-off ran
beside them, after passing ``frozen`` and the function and timing checks.
The top ECO in the clone of release run r2 (tes3, record ``release_2``,
section 5) and the run here after the stopped ones (tes5) gave the same
verdict:

.. code-block:: text

   SIGNOFF OPEN treehopper_eco (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

tes5 read setup +20.3 ps (func SS), hold +10.3 ps (func FF) and IR drop
of 1.39% (VDD) and 1.62% (VSS), and recorded its figures. The top's
``levels`` check stays open while the partition's run is open:

.. code-block:: text

   fail lane_quad: build/signoff/lane_quad_eco/report.json says OPEN [open: listed at the block's level]

The project's own checks on the ECO design (``make eco-checks``) gave the
following results.

==========================  =================================================
Check                       Result
==========================  =================================================
scan shift, partition       4 chains of 1,902 to 1,903 flops, 0 of 7,679
                            bits wrong (the closed chain record fails on the
                            ECO layout)
scan shift, top             21 chains of 155 to 1,903 flops, 0 of 44,551
                            bits wrong
four-state reset            0 of 13 control outputs unknown, patched RTL and
                            netlists
SLVT share                  6.0% of the partition, 6.4% of both levels
flat timing                 setup +12.4 ps (func SS), hold +10.1 ps (func FF)
summed IR drop              1.96% on VSS (0.35% + 1.62%), 1.70% on VDD
==========================  =================================================

8 Flat timing before and after
==============================

Release run r3 (commit ``c76532a``, record ``release_3``) made the
hand-off of the closed and of the ECO design, each with flat timing
reports of both modes at SS and FF. ``make flat-timing-compare``
(``scripts/compare_flat_timing.py``) then compared the eight reports, with
1 ps as the smallest change that it lists:

.. code-block:: text

   func SS setup: worst 26.5 -> 12.4 ps
   func SS hold: worst 27.7 -> 28.0 ps
   func FF setup: worst 274.2 -> 274.1 ps
   func FF hold: worst 10.0 -> 10.1 ps
   shift SS setup: worst 7213.4 -> 7212.7 ps
   shift SS hold: worst 28.0 -> 28.0 ps
   shift FF setup: worst 8179.5 -> 8180.0 ps
   shift FF hold: worst 10.0 -> 10.1 ps
   COMPARED 8 reports: 74 listed paths changed

The worst setup path moved into the partitions. In the closed design it
was the top's receive reversal of lane 0 (``u_rx_reversal.trc_data[8]``
from ``u_quad0/g_lane[0].u_deskew.dsk_word[8]``, +26.5 ps). After the ECO
it is the deskew buffer's occupancy count of lane 3 in every instance:

.. code-block:: text

   changed clk: u_quad0/g_lane[3].u_deskew.occupancy[8]$_SDFFE_PP0P_ 46.4 -> 12.4 ps
   new     clk: u_quad0/g_lane[3].u_deskew.occupancy[7]$_SDFFE_PP0P_ from u_quad0/rx_data[97]$_DFF_P_ 19.9 ps
   new     clk: u_quad0/g_lane[2].u_deskew.occupancy[7]$_SDFFE_PP0P_ from u_quad0/rx_start[2]$_SDFF_PP0_ 21.5 ps

These paths run from the lane's input flops to the occupancy adder, the
path on which the ECO puts its gate behind the deskew buffer's SKP_END
compare (sections 1 and 4); the first is the partition's own worst path of
section 4 seen through the top. The transmit parity paths (+42.2 and +47.5 ps in the
closed design) left the list of worst paths because the new paths rank
ahead of them; the ECO does not touch them. The worst hold slack moved by
0.3 ps at SS and 0.1 ps at FF. The hold paths listed as new or gone are
paths that entered or left the reports' lists of worst paths, each within
3 ps of its report's worst; their causes were not traced one by one. Every
slack stays positive.

9 Not run
=========

* The sign-off command's ``equiv`` did not decide three untouched
  registers against the patched copy's resynthesis (section 6). With the
  reference netlist it passes, but only ``equiv``, ``rtl``, ``size`` and
  ``gatesim`` were run with it, so no ECO level has yet read SIGNOFF PASS.
* ``eco/tb.patch`` was re-based on the testbench of commit ``7672904``
  (run ``host`` added), and applies without fuzz to that of ``5eb9541``;
  all twelve runs pass on the patched copy of ``7672904``.
* Release run r2 ran the ECO step in a second clone of its commit
  (record ``release_2``); its partition ECO read SIGNOFF OPEN as es2 did,
  and its top ECO SIGNOFF OPEN on ``levels`` alone.
* Release run r3 ran the ECO in the same clone as the closed design, with
  ``--release`` (runs es4 and tes6, record ``release_3``): the partition
  ECO read SIGNOFF FAIL on ``equiv`` alone, the same three registers
  undecided, and the top ECO SIGNOFF FAIL on ``levels`` alone, since an
  open row fails under the release bars.
