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
# Tree and SRAM clock pins
# ---------------------------------------------------------------------------
# Each SRAM's two clock pins hang on the tree behind a buffer of their own,
# since their 25 fF each would slow a leaf's flops. The tree net is the one
# near the pins whose arrival puts the SRAM a lead ahead of the registers'
# mean. The SRAM then meets its 50 ps hold without hold buffers, and its
# inputs still have most of the cycle.
build_register_tree $srams $sram_clock_pins rclk

# ---------------------------------------------------------------------------
# Scan chains by clock leaf
# ---------------------------------------------------------------------------
# The placement stage gathered each clock gate's flops; the free clock's
# port flops and the gates themselves hang on leaves of their own, which
# only the built tree gives. Release run r3 kept 318 hold cells on links.
restitch_by_clock_leaf $run_dir/4_scan.chains.txt $run_dir/scan_chains.txt
estimate_parasitics -placement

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
