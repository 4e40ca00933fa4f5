# ===========================================================================
# 6_cts.tcl : lane quad clock tree and repair at both corners
# ===========================================================================

source flow/common/settings.tcl
source flow/common/procs.tcl

open_stage_corners 5_place {ss ff}
read_constraints $::env(SDC)
set_layer_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers(lane_quad) -] -clock [join $clock_layers(lane_quad) -]

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------
# The tree builder would put the four SRAMs on a macro tree of their own,
# clocked well ahead of the flops that feed them. Their clock pins leave the
# clock net for the build and join the register tree afterwards.
set srams [macro_insts fakeregfile_128x64]
set sram_clock_pins [detach_clock_pins $srams {wclk rclk}]

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------
# Clock wires are priced as M5, where the tree is routed, rather than the
# platform's mean clock layer (51 ohm/um against 19).
set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -buf_list  $clock_buffers \
  -root_buf  $clock_root_buffer \
  -max_skew  $clock_max_skew \
  -max_slew  $clock_max_slew \
  -sink_clustering_size $clock_cluster_size

# ---------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ---------------------------------------------------------------------------
# Each SRAM's two clock pins hang on the tree behind a buffer of their own,
# since their 25 fF each would slow a leaf's flops. The tree net is the one
# near the pins whose arrival puts the SRAM a lead ahead of the registers'
# mean. The SRAM then meets its 50 ps hold without hold buffers, and its
# inputs still have most of the cycle.
set ::clock_tree_built 1
estimate_parasitics -placement
set register_mean [mean_clock_arrival clk ss]
hang_clock_pins $sram_clock_pins [clock_tree_nets] $register_mean $sram_clock_lead ss
detailed_placement
estimate_parasitics -placement
foreach sram $srams {
  puts [format "sram clock: %s at %.1f ps, registers' mean %.1f ps" [$sram getName] \
    [clock_pin_arrival [$sram findITerm rclk] ss] $register_mean]
}

# ---------------------------------------------------------------------------
# Port budgets after the tree
# ---------------------------------------------------------------------------
# The port delays count from the registers' mean clock arrival, which only
# the built tree gives (clock_tree_built, set above), so the constraints are
# read again.
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_timing $run_dir/6_cts.before

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin($design) -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
estimate_parasitics -placement

connect_supplies
report_clock_tree $run_dir/6_cts
report_corner_timing $run_dir/6_cts
save_stage 6_cts
