# ===========================================================================
# check_lane_quad.tcl : lane quad floorplan and scan targets
# ===========================================================================

source scripts/check_common.tcl
read_layout {}

set core   [[block] getCoreArea]
set core_x [um [$core xMin]]
set column [expr {[um [$core dx]] / 4}]

proc lane_of_x {x} {
  global core_x column
  return [expr {int(floor(($x - $core_x) / $column))}]
}

# ---------------------------------------------------------------------------
# Utilization and keep-outs
# ---------------------------------------------------------------------------
check_utilization 0.54 0.01 0.70
check_macro_legality M3 fakeregfile_128x64
check_keepouts 1.08 0.54
check_row_rails {M1 M2}

# Room for the late change: a soft blockage in every lane column.
set eco_lanes {}
foreach blockage [[block] getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] && [$box getDX] == [$box getDY]} {
    lappend eco_lanes [lane_of_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]]
  }
}
result keepouts:eco_room [expr {[lsort -unique $eco_lanes] eq {0 1 2 3}}] \
  "ECO room in lane columns [lsort -unique $eco_lanes]"

# ---------------------------------------------------------------------------
# Deskew SRAMs
# ---------------------------------------------------------------------------
# Lane j's SRAM upright (pins west) at the east side of column j, within
# one period (0.144 um) of the M3 and M5 tracks that its pins are set to.
set faults {}
set srams [insts_of fakeregfile_128x64]
foreach sram $srams {
  set lane [path_index [$sram getName] g_lane]
  set box [$sram getBBox]
  set east [expr {$core_x + ($lane + 1) * $column}]
  if {[pin_edge $sram] ne "west"} {
    lappend faults "[$sram getName] is [$sram getOrient]"
  }
  if {$east - [um [$box xMax]] > 0.144 || [um [$box xMax]] > $east + 1e-3} {
    lappend faults "[$sram getName] not at the east side of column $lane"
  }
}
result macros:orientation [expr {[llength $srams] == 4 && [llength $faults] == 0}] \
  [expr {[llength $faults] ? [join $faults "; "] : "4 SRAMs upright, pins west, each at the east side of its lane's column"}]

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# PHY pins south in their lane's column; north pins of a lane in its column;
# every pin on M5.
set lane_buses {
  phy_rx_data 32 phy_rx_sync 2 phy_rx_start 1 phy_rx_valid 1
  phy_tx_data 32 phy_tx_sync 2 phy_tx_start 1 phy_tx_valid 1
  pay_data 32 dsk_data 34 dsk_start 1 aln_seen 1 aln_written 1
  aln_lane_num 5 aln_lane_num_valid 1 scan_in 1 scan_out 1
}
set faults {}
set count 0
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  set name [$bterm getName]
  lassign [port_side $bterm] side layer along
  set expected [expr {[string match phy_* $name] ? "south" : "north"}]
  if {$side ne $expected || $layer ne "M5"} {
    lappend faults "$name on $side $layer"
  }
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit] && [dict exists $lane_buses $base]} {
    set lane [expr {$bit / [dict get $lane_buses $base]}]
    if {[lane_of_x [um $along]] != $lane} {
      lappend faults "$name outside lane $lane's column"
    }
  }
  incr count
}
result pins:sides [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? "[llength $faults] pins, [join [lrange $faults 0 3] {; }]" : "$count pins on M5, PHY south and the rest north, each lane's over its column"}]

# ---------------------------------------------------------------------------
# Scan and layers
# ---------------------------------------------------------------------------
set lengths [check_chains 4 0.01]
check_chain_balance $lengths 0.01
check_scan_enable
check_layers {M2 M6} M6 M6

finish
