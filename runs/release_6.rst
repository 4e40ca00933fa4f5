.. ===========================================================================
.. release_6.rst : record run r6 (release 1.2)
.. ===========================================================================

==========================================
Record run r6
==========================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` was run in a fresh clone of
commit ``0fe0a57`` beside the working checkout, with an empty build
folder, started at 02:01. It rebuilt both levels of the closed design from
synthesis to GDS (layouts q16 and t30 again), ran the sign-off command on
each (runs s12 and ts13), made the late change on the closed databases
(e6 and te6) and ran the command on each ECO level (es7 and tes9), with
the project's own checks and the hand-off of both designs beside them.
Every sign-off run had the flag ``--record``, which writes its figures to
``runs/signoff.csv`` (commit ``8235e2c``) and leaves ``faults`` and
``record`` unjudged.

The partition ECO's configuration now reads the ECO's reference netlist
(``build/eco/reference/lane_quad.v``), which the make target
``signoff-lane_quad_eco`` built but the sign-off step of ``make signoff``
did not ask for at commit ``0fe0a57``. It was made by hand in the clone
with ``make eco-reference`` at 02:33, while the top's sign-off run went
on and before the ECO step began; the stamps show that the closed
synthesis was not rebuilt. Commit ``a36f24a`` makes the step build it.

The final DEFs are those of release runs r4 and r5 byte for byte, so the
closed and the ECO layouts of release 1.2 are those of release 1.1:

.. code-block:: text

   146849edf4667a73d41fc8940de78f6d  build/pnr/lane_quad/final.def
   93c5f6ae8a9bdbb6f5e98979d7d9eb39  build/pnr/treehopper/final.def
   a545d0ce395110c25242d208ce0a32b8  build/pnr/lane_quad_eco/final.def
   93c5f6ae8a9bdbb6f5e98979d7d9eb39  build/pnr/treehopper_eco/final.def

2 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS lane_quad: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS treehopper: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS lane_quad_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS treehopper_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The partition ECO's ``equiv`` proves the final netlist against the
reference netlist in full, where every earlier run left three transmit
parity registers undecided against the patched copy's own synthesis:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 230 s
     registers: 7609 of 7609 registers' next states proved equal to the synthesised netlist
     clocks: 7609 of 7609 registers' clocks and edges proved equal to the synthesised netlist
     resets: 7609 of 7609 registers' resets and sets proved equal to the synthesised netlist
     outputs: 373 of 373 outputs proved equal to the synthesised netlist
     macros: 584 of 584 macro inputs proved equal to the synthesised netlist
   PASS  rtl          7 of 7 items passed, 684 s
   PASS  size         28065 cells (at most 66000), buffers and ties aside
   PASS  gatesim      24 of 24 items passed, 859 s

The top ECO's ``levels`` reads the partition ECO's PASS. The goals passed
at every level (the closed partition's 29,836 and the top's 25,672 placed
cells, at most 30,000 each, and the top's 199.76 mW, at most 200.2 mW;
the ECO's 4 cells disturbed and 492 added, at most 1,621 and 600).

3 Figures
=========

Every figure of ``runs/signoff.csv`` is release 1.1's (record run r4) but
one: the ECO partition's ``synth_cells``, now that of the reference
netlist (28,071 against the patched copy's 27,112). Setup is the worst at
SS and hold the worst at any corner, both in either mode.

=========================  ============  ============  ============  ============
Figure                     s12 (q16)     ts13 (t30)    es7 (e6)      tes9 (te6)
=========================  ============  ============  ============  ============
setup WNS                  +37.8 ps      +91.2 ps      +12.8 ps      +91.2 ps
hold WNS (FF)              +4.9 ps       +10.9 ps      +6.4 ps       +10.9 ps
placed cells               29,836        25,672        30,324        25,672
power at TT                38.9 mW       199.8 mW      39.0 mW       200.0 mW
IR drop, VDD and VSS       0.32, 0.36%   1.39, 1.61%   0.32, 0.36%   1.39, 1.61%
lines, branches covered    99.3, 97.5%   99.4, 98.6%   99.3, 97.6%   99.4, 98.6%
mutants, all               28 of 30      29 of 30      29 of 30      29 of 30
mutants, control           19 of 20      19 of 20      19 of 20      19 of 20
=========================  ============  ============  ============  ============

The bench of release 1.2 (the checks of verification section 3.4 and the
reset run that follows the model) passed every run in RTL simulation and
on the netlists at each level (``gatesim`` 22 of 22 closed, 24 of 24 on
the ECO), and its coverage and mutant figures equal release 1.1's.

4 Project checks and hand-off
=============================

Make ended at 04:14 (2 h 13 min) with status 0, every step passed:

.. code-block:: text

   signoff step lane_quad: passed
   signoff step treehopper: passed
   signoff step checks: passed
   signoff step lane_quad_eco: passed
   signoff step treehopper_eco: passed
   signoff step eco-checks: passed
   signoff step handoff-closed: passed
   signoff step handoff-eco: passed

Among the project's checks, the ECO's reference netlist was proved equal
to the patched RTL and the final ECO netlist as well (both EQUIVALENT,
exit 0), and the scan shift of every chain passed in both designs:

.. code-block:: text

   PASS scan shift lane_quad: 4 chains of 1900 to 1901 flops, 0 of 7671 bits wrong
   PASS scan shift treehopper: 21 chains of 155 to 1901 flops, 0 of 44499 bits wrong
   PASS scan shift lane_quad: 4 chains of 1902 to 1903 flops, 0 of 7679 bits wrong
   PASS scan shift treehopper: 21 chains of 155 to 1903 flops, 0 of 44551 bits wrong
   PASS flat timing treehopper: worst setup 37.8 ps (func SS), worst hold 8.8 ps (func FF), reports in build/handoff/closed/timing
   PASS handoff closed: 48 files in build/handoff/closed
   PASS flat timing treehopper: worst setup 12.8 ps (func SS), worst hold 10.9 ps (func FF), reports in build/handoff/eco/timing
   PASS handoff eco: 48 files in build/handoff/eco

The line ``FAIL placement kept: 90.00% of 20 cells`` in the log is the
placement case, which must fail on its copy with cells moved.

5 Not run
=========

* ``faults`` and ``record`` are not judged under ``--record``; release run
  r7 judges them. The two new fault entries were judged before, on a
  scratch copy of the top's configuration with only them planted
  (``--only faults``): both caught, ``held_write_first`` by ``test=host``
  and ``quad_reset_late`` by ``test=resets``.
* The closed synthesis case of the reference netlist's equivalence
  (``make equiv-lane_quad_eco_closed-case``, some 35 minutes) is not a
  step of ``make signoff``. It was run once on release run r5's two
  syntheses (NOT-EQUIVALENT, as required; ECO record, section 6), which
  are this run's byte for byte (MD5 ``e58bff98...`` closed,
  ``2418e123...`` patched).
* ``sha256sum -c MANIFEST`` and ``make flat-timing-compare`` were not run
  on this run's hand-offs.
