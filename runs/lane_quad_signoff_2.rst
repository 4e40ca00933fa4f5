.. ===========================================================================
.. lane_quad_signoff_2.rst : sign-off run s2 on layout q9
.. ===========================================================================

==========================================
Lane quad: sign-off run s2
==========================================

1 Findings
==========

The second whole run took 28 minutes on layout q9, with ``--record``, and
ended in SIGNOFF FAIL with 24 checks passed. Every layout, timing and deck
check passed, and so did equiv, rtl, crossings, bench and coverage. Three
checks failed, none of them on the layout:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 78 s
     fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input":
     reg_wdata[24], reg_wdata[25], reg_wdata[26], reg_wdata[27], reg_wdata[28] and 3 more
   FAIL  gatesim      0 of 20 items passed, 1168 s
     fail synth/test=workload: fails from seed1, seed3, ones: %Error: tx_payload.sv:218:
     Assertion failed in treehopper_tb.dut.u_tx_payload: 'assert' failed.
   FAIL  mutants      1 of 2 items passed, 1328 s
     fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)

The register slave keeps only the 24 bits of write data that its widest
register takes, so the top byte of ``reg_wdata`` is unread by design and
needs an entry in the configuration. The gate-level runs fail on an
assertion in the top's RTL, which the partition's bench runs around it,
from random starts and from all ones, on the synthesized netlist as on the
final one. The mutant survivors lie in the counter clears, the deskew tag
groups and the SDS compare. All three stand in the pending list with their
figures.

2 Figures
=========

The run's figures and those of s1 are the following.

======================  ==============  ==============
Figure                  s1 (q8)         s2 (q9)
======================  ==============  ==============
setup WNS, func SS      +43.9 ps        +26.0 ps
hold WNS, func FF       +8.3 ps         +9.1 ps
hold WNS, func SS       +22.5 ps        +25.7 ps
clock latency (mean)    198 ps          207 ps
clock skew              42.6 ps         37.0 ps
port skew (bar 44 ps)   22.7 ps         20.1 ps
clock slew at TT        39.3 ps         41.2 ps
cell area               5,801 um2       5,610 um2
utilisation             66.0%           64.2%
wire                    221,060 um      235,369 um
power                   not run         39.0 mW
IR drop (limit 1%)      not run         0.935%
router violations       0               0
drc beyond stock        0               0
======================  ==============  ==============

The router's own figures on extracted wires were +21.4 ps of setup and
+9.9 ps of hold for q9, so it reads setup 5 to 7 ps worse than sign-off
and hold within 1 ps. Power and IR drop rest on the SRAMs' estimated
power. The IR drop is within 0.07 points of the partition's share, and a
larger netlist or a busier workload can cross it. The summary lines are
kept in ``lane_quad_signoff_2.txt``, and the figures in ``signoff.csv``.
