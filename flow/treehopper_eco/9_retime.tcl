# ===========================================================================
# 9_retime.tcl : top timed again with the ECO partition's views
# ===========================================================================

source flow/common/settings.tcl
source flow/common/procs.tcl

# The top keeps its layout, since the partition keeps its abstract. Only
# the partition's timing views change, so the closed top is read with the
# ECO's views (BLOCK_VIEWS) at SS and FF and timed on extracted wires.
define_corners ss ff
foreach name {ss ff} {
  set tag [dict get $corners $name]
  foreach file [concat [liberty_files $tag] [macro_liberty_files] [extra_liberty_files $tag]] {
    read_liberty -corner $name $file
  }
}
read_db $::env(CLOSED_DIR)/final.odb
set ::session_corners {ss ff}

set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_layer_parasitics
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
report_corner_timing $run_dir/9_retime
lift_case_analysis
report_clock_tree $run_dir/9_retime

# A miss here means the top must be repaired, which this stage does not do.
if {![timing_met]} {
  error "the top misses timing with the ECO partition's views, see $run_dir/9_retime.*.rpt"
}
if {![limits_met]} {
  error "the top breaks a slew, load or fanout limit with the ECO partition's views"
}
puts "retime: the top meets timing and limits with the ECO partition's views"
