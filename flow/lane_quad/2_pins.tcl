# ===========================================================================
# 2_pins.tcl : lane quad pins by lane column and edge
# ===========================================================================

source flow/common/settings.tcl
source flow/common/procs.tcl

open_stage 1_floorplan

set core   [[block] getCoreArea]
set core_x [um [$core xMin]]
set width  [um [expr {[$core xMax] - [$core xMin]}]]
set column [expr {$width / 4}]
set guard  0.216

# ---------------------------------------------------------------------------
# Port groups
# ---------------------------------------------------------------------------
# PHY buses go south, each lane's fields in its own column. North buses with
# a field a lane sit above that lane's column. Every other port is shared by
# the four lanes and sits in the middle of the north edge.
set south_buses {
  phy_rx_data phy_rx_sync phy_rx_start phy_rx_valid
  phy_tx_data phy_tx_sync phy_tx_start phy_tx_valid
}
set north_lane_buses {
  pay_data dsk_data dsk_start
  aln_seen aln_written aln_lane_num aln_lane_num_valid
  scan_in scan_out
}
set shared_west   {reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata}
set shared_centre {rst_n clk scan_en}

set buses [port_buses]
foreach bus [concat $south_buses $north_lane_buses] {
  if {![dict exists $buses $bus]} {
    error "no port $bus"
  }
}

set west {}
set centre {}
set east {}
foreach bus [dict keys $buses] {
  if {$bus in $south_buses || $bus in $north_lane_buses} { continue }
  if {$bus in $shared_west} {
    lappend west {*}[dict get $buses $bus]
  } elseif {$bus in $shared_centre} {
    lappend centre {*}[dict get $buses $bus]
  } else {
    lappend east {*}[dict get $buses $bus]
  }
}
set shared [concat $west $centre $east]

# ---------------------------------------------------------------------------
# South edge
# ---------------------------------------------------------------------------
for {set lane 0} {$lane < 4} {incr lane} {
  set ports {}
  foreach bus $south_buses {
    lappend ports {*}[lane_slice [dict get $buses $bus] $lane 4]
  }
  set low [expr {$core_x + $lane * $column + $guard}]
  set high [expr {$core_x + ($lane + 1) * $column - $guard}]
  place_pin_span $ports south $low $high
  puts [format "pins: lane %d south %3d pins over %.2f to %.2f um" $lane [llength $ports] $low $high]
}

# ---------------------------------------------------------------------------
# North edge
# ---------------------------------------------------------------------------
# The shared span takes its share of the edge by pin count, centred on the
# column 1 to 2 boundary, and lanes 1 and 2 give up that part of their span.
set lane_ports {}
for {set lane 0} {$lane < 4} {incr lane} {
  set ports {}
  foreach bus $north_lane_buses {
    lappend ports {*}[lane_slice [dict get $buses $bus] $lane 4]
  }
  lappend lane_ports $ports
}
set north_count [expr {[llength [concat {*}$lane_ports]] + [llength $shared]}]
set share       [expr {$width / $north_count}]
set middle      [expr {$core_x + 2 * $column}]
set shared_low  [expr {$middle - [llength $shared] * $share / 2}]
set shared_high [expr {$middle + [llength $shared] * $share / 2}]

for {set lane 0} {$lane < 4} {incr lane} {
  set low [expr {$core_x + $lane * $column + $guard}]
  set high [expr {$core_x + ($lane + 1) * $column - $guard}]
  if {$lane == 1} { set high [expr {$shared_low - $guard}] }
  if {$lane == 2} { set low [expr {$shared_high + $guard}] }
  set ports [lindex $lane_ports $lane]
  place_pin_span $ports north $low $high
  puts [format "pins: lane %d north %3d pins over %.2f to %.2f um" $lane [llength $ports] $low $high]
}
place_pin_span $shared north $shared_low $shared_high
puts [format "pins: shared north %3d pins over %.2f to %.2f um" [llength $shared] $shared_low $shared_high]

save_stage 2_pins
