.. ===========================================================================
.. release_2.rst : second whole release run, after the r1 review
.. ===========================================================================

==========================================
Release run r2
==========================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` was run in a fresh clone of commit
``3e85203`` with an empty build folder. The clone was placed beside the
working checkout, so the sign-off command found the locked limits there
and judged ``lock`` and ``goals`` on both levels. The run synthesized both
levels, laid the partition out to GDS with its abstract and three timing
views, ran the sign-off command on it (run s6), laid the top out with the
routed partitions merged, ran the sign-off command on it (run ts7), and
then ran the project's own checks. The layouts came out line for line the
same as q13 and t19 of the working machine.

Both levels read SIGNOFF PASS:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS lane_quad: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  lock         2 of 2 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS treehopper: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``faults`` had nothing to judge, since the fault entries landed after
``3e85203`` and are judged only by ``signoff run --release``, which was not
run. ``record`` wrote the run's figures to ``signoff.csv``.

The last of the project's checks, flat timing, was stopped 112 minutes
into the run by a mistaken stop of the run's own make process, meant for
its ECO step. Every other check had passed by then. Flat timing was run
again in the same clone on the same build (``make flat-timing``), and its
result is given below. The ECO step of ``make signoff`` did not run in
this clone; section 5 gives the ECO run.

2 Figures
=========

The sign-off figures of both levels are given in the next table. Setup is
the worst at SS and hold the worst at any corner, both in either mode.

=========================  ==============  ==============
Figure                     s6 (q13)        ts7 (t19)
=========================  ==============  ==============
setup WNS                  +42.2 ps        +20.4 ps
hold WNS                   +8.3 ps (FF)    +10.3 ps (FF)
clock latency, skew        190 ps, 36 ps   501 ps, 31 ps
port skew                  22.7 ps         13.5 ps
placed cells               30,414          37,651
cell area, utilisation     5,218 um2,      4,719 um2,
                           57.7%           64.6%
wire                       218,850 um      740,120 um
power at TT                39.0 mW         200.2 mW
IR drop, VDD and VSS       0.31%, 0.35%    1.39%, 1.61%
lines, branches covered    99.3%, 97.5%    99.4%, 98.6%
mutants caught             28 of 30,       29 of 30,
                           19 of 20        19 of 20
router violations, DRC     0, clean        0, clean
=========================  ==============  ==============

Power and IR drop rest on the SRAMs' estimated power and on their typical
timing views, and are estimates. The worst paths of each level are these:

.. code-block:: text

   s6  setup func SS  +0.0422 ns  g_lane[2].u_tx.lfsr[2]$_DFFE_PP_ -> g_lane[2].u_tx.parity$_SDFFE_PP0P_
   s6  hold  func FF  +0.0083 ns  reg_wdata[20] (input port) -> u_regs.request_wdata[20]$_DFFE_PP_
   ts7 setup func SS  +0.0203 ns  u_quad0 (dsk_data[8]) -> u_rx_reversal.trc_data[8]$_DFF_P_
   ts7 hold  func FF  +0.0103 ns  u_event_log.g_queue[0].entry[55]$_DFF_P_ -> u_event_log.g_queue[0].entry[54]$_DFF_P_

Flat timing, with each partition's SPEF read by instance, gave these
worst paths:

.. code-block:: text

   flat setup func SS  +26.5 ps  u_quad0/g_lane[0].u_deskew.dsk_word[8]$_DFFE_PP_ -> u_rx_reversal.trc_data[8]$_DFF_P_
   flat hold  func FF  +10.0 ps  u_quad0/g_lane[2].u_deskew.g_tags[4].group_tags[5][2]$_DFFE_PP_
                                 -> u_quad0/g_lane[2].u_deskew.g_tags[28].group_tags[4][2]$_DFFE_PP_

The top's worst setup path is the receive reversal of lane 0, whose
inputs from ``u_quad0`` and ``u_quad3`` cross the strip in one cycle. It
is 32 ps tighter than in r1. Its slack at placement moves by tens of
picoseconds from one placement to the next (record
``treehopper_enable_relay``); the cause of this placement's figure was not
looked into further.

3 Project checks
================

The project's own checks ran after both sign-off runs, on the same
layouts and on the parasitics that the sign-off command extracted. Each
passed:

=============================  ==========================================
Check                          Result
=============================  ==========================================
scan shift, partition          4 chains of 1,900 to 1,901 flops, 0 of
                               7,671 bits wrong
scan shift, top                21 chains of 155 to 1,901 flops, 0 of
                               44,499 bits wrong
four-state reset               0 of 13 control outputs unknown, on the
                               RTL and on the synthesized netlists
flat timing, func              setup +26.5 ps (SS), hold +10.0 ps (FF)
flat timing, shift             setup +7,213 ps (SS), hold +10.0 ps (FF)
SLVT share                     6.1% of the partition's 30,414 cells, 6.4%
                               of the 159,307 cells of both levels
starting utilization           54.0% (cells 4,868 um2, SRAMs 1,124 um2,
                               core 11,085 um2)
channels                       10.368 um, three alike
summed IR drop                 VDD 0.31% + 1.39% = 1.70%, VSS 0.35% +
                               1.61% = 1.96%, against 3%
=============================  ==========================================

4 Before and after
==================

The following table compares r2 with r1.

=========================  ==============  ==============
Figure                     r1              r2
=========================  ==============  ==============
commit                     ``4a06a18``     ``3e85203``
partition setup, hold      +48.2, +8.1 ps  +42.2, +8.3 ps
top setup, hold            +52.6, +10.1    +20.4, +10.3
                           ps              ps
placed cells, both levels  157,365         159,307
mutants, top               28 of 30        29 of 30
mutants, partition         28 of 30        28 of 30
lock, goals                not judged      judged, pass
=========================  ==============  ==============

5 ECO
=====

The ECO step ran as ``make eco SIGNOFF_FLAGS=--record`` in a second fresh
clone of the same commit, beside the first, with an empty build folder and
six layout threads, started 33 minutes after the first so that both
finished within the session. It rebuilt the closed layouts itself (the
partition came out line for line as q13), took the late change into the
partition (run e2) and signed it off:

.. code-block:: text

   OPEN  equiv        5 of 6 items passed, 1239 s
     error registers: 3 of 7609 registers' next states are undecided: g_lane[0].u_tx.parity,
       g_lane[2].u_tx.parity, g_lane[3].u_tx.parity [open: tool: ...]
   SIGNOFF OPEN lane_quad_eco (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

==========================  ==================================
Figure                      ``lane_quad_eco`` (e2)
==========================  ==================================
setup WNS, hold WNS         +12.4 ps, +10.1 ps (FF)
cells added, removed        511, 4
cells resized, moved        26, 0
cells kept in place         99.99% of 32,427 (at least 95%)
placed cells                30,921
IR drop, VSS                0.35%
lines, branches covered     99.3%, 97.6%
mutants caught              29 of 30, 19 of 20
router violations, DRC      0, clean
==========================  ==================================

The only item open is the command's own proof of three transmit parity
registers that the change does not touch, which its solver leaves
undecided against the resynthesized netlist (``signoff/pending``, a
``tool:`` row). The project's equivalence check of the placed ECO
netlist against the patched RTL stands in (record ``lane_quad_eco_1``).

The clone then laid the closed top out again (t19, line for line), timed
it with the ECO partition's views and merged the ECO partition's GDS, and
ran the sign-off command on the top ECO:

.. code-block:: text

   SIGNOFF OPEN treehopper_eco (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

Its setup was +20.3 ps and hold +10.3 ps at FF, and ``levels`` is open only
because the partition ECO's run is open. The ECO's own project checks
(``make eco-checks``) were not run in this clone; on the working build
(run e1) they passed (record ``lane_quad_eco_1``).

6 Not run
=========

``signoff run --release`` was not run on any configuration, so the twenty
fault entries were not judged by the sign-off command in this run, and
release 1.0 is not declared. ``make handoff`` was not run on the products
of r2.
