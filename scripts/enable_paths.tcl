# ===========================================================================
# enable_paths.tcl : receive-enable paths of a placed top
# ===========================================================================
# RUN_DIR names the placement; SDC the constraints. Prints the worst setup
# slack of the clk group and of each leg of the receive enables.

source flow/common/settings.tcl
source flow/common/procs.tcl

open_stage 5_place
read_constraints $::env(SDC)
set_layer_parasitics
estimate_parasitics -placement

proc leg_slack {label to_pattern {from_pattern ""}} {
  set pins [get_pins -quiet $to_pattern]
  if {[llength $pins] == 0} {
    puts [format "enable_paths: %-34s none" $label]
    return
  }
  set args [list -to $pins -path_delay max -group_path_count 100 -endpoint_path_count 1]
  if {$from_pattern ne ""} {
    lappend args -from [get_cells $from_pattern]
  }
  set worst ""
  foreach path [find_timing_paths {*}$args] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set endpoint [get_full_name [$path pin]]
    }
  }
  puts [format "enable_paths: %-34s %8.1f ps at %s" $label $worst $endpoint]
}

set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "enable_paths: %-34s %8.1f ps" "worst setup slack" $worst]
leg_slack "decode to rx_enable" {u_reg_core.rx_enable*/D}
leg_slack "rx_enable to relay" {u_enable_relay.*/D} {u_reg_core.rx_enable*}
leg_slack "relay or rx_enable to search" {u_align_search.lane_enable*/D}
