# ===========================================================================
# lane_quad_func.sdc : lane quad constraints, functional mode
# ===========================================================================
# Times in ps, loads in fF.

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Functional mode: scan shift off, so the scan inputs of every flop are idle
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The deskew SRAM has a typical view only, so it takes 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeregfile_128x64]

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
set clk_edge [at_mean_arrival clk]

set phy_ps   350
set north_ps 450

# PHY, south edge
set_input_delay  {*}$clk_edge -max $phy_ps [get_ports phy_rx_*]
set_input_delay  {*}$clk_edge -min 0       [get_ports phy_rx_*]
set_output_delay {*}$clk_edge -max $phy_ps [get_ports phy_tx_*]
set_output_delay {*}$clk_edge -min 0       [get_ports phy_tx_*]

# Payload and transmit control
set_input_delay  {*}$clk_edge -max $north_ps [get_ports pay_*]
set_input_delay  {*}$clk_edge -min 0         [get_ports pay_*]

# Register bus
set_input_delay  {*}$clk_edge -max $north_ps [get_ports {reg_req reg_write reg_addr reg_wdata}]
set_input_delay  {*}$clk_edge -min 0         [get_ports {reg_req reg_write reg_addr reg_wdata}]
set_output_delay {*}$clk_edge -max $north_ps [get_ports {reg_ack reg_rdata}]
set_output_delay {*}$clk_edge -min 0         [get_ports {reg_ack reg_rdata}]

# Alignment and lane order
set_input_delay  {*}$clk_edge -max $north_ps [get_ports {aln_arm aln_go aln_read}]
set_input_delay  {*}$clk_edge -min 0         [get_ports {aln_arm aln_go aln_read}]
set_output_delay {*}$clk_edge -max $north_ps [get_ports {aln_seen aln_written aln_lane_num aln_lane_num_valid}]
set_output_delay {*}$clk_edge -min 0         [get_ports {aln_seen aln_written aln_lane_num aln_lane_num_valid}]

# Event records
set_output_delay {*}$clk_edge -max $north_ps [get_ports log_*]
set_output_delay {*}$clk_edge -min 0         [get_ports log_*]

# Deskewed stream
set_output_delay {*}$clk_edge -max $north_ps [get_ports dsk_*]
set_output_delay {*}$clk_edge -min 0         [get_ports dsk_*]

# Reset, synchronous to clk from the top's last reset flop
set_input_delay  {*}$clk_edge -max $north_ps [get_ports rst_n]
set_input_delay  {*}$clk_edge -min 0         [get_ports rst_n]

# Scan
set_input_delay  {*}$clk_edge -max $north_ps [get_ports {scan_en scan_in}]
set_input_delay  {*}$clk_edge -min 0         [get_ports {scan_en scan_in}]
set_output_delay {*}$clk_edge -max $north_ps [get_ports scan_out]
set_output_delay {*}$clk_edge -min 0         [get_ports scan_out]
