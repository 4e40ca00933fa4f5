.. ===========================================================================
.. release_7.rst : release run r7 (release 1.2), with the release bars
.. ===========================================================================

==========================================
Release run r7
==========================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of
commit ``8235e2c``, the commit that holds record run r6's
``runs/signoff.csv``, beside the working checkout, with an empty build
folder. It started at 04:28 and ended at 06:40 (2 h 12 min), when make
exited with status 0. It rebuilt both levels of the closed design from
synthesis to GDS (layouts q16 and t30 again), ran the sign-off command on
each (runs s13 and ts14), made the late change on the closed databases
(e7 and te7), built the ECO's reference netlist in the partition ECO's
step and ran the command on each ECO level (es8 and tes10), with the
project's own checks and the hand-off of both designs beside them. Every
sign-off run had the flag ``--release``, under which nothing may be open,
the fault entries are judged and the figures are held to the record that
record run r6 wrote. The sign-off command was version 1.6d.

An earlier start of the same run on the same commit was cut off when its
machine was shut down, before any verdict; its build folder was lost with
the machine, and r7 began again from a fresh clone and an empty folder.

The final DEFs are those of record run r6 and of release runs r4 and r5,
byte for byte, so the closed and the ECO layouts of release 1.2 are those
of release 1.1:

.. code-block:: text

   146849edf4667a73d41fc8940de78f6d  build/pnr/lane_quad/final.def
   93c5f6ae8a9bdbb6f5e98979d7d9eb39  build/pnr/treehopper/final.def
   a545d0ce395110c25242d208ce0a32b8  build/pnr/lane_quad_eco/final.def
   93c5f6ae8a9bdbb6f5e98979d7d9eb39  build/pnr/treehopper_eco/final.def

All 67 figures of the record equal those of the four reports to the
record's six digits (compared figure by figure from each
``report.json``), and the coverage, mutant and bench figures, which the
record does not hold, are r6's as well.

2 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS lane_quad: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS treehopper: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS lane_quad_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS treehopper_eco: 31 passed; not applicable: antenna, rebuilt, faults

Both designs of release 1.2, the closed and the ECO one, are signed off at
both levels with the release bars. The release-only checks read as
follows:

.. code-block:: text

   lane_quad       PASS  goals        2 of 2 items passed, 0 s
   lane_quad       PASS  faults       7 of 7 items passed, 346 s
   lane_quad       PASS  record       18 of 18 items passed, 0 s
   treehopper      PASS  levels       1 of 1 items passed, 0 s
   treehopper      PASS  goals        7 of 7 items passed, 0 s
   treehopper      PASS  faults       15 of 15 items passed, 594 s
   treehopper      PASS  record       19 of 19 items passed, 0 s
   lane_quad_eco   PASS  goals        3 of 3 items passed, 0 s
   lane_quad_eco   N/A   faults       no [[fault]] is listed for this run
   lane_quad_eco   PASS  record       19 of 19 items passed, 0 s
   treehopper_eco  PASS  levels       1 of 1 items passed, 0 s
   treehopper_eco  PASS  goals        5 of 5 items passed, 0 s
   treehopper_eco  PASS  record       19 of 19 items passed, 0 s

The top's fault entries added for release 1.2 were caught by their named
runs:

.. code-block:: text

   pass held_write_first caught by bench:run/test=host: BENCH FAIL host: read offered beside a
        write held back by a write response: response 0 data 0x0000115c, expected 0 data 0x00000d05
   pass quad_reset_late caught by bench:run/test=resets: BENCH FAIL resets: lane 0 COUNT[0]
        (code 6) (0x4020) reads 0x00000005, expected 0x00000006 under mask 0xffffffff

The partition ECO's ``equiv`` compares the final ECO netlist with the
ECO's reference netlist (``build/eco/reference/lane_quad.v``, which the
step built with ``make eco-reference``), and its ``rtl`` check compares
the same netlist with the patched RTL:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 260 s
     registers: 7609 of 7609 registers' next states proved equal to the synthesised netlist
     outputs: 373 of 373 outputs proved equal to the synthesised netlist
     macros: 584 of 584 macro inputs proved equal to the synthesised netlist
   PASS  rtl          7 of 7 items passed, 746 s
     note: not a full proof: 103 of 23784 compare points rest on 20000 random cycles
   PASS  size         2 of 2 items passed, 78 s
     cells: 28065 cells (at most 66000), buffers and ties aside; 44000 planned
   PASS  frozen       7 of 7 items passed, 264 s
   PASS  gatesim      24 of 24 items passed, 972 s

3 Project checks
================

The project's own checks ran beside the sign-off runs on the same
layouts, each as a step of ``make signoff`` with its exit status kept, and
every one passed. The closed design (``make checks``):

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

The ECO design (``make eco-checks``), with the project's equivalence
checks of the final ECO partition and of the reference netlist, each
against the patched RTL, and the reference script's bad-input case:

.. code-block:: text

   PASS placement kept: 100.00% of 20 cells (at least 95.0%)
   FAIL placement kept: 90.00% of 20 cells (at least 95.0%)      (the bad-input case, expected)
   reference.py: ERROR: g_lane[0].u_rx.skp_total is neither a register of the patched netlist
     nor a known enable                                           (the bad-input case, expected)
   PASS four-state reset (rtl): 0 of 13 control outputs unknown in 600 cycles from 16 cycles after reset
   PASS four-state reset (netlist): 0 of 13 control outputs unknown in 600 cycles from 16 cycles after reset
   PASS summed IR drop: worst 1.97%, at most 3% (VDD 0.32% + 1.39% = 1.71%; VSS 0.36% + 1.61% = 1.97%)
   Verdict: EQUIVALENT (exit 0)      final ECO partition netlist against the patched RTL
   PASS scan shift lane_quad: 4 chains of 1902 to 1903 flops, 0 of 7679 bits wrong
   PASS SLVT share lane_quad: 4.2% of 30324 cells are SLVT (1273), at most 35%
   PASS SLVT share treehopper: 4.3% of 146968 cells are SLVT (6334), at most 35%
   Verdict: EQUIVALENT (exit 0)      ECO reference netlist against the patched RTL
   PASS flat timing treehopper: worst setup 12.8 ps (func SS), worst hold 10.9 ps (func FF), reports in build/checks/flat_eco
   PASS scan shift treehopper: 21 chains of 155 to 1903 flops, 0 of 44551 bits wrong

The ECO's own layout step, ahead of these, printed ``PASS abstract: equal
to the closed partition's`` and ``PASS placement kept: 99.99% of 31849
cells (at least 95.0%)``. The closed synthesis case of the reference
netlist's equivalence (which must end NOT-EQUIVALENT) is not part of ``make signoff`` and did not run
in r7; it ran on its own for the ECO record (``lane_quad_eco_1``,
section 6).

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
   signoff step lane_quad_eco: passed
   signoff step treehopper_eco: passed
   signoff step eco-checks: passed
   signoff step handoff-closed: passed
   signoff step handoff-eco: passed

After the run, ``sha256sum -c MANIFEST`` passed in both hand-off folders,
``make flat-timing-compare`` on the two hand-offs listed 98 changed
paths, as on those of r4 and r5, and ``scripts/insertion_delay.py`` on
the top's timing views gave ``clk`` 294.7 to 392.4 ps at SS (PASS against
400 ps), 232.4 to 302.2 ps at TT and 199.3 to 255.3 ps at FF, and
``aclk`` 418.5 to 430.0, 310.8 to 320.7 and 247.6 to 256.5 ps, as in
release run r5.

5 Not run
=========

* Nothing of ``make signoff`` was left out.
* The closed synthesis case of the reference netlist's equivalence
  (``make equiv-lane_quad_eco_closed-case``, some 35 minutes) is outside
  ``make signoff`` and was not run here (section 3).
