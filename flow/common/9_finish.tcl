# ===========================================================================
# 9_finish.tcl : routed repair, fill and final checks
# ===========================================================================

source flow/common/settings.tcl
source flow/common/procs.tcl

open_stage_corners 8_droute {ss ff}
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_layer_parasitics
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_dont_use $dont_use_cells
unset_dont_use $hold_delay_cells
set_routing_layers -signal [join $signal_layers($design) -] -clock [join $clock_layers($design) -]

# ---------------------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------------------
extract_parasitics -for_timing
report_corner_timing $run_dir/9_finish.before

# ---------------------------------------------------------------------------
# Routed repair
# ---------------------------------------------------------------------------
# What misses on extracted wires, in timing or in the slew, load and fanout
# limits, is repaired on the routed database: cells are sized and buffered,
# placed legally, and their nets routed again.
# ROUTED_REPAIR=1 enters it with timing and limits met too, for a run that
# counts what the repair adds of its own (pnr-cures-lane_quad).
lift_case_analysis
set forced_repair [expr {[info exists ::env(ROUTED_REPAIR)] && $::env(ROUTED_REPAIR)}]
if {$forced_repair || ![timing_met $routed_setup_margin($design)] || ![limits_met]} {
  set cells_before [llength [get_cells *]]
  repair_on_routes $routed_setup_margin($design) $routed_hold_margin $platform_dir/rcx_patterns.rules $route_iterations
  puts "routed repair: $cells_before cells before, [llength [get_cells *]] after"
}
# A slew, load or fanout limit still broken, in either mode, stops the
# stage before it writes its database: sign-off judges them all.
if {![limits_met]} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
    > $run_dir/9_finish.repaired.limits.rpt
  error "slew, load or fanout limits broken after the routed repair, see $run_dir/9_finish.repaired.limits.rpt"
}
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
report_corner_timing $run_dir/9_finish.repaired

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
# Every row is filled, so that each n-well reaches a tap. Filler cells carry
# rails alone, so they break no spacing to the routed wires.
filler_placement $filler_cells
connect_supplies

# ---------------------------------------------------------------------------
# Final checks
# ---------------------------------------------------------------------------
check_placement -verbose
set violations [route_violations $run_dir/9_finish.drc.rpt]
if {$violations > 0} {
  detailed_route -output_drc $run_dir/9_finish.drc.rpt -droute_end_iter $route_iterations -verbose 1
  set violations [route_violations $run_dir/9_finish.drc.rpt]
}
if {$violations > 0} {
  error "$violations routing violations left"
}
set faults [wiring_faults]
if {$faults > 0} {
  error "$faults wiring faults"
}
puts "route: no violation, no wiring fault"

# The final database is written before the last extraction, which drops
# the router's patches.
save_stage 9_finish
write_db $run_dir/final.odb
write_def $run_dir/final.def
write_verilog $run_dir/final.v

extract_parasitics -for_timing
report_corner_timing $run_dir/9_finish
lift_case_analysis
report_clock_tree $run_dir/9_finish

