# ===========================================================================
# 8_droute.tcl : detailed route of the late change
# ===========================================================================

source flow/common/settings.tcl
source flow/common/procs.tcl

open_stage 7_eco
set_routing_layers -signal [join $signal_layers($design) -] -clock [join $clock_layers($design) -]

# The router keeps the wires that the edits left and draws the nets that
# lost theirs.
detailed_route -output_drc $run_dir/8_droute.drc.rpt -droute_end_iter $route_iterations -verbose 1
connect_supplies

set violations [route_violations $run_dir/8_droute.drc.rpt]
if {$violations > 0} {
  save_stage 8_droute.failed
  error "$violations routing violations left, see $run_dir/8_droute.drc.rpt"
}
save_stage 8_droute
