.. ===========================================================================
.. release_3.rst : release run r3 (release 1.0), with the release bars
.. ===========================================================================

==========================================
Release run r3
==========================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of
commit ``c76532a`` beside the working checkout, with an empty build
folder, started at 12:40 and ended at 14:57 (2 h 16 min), when make exited with status 2 on the two ECO steps of section 2. ``make signoff`` rebuilt both
levels of the closed design from synthesis to GDS, ran the sign-off command
on each (runs s9 and ts10), made the late change on the closed databases
(runs e3 and te3) and ran the sign-off command on each ECO level (runs es4
and tes6), with the project's own checks and the hand-off of both designs
beside them. Every sign-off run had the flag ``--release``, under which
nothing may be open and the fault entries are judged. The run's figures
were compared with the record in ``runs/signoff.csv`` and not written to
it.

The layouts of this run were not compared with earlier ones file by file,
because the earlier runs' products were lost with the machine that built
them. Their figures are those of layouts q13, t19 and e2 to the last
digit (section 3), and the overview and ECO pictures drawn again from
this run's final DEFs are byte for byte the committed
``doc/images/treehopper_overview.png`` and
``doc/images/lane_quad_eco.png``. The
final DEFs of this run have these MD5 sums, for later runs to compare:

.. code-block:: text

   a8de1f40329ebd936c78c1f4d0580087  build/pnr/lane_quad/final.def
   ed6332fffc30f935a10e2a7af0bb1210  build/pnr/treehopper/final.def
   b5b6c442da7c6f8a57cc5b277a226ae5  build/pnr/lane_quad_eco/final.def

2 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS lane_quad: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS treehopper: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF FAIL lane_quad_eco (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL treehopper_eco (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults

The closed design is signed off at both levels with the release bars. The
release-only checks read as follows:

.. code-block:: text

   lane_quad   PASS  goals        1 of 1 items passed, 0 s
   lane_quad   PASS  faults       7 of 7 items passed, 332 s
   lane_quad   PASS  record       18 of 18 items passed, 0 s
   treehopper  PASS  levels       1 of 1 items passed, 0 s
   treehopper  PASS  goals        5 of 5 items passed, 0 s
   treehopper  PASS  faults       13 of 13 items passed, 517 s
           note: the project is over 3 GB, so its copies lack 116 built files of over 1 MB; a fault's needs = [paths] adds some
   treehopper  PASS  record       19 of 19 items passed, 0 s

Every one of the twenty fault entries made its named run fail, the entry
``response_tag_ignored`` with the AXI4-Lite slave's own bench
(verification document, section 4.3).

The ECO design is not signed off. The partition ECO fails one check, the
command's own equivalence proof of the final netlist against the patched
copy's resynthesized netlist:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 388 s
     error registers: 3 of 7609 registers' next states are undecided: g_lane[0].u_tx.parity,
       g_lane[2].u_tx.parity, g_lane[3].u_tx.parity [open: tool: ...]

These are the three registers of the ``tool:`` row in ``signoff/pending``,
the same three as in every earlier run of this check. The change does not
touch the transmitters, and the command's ``rtl`` check of the same final
netlist against the patched RTL passed in this run (7 of 7 items). Under
``--release`` an open row counts as a failure, so the verdict is FAIL
rather than OPEN. This run tried the row again with version 1.6d of the
command, after the two tries of the ECO record (``lane_quad_eco_1``,
section 6). The project's
equivalence check of the final ECO netlist against the patched RTL stands
in for it (section 4).

The top ECO passes every check but ``levels``, which reads the partition
ECO's verdict:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 210 s
   FAIL  levels       0 of 1 items passed, 0 s
     fail lane_quad: build/signoff/lane_quad_eco/report.json says FAIL

``frozen`` found no change of the top's ports, netlist or clock tree
against the closed top.

3 Figures
=========

Setup is the worst at SS and hold the worst at any corner, both in either
mode. Power and IR drop rest on the SRAMs' estimated power and on their
typical timing views, and are estimates.

=========================  ==============  ==============  ==============  ==============
Figure                     s9 (q13)        ts10 (t19)      es4 (e3)        tes6 (te3)
=========================  ==============  ==============  ==============  ==============
setup WNS                  +42.2 ps        +20.4 ps        +12.4 ps        +20.3 ps
hold WNS                   +8.3 ps (FF)    +10.3 ps (FF)   +10.1 ps (FF)   +10.3 ps (FF)
clock latency, skew        190 ps, 36 ps   501 ps, 31 ps   190 ps, 36 ps   501 ps, 31 ps
port skew                  22.7 ps         13.5 ps         22.7 ps         13.5 ps
placed cells               30,414          37,651          30,921          37,651
cell area                  5,218 um2       4,719 um2       5,277 um2       4,719 um2
utilisation                57.7%           64.6%           58.3%           64.6%
wire                       218,850 um      740,120 um      223,934 um      740,120 um
power at TT                39.0 mW         200.2 mW        39.0 mW         200.4 mW
IR drop, VDD and VSS       0.31%, 0.35%    1.39%, 1.61%    0.31%, 0.35%    1.39%, 1.62%
lines, branches covered    99.3%, 97.5%    99.4%, 98.6%    99.3%, 97.6%    99.4%, 98.6%
mutants, all               28 of 30        29 of 30        29 of 30        29 of 30
mutants, control           19 of 20        19 of 20        19 of 20        19 of 20
router violations, DRC     0, clean        0, clean        0, clean        0, clean
=========================  ==============  ==============  ==============  ==============

The closed levels' figures are those of r2's runs s6 and ts7 to the last
digit, and the record check held them to ``runs/signoff.csv``.

4 Project checks
================

The project's own checks ran beside the sign-off runs on the same
layouts, each as a step of ``make signoff`` with its exit status kept.

=============================  ==========================================
Check                          Result
=============================  ==========================================
scan shift, partition          4 chains of 1,900 to 1,901 flops, 0 of
                               7,671 bits wrong
scan shift, top                21 chains of 155 to 1,901 flops, 0 of
                               44,499 bits wrong
four-state reset               0 of 13 control outputs unknown in 600
                               cycles, on the RTL and on the synthesized
                               netlists
SLVT share                     6.1% of the partition's 30,414 cells, 6.4%
                               of the 159,307 cells of both levels
starting utilization           54.0% (cells 4,868 um2, SRAMs 1,124 um2,
                               core 11,085 um2), target 54% +- 1
channels                       widest 10.368 um, three alike, at most 12
summed IR drop                 VDD 0.31% + 1.39% = 1.70%, VSS 0.35% +
                               1.61% = 1.96%, at most 3%
flat timing                    func: setup +26.5 ps (SS), hold +10.0 ps
                               (FF); shift: setup +7,213.4 ps (SS), hold
                               +10.0 ps (FF)
=============================  ==========================================

The ECO design's own checks (``make eco-checks``) ran after the top ECO's
sign-off run, and each passed:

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
scan shift, top                21 chains of 155 to 1,903 flops, 0 of
                               44,551 bits wrong
four-state reset               0 of 13 control outputs unknown in 600
                               cycles, on the patched RTL and on the
                               netlists with the resynthesized partition
SLVT share                     6.0% of the partition's 30,921 cells, 6.4%
                               of the 161,335 cells of both levels
summed IR drop                 VDD 0.31% + 1.39% = 1.70%, VSS 0.35% +
                               1.62% = 1.96%, at most 3%
flat timing                    func: setup +12.4 ps (SS), hold +10.1 ps
                               (FF); shift: setup +7,212.7 ps (SS), hold
                               +10.1 ps (FF)
=============================  ==========================================

The ECO layout stage itself passed its two checks before the sign-off
runs: the ECO partition's abstract is the closed one's but for the line
that names the writing tool, and the placement share is 99.99%:

.. code-block:: text

   start cells 32427, kept 32423, moved 0, removed 4, added 511
   PASS placement kept: 99.99% of 32427 cells (at least 95.0%)

The four removed cells are the tie cells of ``events_q[14]``, one a lane,
which the new event replaces.

5 Hand-off
==========

``make handoff-closed`` ran after the top's sign-off run and ``make
handoff-eco`` after the top ECO's, each as a step of ``make signoff``:

.. code-block:: text

   gds: 4 placements of lane_quad, 11640928 shapes each, 35 layers, as in build/pnr/lane_quad/final.gds
   gds: build/handoff/closed/gds/treehopper_flat.gds, 89176368 shapes on 45 layers, treehopper flat
   PASS flat timing treehopper: worst setup 26.5 ps (func SS), worst hold 10.0 ps (func FF), reports in build/handoff/closed/timing
   PASS handoff closed: 48 files in build/handoff/closed
   gds: 4 placements of lane_quad, 11662060 shapes each, 35 layers, as in build/pnr/lane_quad_eco/final.gds
   gds: build/handoff/eco/gds/treehopper_flat.gds, 89260896 shapes on 45 layers, treehopper flat
   PASS flat timing treehopper: worst setup 12.4 ps (func SS), worst hold 10.1 ps (func FF), reports in build/handoff/eco/timing
   PASS handoff eco: 48 files in build/handoff/eco

``sha256sum -c MANIFEST`` passed in both folders after the run. ``make
flat-timing-compare``, run in the clone after ``make signoff`` had ended,
compared the two designs' flat timing; its summary and the paths that
changed are in the ECO record (``lane_quad_eco_1``, section 8).

The steps of ``make signoff`` ended as follows:

.. code-block:: text

   signoff step lane_quad: passed
   signoff step treehopper: passed
   signoff step checks: passed
   signoff step lane_quad_eco: failed, exit 1
   signoff step treehopper_eco: failed, exit 1
   signoff step eco-checks: passed
   signoff step handoff-closed: passed
   signoff step handoff-eco: passed

6 Earlier tries
===============

Three tries came before this run, each in a fresh clone with an empty build
folder.

* At commit ``310ac59``, ``make signoff`` was given both ``--record`` and
  ``--release``. The sign-off command refused the pair on every
  configuration at once (SIGNOFF ERROR), since a release run compares its
  figures with the record. ``make signoff`` now says to run them apart.
* At commit ``718398e``, with ``--release``, the partition read SIGNOFF
  PASS (run s7, 30 passed) and the top SIGNOFF FAIL (run ts8): 30 checks
  passed, and ``faults`` passed 12 of 13 entries. Its item for
  ``response_tag_ignored`` said that the unit bench prints ``FAIL axi
  slave tags`` without the fault too: the words stood in the recipe that
  make echoed, in the clean copy as well. Commit ``c76532a`` keeps make
  from echoing that recipe. The try was stopped after the top's run. Its
  figures were those of ts7 (setup +20.35 ps, hold +10.3 ps, 200.17 mW,
  37,651 cells). Its ECO step had built the ECO layout before the stop,
  and the ECO picture ``doc/images/lane_quad_eco.png`` is drawn from that
  try's final DEFs.
* At commit ``c76532a``, the first start of this run gave SIGNOFF PASS on
  the partition (run s8, 30 passed, faults 7 of 7, record 18 of 18). The
  machine was shut down during the top's run (ts9), and the build folder
  and the logs of all three tries were lost with it.

The figures of these tries are given as their logs stated them before they
were lost; this record holds no excerpt of them.

7 Not run
=========

* The ECO design is not signed off, for the ``tool:`` row of section 2;
  the ECO configurations list no fault entries, so ``faults`` had nothing
  to judge there.
* ``--record`` was not given, so ``runs/signoff.csv`` still holds release
  run r2's figures, to which this run's were held.
* The layouts were not compared file by file with those of earlier runs
  (section 1).
