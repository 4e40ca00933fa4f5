.. ===========================================================================
.. lane_quad_sram_clock.rst : run q1 to q2, SRAM clock pins on the tree
.. ===========================================================================

==========================================
Lane quad: SRAM clock pins on the tree
==========================================

1 Finding
=========

In run q1 the four deskew SRAMs left the clock net for the tree build, as
planned, and then each hung its two clock pins on the nearest leaf net
through a ``BUFx4``. The two pins load 50 fF, and that leaf sat one level
deeper than most, so the SRAMs were clocked 150 ps after the registers that
feed them. The hold check at the SRAM's 50 ps hold time failed on every
input, by up to 78 ps at SS:

.. code-block:: text

   186.2  g_lane[3].u_deskew.read_ptr[3]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
     2  50.3  161.8  108.0  332.5 ^ g_lane_3__u_deskew_u_sram_u_macro_clk_buf5991/Y (BUFx4_ASAP7_75t_L)
                       50.0  369.4   library hold time
                             -78.0   slack (VIOLATED)

Hold repair then added 4,343 buffers, a fifth of them at the SRAM inputs,
and the rest on scan links between flops on gated and free branches of the
tree, where the 5% derates leave 30 to 35 ps of skew at FF.

2 Fix
=====

The SRAM's clock buffer is now a ``BUFx12f``, and it taps the tree net near
the pins whose arrival puts the SRAM 60 ps ahead of the registers' mean at
SS. With the SRAM clocked early, its inputs need no hold buffer and still
have over 600 ps for setup, and its read data reach the ``dsk_`` flops
sooner. Hold repair may also use the kit's delay cells (``HB*``), which
the bar on weak cells had kept out.

3 Result
========

The figures below are after repair in ``6_cts``, on placement wires.

=========================  ==============  ==============
Figure                     q1              q2
=========================  ==============  ==============
SRAM clock (SS, ps)        335 to 337      168 to 206
worst hold before repair   -78.0 ps        -31.3 ps
hold cells added           4,343           2,838
setup WNS at SS            +27.0 ps        +39.0 ps
hold WNS at FF             +10.0 ps        +10.0 ps
cell area                  7,052 um2       6,956 um2
=========================  ==============  ==============

The scan links still take most of the hold cells. Ordering each chain by
clock gate, so that neighbours share a branch, would save most of them and
was not tried.
