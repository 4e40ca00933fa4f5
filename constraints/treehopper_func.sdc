# ===========================================================================
# treehopper_func.sdc : top-level constraints, functional mode
# ===========================================================================
# Times in ps, loads in fF.

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name clk  -period 889  [get_ports clk]

# aclk is clk divided by two at the clock source, its rising edges on those
# of clk, so both clocks start at time 0 and the register bridge is timed as
# synchronous.
create_clock -name aclk -period 1778 [get_ports aclk]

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
# Functional mode: scan shift off, so the scan inputs of every flop are idle
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers drive the resets, not the pins
set_case_analysis 0 [get_ports test_mode]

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
# scan_out carries the last flop of a chain, which the tester reads only
# while shifting, so functional mode keeps just its hold check.
set_false_path -setup -to [get_ports scan_out]

# scan_in reaches only the SI pins of the first flops of each chain, which
# capture it only while scan_en is high. With scan_en held at 0 in this mode
# the scan inputs change no state (the equivalence check proves the netlist
# with scan_en at 0 against the RTL, which has no scan), so only hold is kept.
set_false_path -setup -from [get_ports scan_in]

# rst_n and aresetn are asynchronous and reach only the reset synchronizers,
# which resample their release, so hold does not apply. The release is
# bounded to one clk period to keep its spread across the four synchronizers
# within a cycle.
set_max_delay -ignore_clock_latency 889 -from [get_ports {rst_n aresetn}]
set_false_path -hold -from [get_ports {rst_n aresetn}]
