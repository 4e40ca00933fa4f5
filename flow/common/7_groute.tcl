# ===========================================================================
# 7_groute.tcl : global route and repair on its wires
# ===========================================================================

source flow/common/settings.tcl
source flow/common/procs.tcl

open_stage_corners 6_cts {ss ff}
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_layer_parasitics
set_dont_use $dont_use_cells
unset_dont_use $hold_delay_cells
set_routing_layers -signal [join $signal_layers($design) -] -clock [join $clock_layers($design) -]

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
foreach {layer adjustment} $route_adjustments($design) {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The first route only prices the wires for repair, so a gcell edge over
# its capacity is let pass here.
global_route_checked $run_dir/7_groute.first.congestion.rpt 1
estimate_parasitics -global_routing

# Clocks and hardened blocks leveled at placement are leveled again on the
# routed clock wires.
foreach {clock reference} $leveled_clocks($design) {
  set registers [all_registers -clock $clock -edge_triggered -cells]
  level_clock_root $clock $registers [bridge_registers $registers $reference] ss \
    $clock_delay_buffer $clock_delay_step {estimate_parasitics -global_routing}
}
foreach {master pin clock} $leveled_blocks($design) {
  foreach inst [macro_insts $master] {
    level_block_clock $inst $pin $clock ss $clock_delay_buffer $clock_delay_step \
      {estimate_parasitics -global_routing}
  }
}
report_corner_timing $run_dir/7_groute.before

# ---------------------------------------------------------------------------
# Repair on the routes
# ---------------------------------------------------------------------------
if {$groute_repair_design($design)} {
  repair_design
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $groute_hold_margin($design) -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose

# The repaired cells get their routes, which must end with no overflow. The
# top takes up to eight draws of the router's tie-breaking: its band gcells
# at each partition's north edge are half over the partition, and the draws
# differ there by one track on one to six gcell edges.
set route_draws [dict get {lane_quad 4 treehopper 8} $design]
global_route_checked $run_dir/7_groute.congestion.rpt 0 $route_draws
estimate_parasitics -global_routing

connect_supplies
report_clock_tree $run_dir/7_groute
report_corner_timing $run_dir/7_groute
save_stage 7_groute
