.. ===========================================================================
.. integration.rst : notes for chip integration of Treehopper-PCS
.. ===========================================================================

================================
Treehopper-PCS integration notes
================================

1 Hand-off views
================

Treehopper-PCS is handed over as a hard block. The following views are collected
by ``make handoff`` from the layout and sign-off runs, into
``build/handoff``. The top's own abstract and timing views are not written
yet.

==================  =========================================================
View                Contents
==================  =========================================================
GDS                 flat layout of ``treehopper`` with the four partitions
LEF                 abstracts of ``treehopper`` and ``lane_quad``
Liberty             timing views of both levels at SS, TT and FF
Netlist             final Verilog netlists of both levels
SPEF                extracted parasitics of both levels
SDC                 constraints of both modes at both levels
==================  =========================================================

The SRAM macros have only typical timing views in the kit, so every timing
figure that depends on them is an estimate and is derated by 10%.

2 Clocks
========

``clk`` (1.125 GHz) and ``aclk`` (562.5 MHz) must come from one source:
``aclk`` is ``clk`` divided by two, and each rising edge of ``aclk`` falls on
a rising edge of ``clk``. The register bridge between the two domains is
timed as synchronous, with no synchronizer on its data, so the skew between
the two clocks at the block's pins must stay within 20 ps in either
direction. The block's constraints add these 20 ps to the uncertainty of
every path between the two clocks, and the chip's clock tree must meet the
same bound.

``clk`` enters on the south edge in the channel between ``u_quad1`` and
``u_quad2``, and ``aclk`` on the west edge. In the shift mode every clock
runs at 100 MHz.

3 Resets and modes
==================

``rst_n`` and ``aresetn`` are asynchronous, active low, and synchronized
inside the block. Either may be asserted alone. In the functional mode
``scan_en`` and ``test_mode`` must be held low. For scan shift both are high
and the 21 chains run between ``scan_in`` and ``scan_out``: bits 0 to 15
are the partitions' chains (four a partition, in partition order), bits 16
to 19 the top's ``clk`` chains and bit 20 its ``aclk`` chain.

4 Port timing
=============

The block's ports are budgeted from the clock's mean arrival at its port
registers as follows, with a ``BUFx4_ASAP7_75t_R`` driver and a 4 fF load.

==================  =================  ==========================================
Ports               Budget (ns)        Neighbour
==================  =================  ==========================================
``phy_*``           0.35               SerDes PHY row, abutting on the south edge
``trc_*``           0.40               trace engine on the north edge
``axi_*``           0.90 (``aclk``)    host bridge across the die
==================  =================  ==========================================

5 Power
=======

The supply pins of ``treehopper`` are its M9 stripes. The static IR drop
within the block is held to 2% of the supply at the top level and 1% inside
each partition, fed from bump sites 50 um apart on each rail along the M9
stripes. The chip's grid above M9 must keep its own share within the 3% per
rail that the specification allows in total.
