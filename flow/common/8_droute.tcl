# ===========================================================================
# 8_droute.tcl : detailed route
# ===========================================================================

source flow/common/settings.tcl
source flow/common/procs.tcl

open_stage_corners 7_groute {ss ff}
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_layer_parasitics
set_routing_layers -signal [join $signal_layers($design) -] -clock [join $clock_layers($design) -]

# ---------------------------------------------------------------------------
# Entry
# ---------------------------------------------------------------------------
# Detailed routing takes most of the flow's time, so it starts only from
# global routes whose setup slack is within a small miss that repair on
# extracted wires can take back.
estimate_parasitics -global_routing
set entry_slack [worst_slack -max -corner $setup_corner]
if {$entry_slack < $route_entry_slack} {
  error [format "setup WNS %.1f ps at global route, below the %.1f ps that detailed routing starts from" \
    $entry_slack $route_entry_slack]
}

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
detailed_route -output_drc $run_dir/8_droute.drc.rpt -droute_end_iter $route_iterations -verbose 1
connect_supplies

# A route with violations is kept aside for inspection and stops the flow.
# The database is written before any extraction, which drops the router's
# patches.
set violations [route_violations $run_dir/8_droute.drc.rpt]
if {$violations > 0} {
  save_stage 8_droute.failed
  error "$violations routing violations left, see $run_dir/8_droute.drc.rpt"
}
save_stage 8_droute
