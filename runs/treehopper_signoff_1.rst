.. ===========================================================================
.. treehopper_signoff_1.rst : sign-off run ts1 on layout t13
.. ===========================================================================

==========================================
Top: sign-off run ts1
==========================================

1 Findings
==========

The first whole run of the top took 36 minutes on layout t13 and ended in
SIGNOFF FAIL with 20 checks passed. Timing, the decks and the layout
checks passed: setup +83.4 ps at SS, hold +10.1 ps at FF, no router
violation, DRC and LVS clean, clock skew 28 ps and port skew 16 ps. Its
summary lines stand in ``treehopper_signoff_1.txt``. The failures fall in
four groups:

* IR drop, far over the top's 2% share on both rails:

  .. code-block:: text

     fail drop/VDD: 8.3459 % (at most 2), 58.4 mV at u_quad2 (550.584, 39.777)
     fail drop/VSS: 6.5411 % (at most 2), 45.8 mV at u_quad1 (385.992, 39.393)

  The analysis draws each partition's 38.9 mW from its M6 pins at the
  partition's middle. On the kit's 0.4 ohm a square from M6 up, the
  current lost most on the 0.288 um M6 pins between that point and the
  nearest M7 strap (up to 5.4 um away), then on the single 1.6 um M9
  strap that carried up to 21 mA from each bump to the M8 strap beside
  it, and on M8.
* Slew at SS, 14 pins up to 462 ps against 320 ps, all on the
  ``scan_en`` tree. The tree is held at 0 by case analysis in the
  router's sessions, which then gives its nets no edge to judge and
  repairs nothing there; sign-off judges them in both modes.
* Sixteen crossings from ``scan_in[15:0]``, which the functional
  constraints make asynchronous by their false path, into the
  partitions' ``scan_in`` pins, where case analysis cannot follow.
* The RTL moved during the run: the seed fix in the top's RTL landed 12 s
  before it started, after the netlist of t13 was synthesized. The RTL
  bench then passed (three pending rows had nothing under them), while
  gate-level simulation of ``test=resets`` failed on both netlists, the
  RTL comparison found 368 seed registers changed, and the partition's
  last run no longer counted for ``levels``. The top also had no row in
  ``signoff.csv`` to be held to.

2 Fixes
=======

* The top's grid gets four 2 um M9 straps a rail under each bump pad,
  M8 straps of 2 um every 3 um, and M7 straps every 2.7 um instead of
  10.8 um (``flow/treehopper/3_power.tcl``).
* The router lifts the case on ``scan_en`` while it checks and repairs
  limits at placement and on the routed wires.
* The top's configuration lists the scan inputs' path into the
  partitions as a crossing of the functional mode, with its reason.
* The netlist is synthesized again from the fixed RTL, the layout rebuilt
  with the partition unchanged, and the next run records its figures.

3 Figures
=========

The run's main figures are the following.

=========================  ==============
Figure                     ts1 (t13)
=========================  ==============
setup WNS, func SS         +83.4 ps
hold WNS, func SS, TT, FF  +28.1, +17.8, +10.1 ps
clock latency, skew        438 ps, 28 ps
port skew                  16 ps
clock slew at TT           41.9 ps
cell area, utilisation     4,540 um2, 64.4%
wire                       739,818 um
power                      199.6 mW
IR drop, VDD and VSS       8.35%, 6.54%
router violations, DRC     0, clean
=========================  ==============

Power and IR drop rest on the SRAMs' estimated power and on the
partition's own run (38.9 mW each). The router's own setup figure on
extracted wires was +39.9 ps, 43 ps below the sign-off command's.
