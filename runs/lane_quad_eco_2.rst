.. ===========================================================================
.. lane_quad_eco_2.rst : late change on release 1.1's layouts, run e4
.. ===========================================================================

==========================================
Lane quad ECO: run e4
==========================================

1 Method
========

Record run r4 (commit ``96dbcbf``) took the late change into release
1.1's closed partition layout q16 with ``make eco-lane_quad`` and into the
top layout t30 with ``make eco-treehopper``, with the scripts of run e1
unchanged (record ``lane_quad_eco_1``, section 1): the netlist is edited in
place, the new cells are legalized with the closed cells locked, the
touched nets are routed again, and the flow's finish stage repairs, fills
and writes the final database. The top keeps its layout and is timed again
with the ECO partition's views. The closed chain record that the script
reads is now the one that the tree stage writes, since q16 stitches its
chains again by clock leaf.

2 Cell changes
==============

.. code-block:: text

   eco: 480 cells added, 4 removed (the tie cell of each lane's events_q[14])
   eco: wires of 325 nets removed, 809 nets touched
   eco: 31849 cells in the closed layout, fillers aside

The script added the same 480 cells as in e1 (120 a lane). The finish
stage added 12 hold buffers, where e1's added 31, and resized 12 cells:
8 input port buffers on the north edge became delay cells for hold, and
two logic cells and two hold cells took another flavour. Each lane's new
flops joined its chain behind the receive checker's flop on the free
clock nearest the room, 2.2 to 3.7 um from it.

3 Placement share
=================

.. code-block:: text

   start cells 31849, kept 31845, moved 0, removed 4, added 492
   PASS placement kept: 99.99% of 31849 cells (at least 95.0%)

The abstract equals the closed one (``make eco-abstract-lane_quad``), so
the outline and pins are unchanged, and the top keeps its LEF.

4 Timing
========

Router figures are those of the finish stage, sign-off figures those of
runs s10 and es5 (5% OCV, 27 ps and 8 ps of uncertainty, SRAMs' typical
views derated by 10%, so estimates).

==========================  ============  ============  ============
Figure (ps)                 q16           e4, routed    e4, repaired
==========================  ============  ============  ============
router setup, SS            +31.1         -7.8          +3.6
router hold, FF             +4.8          +8.8          +6.5
sign-off setup, func SS     +37.8         --            +12.8
sign-off hold, func FF      +4.9          --            +6.4
==========================  ============  ============  ============

The router's worst path after the change runs from ``word_valid`` to the
descrambler of lane 1's receive checker (+3.6 ps); at sign-off the worst
is the deskew occupancy path behind the ECO's gate (+12.8 ps in flat
timing, section 6). On the routed wires setup had read -7.8 ps (TNS
-14.1 ps); the routed repair took it to +3.6 ps in one round, with the 12
resized cells and 12 hold buffers of section 2. The top, timed again with the ECO
partition's views (te4), reads setup +81.9 ps and hold +8.9 ps (FF) on
the router's extraction, and the sign-off command reads it (tes7) at
+91.2 ps and +10.9 ps, as ts11.

5 Equivalence
=============

The sign-off command's ``equiv`` of the final ECO netlist against the
patched copy's resynthesized netlist left the three transmit parity
registers of the pending ``tool:`` row undecided again (7,606 of 7,609
registers proved), on this run's products as on release 1.0's; its
``rtl`` check of the same netlist against the patched RTL passed. The
project's equivalence check proved the whole final netlist equal to the
patched RTL (``make equiv-lane_quad_eco``: EQUIVALENT, exit 0). The row
stays in ``signoff/pending``.

6 Flat timing before and after
==============================

``scripts/compare_flat_timing.py`` was run afterwards on the two hand-offs
of r4 (closed and ECO), with 1 ps as the smallest change that it lists:

.. code-block:: text

   func SS setup: worst 37.8 -> 12.8 ps
   func SS hold: worst 27.8 -> 29.9 ps
   func FF setup: worst 248.4 -> 248.4 ps
   func FF hold: worst 8.8 -> 10.9 ps
   shift SS setup: worst 8076.8 -> 8075.5 ps
   shift SS hold: worst 28.2 -> 32.9 ps
   shift FF setup: worst 8547.9 -> 8547.4 ps
   shift FF hold: worst 8.8 -> 10.9 ps
   COMPARED 8 reports: 98 listed paths changed

The new worst setup paths are lane 1's deskew occupancy from the PHY
input flop ``rx_data[36]`` (12.8 ps) and its descrambler from
``word_valid`` (15.5 ps), in every partition instance; the closed
design's worst, lane 3's lane number from its descrambler (37.8 ps), is
no longer among the listed ones.

7 Not run
=========

* The ECO picture was drawn from this run's DEFs (picture notes,
  section 3); no other view of the change was drawn.
* The top's scan shift of the ECO design is in record ``release_4``,
  section 5.
