.. ===========================================================================
.. release_4.rst : record run r4 (release 1.1)
.. ===========================================================================

==========================================
Record run r4
==========================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` was run in a fresh clone of
commit ``96dbcbf`` beside the working checkout, with an empty build
folder, started at 19:34 and ended at 21:28 (1 h 54 min), when make
exited with status 2 on the two steps of own checks (section 4). It
rebuilt both levels of the closed design from synthesis to GDS with the
release 1.1 flow (layouts q16 and t30), ran the sign-off command on each
(runs s10 and ts11), made the late change on the closed databases (e4 and
te4) and ran the command on each ECO level (es5 and tes7), with the
project's own checks and the hand-off of both designs beside them. Every
sign-off run had the flag ``--record``, which writes its figures to
``runs/signoff.csv`` (commit ``68d1fc1``) and leaves ``faults`` and
``record`` unjudged.

The layouts are those that the working checkout had built from the same
scripts (q16 and t30), line for line. The final DEFs have these MD5 sums:

.. code-block:: text

   146849edf4667a73d41fc8940de78f6d  build/pnr/lane_quad/final.def
   93c5f6ae8a9bdbb6f5e98979d7d9eb39  build/pnr/treehopper/final.def
   a545d0ce395110c25242d208ce0a32b8  build/pnr/lane_quad_eco/final.def

2 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS lane_quad: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS treehopper: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN lane_quad_eco (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN treehopper_eco (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

The goals of release 1.1 passed at both closed levels:

.. code-block:: text

   lane_quad   goals  die_area_um2  11576 (at most 11577)
   lane_quad   goals  placed_cells  29836 (at most 30000)
   treehopper  goals  placed_cells  25672 (at most 30000)
   treehopper  goals  power_mw      199.76 (at most 200.2)

The partition ECO's ``equiv`` is open on its pending row: the command
again leaves the three transmit parity registers undecided, on this run's
products as on release 1.0's, while its ``rtl`` check of the same netlist
passed (7 of 7 items):

.. code-block:: text

   registers error 3 of 7609 registers' next states are undecided: g_lane[0].u_tx.parity,
     g_lane[2].u_tx.parity, g_lane[3].u_tx.parity

The top ECO's ``levels`` reads the partition ECO's OPEN.

3 Figures
=========

Setup is the worst at SS and hold the worst at any corner, both in either
mode. Power and IR drop rest on the SRAMs' estimated power and on their
typical timing views, and are estimates. Release 1.0's figures (r3) stand
beside them.

=========================  ============  ============  ============  ============  ============  ============
Figure                     s10 (q16)     s9, r3        ts11 (t30)    ts10, r3      es5 (e4)      tes7 (te4)
=========================  ============  ============  ============  ============  ============  ============
setup WNS                  +37.8 ps      +42.2 ps      +91.2 ps      +20.4 ps      +12.8 ps      +91.2 ps
hold WNS (FF)              +4.9 ps       +8.3 ps       +10.9 ps      +10.3 ps      +6.4 ps       +10.9 ps
placed cells               29,836        30,414        25,672        37,651        30,324        25,672
cell area                  5,184 um2     5,218 um2     3,632 um2     4,719 um2     5,242 um2     3,632 um2
utilisation                57.4%         57.7%         63.4%         64.6%         58.0%         63.4%
wire                       211,709 um    218,850 um    754,191 um    740,120 um    216,620 um    754,191 um
power at TT                38.9 mW       39.0 mW       199.8 mW      200.2 mW      39.0 mW       200.0 mW
IR drop, VDD and VSS       0.32, 0.36%   0.31, 0.35%   1.39, 1.61%   1.39, 1.61%   0.32, 0.36%   1.39, 1.61%
lines, branches covered    99.3, 97.5%   99.3, 97.5%   99.4, 98.6%   99.4, 98.6%   99.3, 97.6%   99.4, 98.6%
mutants, all               28 of 30      28 of 30      29 of 30      29 of 30      29 of 30      29 of 30
mutants, control           19 of 20      19 of 20      19 of 20      19 of 20      19 of 20      19 of 20
router violations, DRC     0, clean      0, clean      0, clean      0, clean      0, clean      0, clean
=========================  ============  ============  ============  ============  ============  ============

The partition's clock slew at TT is at most 40.8 ps and the top's 37.5 ps
(limit 60 ps), and the port registers lie within 21.2 ps (partition) and
16.8 ps (top) of their mean arrival at SS (limit 44.5 ps).

4 Project checks
================

The project's own checks ran beside the sign-off runs, each as a step of
``make signoff``. Each passed but the scan shift of the top, in both
designs:

.. code-block:: text

   fault: chain12: u_quad3/scan_in[0] comes from other rebuffer19 (CKINVDCx20_ASAP7_75t_R)
   fault: chain14: scan_out[14] comes from other rebuffer3070 (CKINVDCx20_ASAP7_75t_R)
   FAIL scan shift treehopper: chains do not match their record (build/checks/scan/treehopper/trace.log)

The chain trace of ``scripts/scan_chains.tcl`` read inverters by the name
``INV`` alone, and the placement had put two of the kit's clock inverters
(``CKINVDCx20``) on scan feed-throughs between the top's ports and the
partitions. Commit ``b9c165d`` reads them as inverters. Run afterwards on
this run's layouts in another clone, with that commit's script and
nothing else changed, the check passed on the closed design (21 chains of
155 to 1,901 flops, 0 of 44,499 bits wrong) and on the ECO design
(section 5); the release run checks it again on its own.

=============================  ==========================================
Check                          Result
=============================  ==========================================
scan shift, partition          4 chains of 1,900 to 1,901 flops, 0 of
                               7,671 bits wrong
scan shift, top                FAIL in the run (trace); 0 of 44,499 bits
                               wrong with commit ``b9c165d``'s trace
four-state reset               0 of 13 control outputs unknown in 600
                               cycles, on the RTL and on the synthesized
                               netlists
SLVT share                     4.3% of the partition's 29,836 cells, 4.4%
                               of the 145,016 cells of both levels
starting utilization           54.0% (cells 4,868 um2, SRAMs 1,124 um2,
                               core 11,085 um2), target 54% +- 1
channels                       widest 10.368 um, three alike, at most 12
summed IR drop                 VDD 0.32% + 1.39% = 1.71%, VSS 0.36% +
                               1.61% = 1.97%, at most 3%
flat timing                    func: setup +37.8 ps (SS), hold +8.8 ps
                               (FF); shift: setup +8,076.8 ps (SS), hold
                               +8.8 ps (FF)
=============================  ==========================================

The ECO design's checks (``make eco-checks``):

=============================  ==========================================
Check                          Result
=============================  ==========================================
equivalence, ECO partition     the final ECO netlist equal to the patched
                               RTL (``make equiv-lane_quad_eco``:
                               EQUIVALENT, exit 0)
placement share, bad input     20 of 20 cells kept on the start itself,
                               and FAIL at 90.00% with two cells moved
scan shift, partition          4 chains of 1,902 to 1,903 flops, 0 of
                               7,679 bits wrong
scan shift, top                FAIL in the run (trace), as above; 0 of
                               44,551 bits wrong with commit
                               ``b9c165d``'s trace (section 5)
four-state reset               0 of 13 control outputs unknown in 600
                               cycles, on the patched RTL and on the
                               netlists with the resynthesized partition
SLVT share                     4.2% of the partition's 30,324 cells, 4.3%
                               of the 146,968 cells of both levels
summed IR drop                 VDD 0.32% + 1.39% = 1.71%, VSS 0.36% +
                               1.61% = 1.97%, at most 3%
flat timing                    func: setup +12.8 ps (SS), hold +10.9 ps
                               (FF); shift: setup +8,075.5 ps (SS), hold
                               +10.9 ps (FF)
=============================  ==========================================

The ECO layout stage passed its own two checks before the sign-off runs:
the abstract equals the closed one, and

.. code-block:: text

   start cells 31849, kept 31845, moved 0, removed 4, added 492
   PASS placement kept: 99.99% of 31849 cells (at least 95.0%)

5 ECO top scan shift
====================

The top's scan shift of the ECO design was run afterwards on this run's
ECO layouts (``build/pnr/treehopper_eco`` and ``build/pnr/lane_quad_eco``)
in another clone with commit ``b9c165d``'s trace, by the recipe of
``make eco-scan-shift-treehopper`` alone, since make would have rebuilt
the ECO there from its file dates:

.. code-block:: text

   PASS scan shift treehopper: 21 chains of 155 to 1903 flops, 0 of 44551 bits wrong

6 Hand-off
==========

``make handoff-closed`` and ``make handoff-eco`` passed, 48 files each:

.. code-block:: text

   gds: 4 placements of lane_quad, 11621772 shapes each, 35 layers, as in build/pnr/lane_quad/final.gds
   gds: build/handoff/closed/gds/treehopper_flat.gds, 88876114 shapes on 45 layers, treehopper flat
   PASS flat timing treehopper: worst setup 37.8 ps (func SS), worst hold 8.8 ps (func FF), reports in build/handoff/closed/timing
   PASS handoff closed: 48 files in build/handoff/closed
   PASS flat timing treehopper: worst setup 12.8 ps (func SS), worst hold 10.9 ps (func FF), reports in build/handoff/eco/timing
   PASS handoff eco: 48 files in build/handoff/eco

The steps of ``make signoff`` ended as follows:

.. code-block:: text

   signoff step lane_quad: passed
   signoff step treehopper: passed
   signoff step checks: failed, exit 2
   signoff step lane_quad_eco: passed
   signoff step treehopper_eco: passed
   signoff step eco-checks: failed, exit 2
   signoff step handoff-closed: passed
   signoff step handoff-eco: passed

7 Not run
=========

* ``faults`` and ``record`` are not judged under ``--record``; the
  release run judges them.
* ``sha256sum -c MANIFEST`` was not run on this run's hand-offs, and
  ``make flat-timing-compare`` was not run on them.
