.. ===========================================================================
.. release_5.rst : release run r5 (release 1.1), with the release bars
.. ===========================================================================

==========================================
Release run r5
==========================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of
commit ``c91578e`` beside the working checkout, with an empty build
folder, started at 21:32 and ended at 23:27 (1 h 55 min), when make
exited with status 2 on the two ECO sign-off steps and the ECO checks
(section 3). It rebuilt both levels of the closed design from
synthesis to GDS (layouts q16 and t30), ran the sign-off command on each
(runs s11 and ts12), made the late change on the closed databases (e5 and
te5) and ran the command on each ECO level (es6 and tes8), with the
project's own checks and the hand-off of both designs beside them. Every
sign-off run had the flag ``--release``, under which nothing may be open,
the fault entries are judged and the figures are held to the record that
record run r4 wrote (``runs/signoff.csv``, commit ``68d1fc1``).

The final DEFs are those of record run r4, byte for byte:

.. code-block:: text

   146849edf4667a73d41fc8940de78f6d  build/pnr/lane_quad/final.def
   93c5f6ae8a9bdbb6f5e98979d7d9eb39  build/pnr/treehopper/final.def
   a545d0ce395110c25242d208ce0a32b8  build/pnr/lane_quad_eco/final.def

The sign-off figures of all four levels are r4's to the last digit but
the simulation time, so the figures of record ``release_4``, section 3,
stand for this run too.

2 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS lane_quad: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS treehopper: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF FAIL lane_quad_eco (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL treehopper_eco (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults

The closed design of release 1.1 is signed off at both levels with the
release bars. The release-only checks read as follows:

.. code-block:: text

   lane_quad   PASS  goals        2 of 2 items passed, 0 s
   lane_quad   PASS  faults       7 of 7 items passed, 265 s
   lane_quad   PASS  record       18 of 18 items passed, 0 s
   treehopper  PASS  levels       1 of 1 items passed, 0 s
   treehopper  PASS  goals        7 of 7 items passed, 0 s
   treehopper  PASS  faults       13 of 13 items passed, 435 s
           note: the project is over 3 GB, so its copies lack 116 built files of over 1 MB; a fault's needs = [paths] adds some
   treehopper  PASS  record       19 of 19 items passed, 0 s

The goals are the outline, the bench's figures and release 1.1's targets:
29,836 placed cells in the partition and 25,672 at the top (at most
30,000 each), and 199.76 mW at the top (at most 200.2 mW).

The ECO design is not signed off, as in release 1.0. The partition ECO
fails one check, the command's own equivalence proof of the final netlist
against the patched copy's resynthesized netlist, on the pending
``tool:`` row, which ``--release`` counts as failed:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 288 s
     error registers: 3 of 7609 registers' next states are undecided: g_lane[0].u_tx.parity,
       g_lane[2].u_tx.parity, g_lane[3].u_tx.parity [open: tool: ...]

These are the same three registers as in every run of this check since
release 1.0, on release 1.1's products; the command's ``rtl`` check of the
same netlist against the patched RTL passed (7 of 7 items), and the
project's equivalence check proved the whole final netlist equal to the
patched RTL (section 3). The top ECO fails ``levels`` alone, which reads
the partition ECO's FAIL.

3 Project checks
================

The project's own checks ran beside the sign-off runs on the same
layouts, each as a step of ``make signoff`` with its exit status kept;
every one passed on the closed design:

.. code-block:: text

   PASS scan shift lane_quad: 4 chains of 1900 to 1901 flops, 0 of 7671 bits wrong
   PASS scan shift treehopper: 21 chains of 155 to 1901 flops, 0 of 44499 bits wrong
   PASS four-state reset (rtl): 0 of 13 control outputs unknown in 600 cycles from 16 cycles after reset
   PASS four-state reset (netlist): 0 of 13 control outputs unknown in 600 cycles from 16 cycles after reset
   PASS SLVT share lane_quad: 4.3% of 29836 cells are SLVT (1270), at most 35%
   PASS SLVT share treehopper: 4.4% of 145016 cells are SLVT (6322), at most 35%
   PASS floorplan utilization lane_quad: 54.0% (cells 4868 um2, macros 1124 um2, core 11085 um2), target 54% +- 1
   PASS partition channels treehopper: widest 10.368 um (u_quad2 to u_quad3), at most 12 um; 3 channels of 10.368 um
   PASS summed IR drop: worst 1.97%, at most 3% (VDD 0.32% + 1.39% = 1.71%; VSS 0.36% + 1.61% = 1.97%)
   PASS flat timing treehopper: worst setup 37.8 ps (func SS), worst hold 8.8 ps (func FF), reports in build/checks/flat

The ECO design's checks (``make eco-checks``) failed as a step of this
run: they ran beside the ECO design's hand-off, and the two makes judged
the content stamp of the partition's synthesis at once, where one's move
found the other's temporary file gone (commit ``39c953b`` mends the stamp
rule):

.. code-block:: text

   mv: cannot stat 'build/stamps/synth-lane_quad.sha.new': No such file or directory
   make[2]: *** [Makefile:89: build/stamps/synth-lane_quad.sha] Error 1

Under ``make -k`` the steps that do not depend on that stamp ran and passed:
the placement share's bad-input case (20 of 20 kept on the start, FAIL at
90.00% with two cells moved), the four-state reset on the patched RTL and
netlists (0 of 13 unknown), the summed IR drop (1.71% VDD, 1.97% VSS) and
flat timing (setup +12.8 ps at func SS, hold +10.9 ps at func FF). The
equivalence check of the ECO partition, both scan shifts and the SLVT
share of the ECO design did not run in it. ``make -k eco-checks`` was run
again in the same clone after the run had ended, alone, on the same
commit and build folder, and every step passed (exit 0):

.. code-block:: text

   Verdict: EQUIVALENT (exit 0)          (make equiv-lane_quad_eco)
   PASS four-state reset (rtl): 0 of 13 control outputs unknown in 600 cycles from 16 cycles after reset
   PASS four-state reset (netlist): 0 of 13 control outputs unknown in 600 cycles from 16 cycles after reset
   PASS placement kept: 100.00% of 20 cells (at least 95.0%)
   FAIL placement kept: 90.00% of 20 cells (at least 95.0%)      (the bad-input case, expected)
   PASS scan shift lane_quad: 4 chains of 1902 to 1903 flops, 0 of 7679 bits wrong
   PASS scan shift treehopper: 21 chains of 155 to 1903 flops, 0 of 44551 bits wrong
   PASS flat timing treehopper: worst setup 12.8 ps (func SS), worst hold 10.9 ps (func FF), reports in build/checks/flat_eco
   PASS summed IR drop: worst 1.97%, at most 3% (VDD 0.32% + 1.39% = 1.71%; VSS 0.36% + 1.61% = 1.97%)
   PASS SLVT share lane_quad: 4.2% of 30324 cells are SLVT (1273), at most 35%
   PASS SLVT share treehopper: 4.3% of 146968 cells are SLVT (6334), at most 35%

4 Hand-off
==========

``make handoff-closed`` and ``make handoff-eco`` passed, 48 files each:

.. code-block:: text

   gds: 4 placements of lane_quad, 11621772 shapes each, 35 layers, as in build/pnr/lane_quad/final.gds
   gds: build/handoff/closed/gds/treehopper_flat.gds, 88876114 shapes on 45 layers, treehopper flat
   PASS flat timing treehopper: worst setup 37.8 ps (func SS), worst hold 8.8 ps (func FF), reports in build/handoff/closed/timing
   PASS handoff closed: 48 files in build/handoff/closed
   gds: 4 placements of lane_quad, 11642289 shapes each, 35 layers, as in build/pnr/lane_quad_eco/final.gds
   gds: build/handoff/eco/gds/treehopper_flat.gds, 88958182 shapes on 45 layers, treehopper flat
   PASS flat timing treehopper: worst setup 12.8 ps (func SS), worst hold 10.9 ps (func FF), reports in build/handoff/eco/timing
   PASS handoff eco: 48 files in build/handoff/eco

The steps of ``make signoff`` ended as follows:

.. code-block:: text

   signoff step lane_quad: passed
   signoff step treehopper: passed
   signoff step checks: passed
   signoff step lane_quad_eco: failed, exit 1
   signoff step treehopper_eco: failed, exit 1
   signoff step eco-checks: failed, exit 2
   signoff step handoff-closed: passed
   signoff step handoff-eco: passed

5 Not run
=========

* Nothing of ``make signoff`` was left out. After the run,
  ``sha256sum -c MANIFEST`` passed in both hand-off folders, and
  ``scripts/compare_flat_timing.py`` on the two hand-offs listed 98
  changed paths, worst setup 37.8 -> 12.8 ps and worst hold 8.8 -> 10.9 ps,
  as on r4's (ECO record ``lane_quad_eco_2``, section 6).
