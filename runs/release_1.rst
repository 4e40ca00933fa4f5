.. ===========================================================================
.. release_1.rst : first whole release run from a clean checkout
.. ===========================================================================

==========================================
Release run r1
==========================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` was run in a fresh clone of commit
``4a06a18`` with an empty build folder. It synthesized both levels, laid
the partition out to GDS with its abstract and three timing views, ran the
sign-off command on it (run s5), laid the top out with the routed
partitions merged, ran the sign-off command on it (run ts6), and then ran
the project's own checks. The layouts came out line for line the same as
q12 and t17, which the same scripts had made on the working machine.

Both levels read SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS lane_quad: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS treehopper: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Two checks had nothing to judge in this run and are not part of its
verdict. ``lock`` found no locked copy of the limits beside a clone outside
the project's home, so ``signoff lock`` was run on the working tree of the
same commit, and passed (0 of 2 locked files missing or changed).
``record`` wrote the run's figures to ``signoff.csv`` instead of comparing
them, since the earlier top figures (ts5) were not valid; later runs are
held to these.

2 Figures
=========

The sign-off figures of both levels are given in the next table. Setup is
the worst at SS and hold the worst at any corner, both in either mode.

=========================  ==============  ==============
Figure                     s5 (q12)        ts6 (t17)
=========================  ==============  ==============
setup WNS                  +48.2 ps        +52.6 ps
hold WNS                   +8.1 ps (FF)    +10.1 ps (FF)
clock latency, skew        190 ps, 37 ps   472 ps, 26 ps
port skew                  22.3 ps         10.8 ps
placed cells               30,413          35,713
cell area, utilisation     5,214 um2,      4,562 um2,
                           57.7%           64.5%
wire                       218,947 um      749,330 um
power at TT                38.9 mW         200.1 mW
IR drop, VDD and VSS       0.31%, 0.35%    1.39%, 1.61%
lines, branches covered    98.9%, 97.1%    98.9%, 97.7%
mutants caught             28 of 30,       28 of 30,
                           18 of 20        19 of 20
router violations, DRC     0, clean        0, clean
=========================  ==============  ==============

Power and IR drop rest on the SRAMs' estimated power and on their typical
timing views, and are estimates. The top counts each partition with the
38.95 mW of run s5.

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
                               44,515 bits wrong
four-state reset               0 of 13 control outputs unknown, on the
                               RTL and on the synthesized netlists
flat timing, func              setup +48.2 ps (SS), hold +9.9 ps (FF)
flat timing, shift             setup +7,154 ps (SS), hold +8.5 ps (FF)
SLVT share                     5.4% of the partition's 30,413 cells and
                               of the 157,365 cells of both levels
starting utilization           54.0% (cells 4,868 um2, SRAMs 1,124 um2,
                               core 11,085 um2)
channels                       10.368 um, three alike
summed IR drop                 VDD 0.31% + 1.39% = 1.70%, VSS 0.35% +
                               1.61% = 1.96%, against 3%
=============================  ==========================================

The whole run took 88.5 minutes. Flat timing agrees with the levels
timed alone within 2 ps. Its worst setup is the partition's own path
(+48.2 ps), and its worst hold at FF (+9.9 ps in func, +8.5 ps in shift)
lies between the partition's +8.1 ps and the top's +10.1 ps.
