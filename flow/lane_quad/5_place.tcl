# ===========================================================================
# 5_place.tcl : lane quad timing-driven placement
# ===========================================================================

source flow/common/settings.tcl
source flow/common/procs.tcl

open_stage 4_scan
read_constraints $::env(SDC)
set_layer_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers(lane_quad) -] -clock [join $clock_layers(lane_quad) -]

check_constrained

# The router's cures of nets that neighbours could disturb stay out from
# here on (hooks file): sign-off's timing has no crosstalk term, and in
# layout t24 they were 2,020 of the top's 2,098 buffers of the routed
# repair, on band nets whose edges broke no limit. NOISE_CURES=1 keeps
# them, for a run that counts them (pnr-cures-lane_quad).
if {![info exists ::env(NOISE_CURES)] || !$::env(NOISE_CURES)} {
  leave_out_noise_cures
}

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------
# Starts from the column placement, which the chains were ordered by. The
# netlist stays as it is while the columns hold, since new buffers would
# join no column. With the columns lifted, a second pass spreads from those
# places. Neither pass keeps the buffers and sizes that its timing weights
# try: kept, they were 923 buffers, half of them on short nets inside the
# deskew lanes, while setup met by 40 ps at sign-off. The tree stage
# repairs setup on the placed cells instead.
global_placement -timing_driven -skip_initial_place -keep_resize_below_overflow 0 \
  -density $place_density -random_seed 1
remove_regions
global_placement -timing_driven -incremental -keep_resize_below_overflow 0 \
  -density $place_density -random_seed 1

# ---------------------------------------------------------------------------
# Ports and electrical repair
# ---------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports
keep_port_nets
repair_design

# ---------------------------------------------------------------------------
# Legal placement
# ---------------------------------------------------------------------------
detailed_placement
check_placement -verbose
estimate_parasitics -placement

connect_supplies
report_placed_timing $run_dir/5_place
save_stage 5_place
