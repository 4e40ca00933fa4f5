# ===========================================================================
# 11_timing_view.tcl : lane quad timing view of one corner
# ===========================================================================

source flow/common/settings.tcl
source flow/common/procs.tcl

# One session a corner: with several corners loaded, every view gets the
# slow corner's clock-to-output and hides hold misses at the top.
set view $::env(VIEW)
set tags {slow SS typical TT fast FF}
open_stage final [dict get $tags $view]
file mkdir $run_dir/views

# The view is written from the constraints less set_driving_cell, since
# the port's driving cell would count into every arc.
set view_sdc $run_dir/views/lane_quad_view.$view.sdc
set input [open $::env(SDC)]
set output [open $view_sdc w]
while {[gets $input line] >= 0} {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $output $line
  }
}
close $input
close $output

# The routed tree and extracted wires give the arcs.
set ::clock_tree_built 1
read_constraints $view_sdc
set_propagated_clock [all_clocks]
set_layer_parasitics
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
write_timing_model -library_name lane_quad_$view -cell_name lane_quad $run_dir/views/lane_quad_$view.lib
