.. ===========================================================================
.. lane_quad_signoff_1.rst : sign-off run s1 on layout q8
.. ===========================================================================

==========================================
Lane quad: sign-off run s1
==========================================

1 Findings
==========

The first whole run took 21 minutes on layout q8 and ended in SIGNOFF FAIL,
with 16 checks passed. Every layout and timing check that could read the
layout passed, drc and lvs among them. Eight checks could not read the
final netlist that the command writes from the DEF:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 21 s
     error run: yosys exited with 1: .../layout/final.v:179421: ERROR: Cannot add cell
     `\scan_en_tree_0_0' because a signal with the same name was already created
   FAIL  parasitics   0 of 3 items passed, 484 s
     fail SS: 547 of 36207 loaded nets have no or partial parasitics (unrouted or open?):
     scan_en_tree_0_0, scan_en_tree_0_1, ...

The scan enable tree of ``4_scan`` named each buffer and its output net
alike, which Verilog readers refuse. The same fault failed equiv,
structure, crossings, power and ir, and gatesim on the final netlist.

The function checks failed on the testbench and the top's RTL, as they
stood in the working tree: run ``test=errors`` stopped with "only 237
records, the log did not wrap", which also stopped coverage and mutants,
and the synthesized netlist failed the ``tx_payload`` assertion at line 208
from an all-ones start. The check ``record`` failed since
``runs/signoff.csv`` had no row for the partition.

2 Fix
=====

The tree's nets are now named ``scan_en_tree_L_N_out``. The next whole run
is made with ``--record``. The function failures stand in the pending list
for as long as they fail.

3 Figures
=========

The timing figures of the run are the following, with the router's own
figures on extracted wires beside them.

======================  ==============  ==============
Figure                  sign-off        router
======================  ==============  ==============
setup WNS, func SS      +43.9 ps        +36.8 ps
hold WNS, func SS       +22.5 ps        +21.6 ps
hold WNS, func FF       +8.3 ps         +8.1 ps
setup WNS, shift SS     +9,155 ps       not timed
clock latency (mean)    198 ps          210 ps (SS)
clock skew              42.6 ps         --
port skew               22.7 ps         --
clock slew at TT        39.3 ps         --
utilisation             66.0%           66%
======================  ==============  ==============

The SRAM figures rest on typical views and are estimates. The lines of the
run's summary are kept in ``lane_quad_signoff_1.txt``.
