# ===========================================================================
# 6_cts.tcl : top clock trees and repair at both corners
# ===========================================================================

source flow/common/settings.tcl
source flow/common/procs.tcl

open_stage_corners 5_place {ss ff}
read_constraints $::env(SDC)
set_layer_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers(treehopper) -] -clock [join $clock_layers(treehopper) -]

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------
# The payload and log SRAMs leave the clock net while the tree is built, as
# in the partition. The partitions stay on it as sinks: the builder takes
# each one's insertion delay from its timing view (max_clock_tree_path),
# so their registers come out level with the top's.
set srams [concat [macro_insts fakeram_256x128] [macro_insts fakeram_256x64]]
set sram_clock_pins [detach_clock_pins $srams clk]

# ---------------------------------------------------------------------------
# Trees and SRAM clock pins
# ---------------------------------------------------------------------------
build_register_tree $srams $sram_clock_pins clk

# ---------------------------------------------------------------------------
# Scan chains by clock leaf
# ---------------------------------------------------------------------------
# The top's links, stitched by place before the tree, took 1,685 hold
# cells in release run r3.
restitch_by_clock_leaf $run_dir/4_scan.chains.txt $run_dir/scan_chains.txt
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Partitions against the top's registers
# ---------------------------------------------------------------------------
foreach corner {ss ff} {
  set mean [mean_clock_arrival clk $corner]
  foreach quad [macro_insts lane_quad] {
    set pin [clock_pin_arrival [$quad findITerm clk] $corner]
    set inside [view_insertion_delay $corner [get_property [get_pins [$quad getName]/clk] slew_max_rise]]
    puts [format "partition clock: %s %s pin %.1f ps, registers %.1f ps (view %.1f ps), top registers' mean %.1f ps" \
      $corner [$quad getName] $pin [expr {$pin + $inside}] $inside $mean]
  }
}

# ---------------------------------------------------------------------------
# aclk level with clk at the register bridge
# ---------------------------------------------------------------------------
# The bridge is timed as synchronous with no clock path in common. The
# aclk tree is short and close to its west pin, so a chain of clock
# buffers at its port delays it until its registers' mean arrival at SS
# meets that of the clk registers that exchange data with them. The global
# route levels it again on routed clock wires, which read the clk tree
# some 50 ps later.
foreach {clock reference} $leveled_clocks($design) {
  set registers [all_registers -clock $clock -edge_triggered -cells]
  set bridge [bridge_registers $registers $reference]
  puts "$clock: [llength $registers] registers, [llength $bridge] $reference registers at the crossing"
  level_clock_root $clock $registers $bridge ss $clock_delay_buffer $clock_delay_step \
    {estimate_parasitics -placement}
}
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Port budgets after the tree
# ---------------------------------------------------------------------------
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
