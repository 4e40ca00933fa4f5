# ===========================================================================
# 11_timing_view.tcl : top timing view of one corner
# ===========================================================================

source flow/common/settings.tcl
source flow/common/procs.tcl

# One session a corner, both for the top and for the partition views that
# it reads. With several corners loaded, the fast view would get the slow
# clock-to-output and hide hold misses at the chip.
set view $::env(VIEW)
set tags {slow SS typical TT fast FF}
open_stage final [dict get $tags $view]
file mkdir $run_dir/views

# The view is written from the functional constraints less
# set_driving_cell, since the port's driving cell would count into every
# arc and leave hold at the chip about 25 ps better than it is.
set view_sdc $run_dir/views/treehopper_view.$view.sdc
set input [open $::env(SDC)]
set output [open $view_sdc w]
while {[gets $input line] >= 0} {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $output $line
  }
}
close $input
close $output

# The routed trees, with the partitions' own clock latency from their
# views, and the extracted wires give the arcs.
set ::clock_tree_built 1
read_constraints $view_sdc
set_propagated_clock [all_clocks]
set_layer_parasitics
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
write_timing_model -library_name treehopper_$view -cell_name treehopper $run_dir/views/treehopper_$view.lib
