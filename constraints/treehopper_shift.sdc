# ===========================================================================
# treehopper_shift.sdc : top-level constraints, scan shift mode
# ===========================================================================
# Times in ps, loads in fF.

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
# The tester shifts every chain at 100 MHz, aclk's with its rising edges on
# those of clk.
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name aclk -period 10000 [get_ports aclk]

set_clock_uncertainty -setup 27 [get_clocks {clk aclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk aclk}]

# The source may skew clk and aclk by up to 20 ps either way at the pins, so
# paths between the two carry that on top of the uncertainty.
set_clock_uncertainty -setup 47 -from [get_clocks clk]  -to [get_clocks aclk]
set_clock_uncertainty -setup 47 -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -hold  28 -from [get_clocks clk]  -to [get_clocks aclk]
set_clock_uncertainty -hold  28 -from [get_clocks aclk] -to [get_clocks clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Shift mode: every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the reset pins bypass the synchronizers, so the tester holds resets
set_case_analysis 1 [get_ports test_mode]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The payload and log SRAMs have a typical view only, so they take 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late  1.10 -cell_check [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# Every budget counts from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set clk_edge  [at_mean_arrival clk]
set aclk_edge [at_mean_arrival aclk]

# PHY, south edge
set_input_delay  {*}$clk_edge -max 350 [get_ports phy_rx_*]
set_input_delay  {*}$clk_edge -min 0   [get_ports phy_rx_*]
set_output_delay {*}$clk_edge -max 350 [get_ports phy_tx_*]
set_output_delay {*}$clk_edge -min 0   [get_ports phy_tx_*]

# Trace engine, north edge
set_output_delay {*}$clk_edge -max 400 [get_ports trc_*]
set_output_delay {*}$clk_edge -min 0   [get_ports trc_*]

# AXI4-Lite, west edge
set axi_inputs  [get_ports -filter "direction == input"  axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay  {*}$aclk_edge -max 900 $axi_inputs
set_input_delay  {*}$aclk_edge -min 0   $axi_inputs
set_output_delay {*}$aclk_edge -max 900 $axi_outputs
set_output_delay {*}$aclk_edge -min 0   $axi_outputs

# Scan, west edge: chains 0 to 19 shift on clk and chain 20 on aclk
set clk_scan_in   {}
set clk_scan_out  {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend clk_scan_in  scan_in[$chain]
  lappend clk_scan_out scan_out[$chain]
}
set_input_delay  {*}$clk_edge  -max 900 [get_ports $clk_scan_in]
set_input_delay  {*}$clk_edge  -min 0   [get_ports $clk_scan_in]
set_output_delay {*}$clk_edge  -max 900 [get_ports $clk_scan_out]
set_output_delay {*}$clk_edge  -min 0   [get_ports $clk_scan_out]
set_input_delay  {*}$aclk_edge -max 900 [get_ports scan_in[20]]
set_input_delay  {*}$aclk_edge -min 0   [get_ports scan_in[20]]
set_output_delay {*}$aclk_edge -max 900 [get_ports scan_out[20]]
set_output_delay {*}$aclk_edge -min 0   [get_ports scan_out[20]]

# ---------------------------------------------------------------------------
# Exceptions
# ---------------------------------------------------------------------------
# rst_n and aresetn are asynchronous. In test mode they pass the reset
# synchronizers and reach every reset of their domain, and the tester holds
# them steady across shift cycles, so hold does not apply and the bound is
# one shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_n aresetn}]
set_false_path -hold -from [get_ports {rst_n aresetn}]
