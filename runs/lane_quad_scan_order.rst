.. ===========================================================================
.. lane_quad_scan_order.rst : run q9, scan chains ordered by clock gate
.. ===========================================================================

==========================================
Lane quad: scan order by clock gate
==========================================

1 Finding
=========

In run q8 hold repair added 2,857 cells after the clock tree and 909 after
global route, 13% of the partition's cells. Nearly all sat on scan links.
The chains were ordered by place alone, so neighbouring flops often hung
on different branches of the tree, one behind a clock gate and one not.
With 5% derates on each branch, the launch came early and the capture late
by 30 to 35 ps at FF, against a clock-to-output time of 31 ps:

.. code-block:: text

   110.6 ^ u_regs.log_lane[0]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
   142.2 v u_regs.g_lane[0].lane_seed[3]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
   121.5 ^ u_regs.g_lane[0].u_seed_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
   144.7 ^ u_regs.g_lane[0].lane_seed[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   -12.9   slack (VIOLATED)

2 Fix
=====

``4_scan`` keeps each chain's flops and its U by place, but gathers the
flops behind each clock gate into one run at the mean place of its members.
Flops on the free clock keep their order. A chain then changes branch
about twice for each gate instead of at most of its links.

3 Result
========

The figures below are from the router's timing of the extracted wires.

=========================  ==============  ==============
Figure                     q8              q9
=========================  ==============  ==============
hold cells, tree and route 3,766           518
cell area                  6,981 um2       6,790 um2
wire                       221,026 um      235,368 um
setup WNS at SS            +36.8 ps        +21.4 ps
hold WNS at FF             +8.1 ps         +9.9 ps
router violations          0               0
=========================  ==============  ==============

The setup slack fell by 15 ps, within what placement changes alone move,
and the longer scan wires run at 10 ns in shift.
