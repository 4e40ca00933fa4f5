# ===========================================================================
# 5_place.tcl : top timing-driven placement
# ===========================================================================

source flow/common/settings.tcl
source flow/common/procs.tcl

open_stage 4_scan
read_constraints $::env(SDC)
set_layer_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers(treehopper) -] -clock [join $clock_layers(treehopper) -]

check_constrained

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------
# The band's placement regions hold each pipeline stage to its place in
# the first pass. They are then lifted, and a second pass from those places
# spreads the cells at their edges, where the global route ended a track
# over on columns of gcell edges.
# PLACE_SEED draws another placement of the same netlist, to judge how far
# a path's slack depends on the draw
set place_seed [expr {[info exists ::env(PLACE_SEED)] ? $::env(PLACE_SEED) : 1}]
global_placement -timing_driven -skip_initial_place -density $place_density -random_seed $place_seed
remove_regions
global_placement -timing_driven -incremental -density $place_density -random_seed $place_seed

# ---------------------------------------------------------------------------
# Ports and electrical repair
# ---------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports
keep_port_nets
lift_case_analysis
repair_design
read_constraints $::env(SDC)

# ---------------------------------------------------------------------------
# Legal placement
# ---------------------------------------------------------------------------
detailed_placement
check_placement -verbose
estimate_parasitics -placement

connect_supplies
report_placed_timing $run_dir/5_place
save_stage 5_place
