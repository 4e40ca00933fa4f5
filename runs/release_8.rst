.. ===========================================================================
.. release_8.rst : record run r8, the repaired design
.. ===========================================================================

==========================================
Record run r8
==========================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` was run in a fresh clone of
commit ``fc5af34`` beside the working checkout, with an empty build
folder. It started at 19:52 and ended at 20:53 (1 h 1 min), when make exited with
status 2, with the two ECO steps failed and every other step passed. It built both levels of the repaired design from synthesis
to GDS (layouts q22 and t34), ran the sign-off command on each (runs s14
and ts15), made the late change on those databases (e8 and te8), built
the ECO's reference netlist and ran the command on each ECO level (es9
and tes11), with the project's own checks and the hand-off of both
designs beside them. Every sign-off run had the flag ``--record``, which
writes its figures to ``runs/signoff.csv`` and neither plants the fault
entries nor holds the figures to an earlier record. The sign-off command
was version 1.6d.

The top's final DEF equals that of layout t34, made before the run from
the same scripts, byte for byte.

2 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS lane_quad: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS treehopper: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL lane_quad_eco (not signed off): 27 passed; failed: frozen; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL treehopper_eco (not signed off): 28 passed; failed: levels; not applicable: lock, antenna, rebuilt, faults, record

The partition ECO's ``frozen`` check failed on one cell:

.. code-block:: text

   FAIL  frozen       6 of 7 items passed, 135 s
   fail placement | 1 changes: _47445_ (removed)

``_47445_`` is the tie cell that drives lane 3's ``events_q[14]`` in the
repaired partition's netlist. The ECO removes the four tie cells of event
14, and the configuration listed them by the register's name, which the
closed netlist of release 1.2 gave all four. Commit ``64c7cd6`` lists
the cell, and the top ECO's ``levels`` check, which failed only because
the partition's run had failed, followed it. Both were run again with ``--record`` in the same clone and build
folder, on the same layouts, and read PASS (runs es10 and tes12); the ECO
design's hand-off was then made again with ``make handoff-eco``:

.. code-block:: text

   SIGNOFF PASS lane_quad_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS treehopper_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

In es10 the partition ECO's ``equiv`` proved 7,609 of 7,609 registers, 373
of 373 outputs and 584 of 584 macro inputs against the ECO's reference
netlist, ``rtl`` proved 7,502 registers against the patched RTL and held
the rest on 64 random runs of 20,000 cycles with no difference, and
``frozen`` counted 480 cells added, 4 removed and none resized or moved.

3 Figures
=========

The closed design's sign-off figures, with release 1.2's (release run r7)
beside them:

==============================  ==============  ==============
Figure                          r7              r8
==============================  ==============  ==============
partition setup / hold          +37.8 / +4.9    +47.8 / +9.8
top setup / hold                +91.2 / +10.9   +100.7 / +7.8
partition placed cells          29,836          29,976
top placed cells                25,672          26,626
power at TT, workload run       199.8 mW        199.2 mW
partition IR drop VDD / VSS     0.32 / 0.36%    0.37 / 0.36%
top IR drop VDD / VSS           1.39 / 1.61%    1.38 / 1.61%
``clk`` insertion at SS         392.4 ps        369.4 ps
==============================  ==============  ==============

Setup and hold are in ps, the worst of both modes at every corner. The
project's own checks of the closed design all passed: scan shift with no
bit wrong (0 of 7,671 a partition, 0 of 44,496 at the top), four-state
reset with none of 13 control outputs unknown in the RTL and the
netlists, SLVT share 4.4% of the partition and 5.0% of both levels,
floorplan utilization 54.1%, channels of 10.368 um, summed IR drop 1.97%,
and flat timing with setup +47.8 ps and hold +7.8 ps.

4 Not checked
=============

* The fault entries are planted only at a release, so r8 did not judge
  them; each was run by hand on the repaired sources (verification notes,
  section 4.3).
* No release run of the repaired design was made, so its figures are not
  yet held to a record by the sign-off command.
