# ===========================================================================
# 2_pins.tcl : top pins by edge and lane
# ===========================================================================

source flow/common/settings.tcl
source flow/common/procs.tcl

open_stage 1_floorplan

set die    [[block] getDieArea]
set length 0.192
set guard  0.432

# ---------------------------------------------------------------------------
# South edge
# ---------------------------------------------------------------------------
# Each PHY pin stands straight below the partition pin that its net reaches,
# so the PHY buses keep lane order and run on M5 without a turn.
set south 0
foreach bterm [[block] getBTerms] {
  set name [$bterm getName]
  if {![string match phy_* $name]} { continue }
  set target ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "lane_quad"} {
      set target $iterm
    }
  }
  if {$target eq ""} {
    error "$name reaches no partition pin"
  }
  set box [$target getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  place_pin -pin_name $name -layer M5 -location [list $x [expr {$length / 2}]] -pin_size [list 0.024 $length]
  incr south
}
puts "pins: $south PHY pins south, each below its partition pin"

# The core clock enters between u_quad1 and u_quad2, in the middle of the
# strip's partitions.
set quad1 [[[block] findInst u_quad1] getBBox]
set quad2 [[[block] findInst u_quad2] getBBox]
set clock_x [snap [um [expr {([$quad1 xMax] + [$quad2 xMin]) / 2}]] 0.048 0.012]
place_pin -pin_name clk -layer M5 -location [list $clock_x [expr {$length / 2}]] -pin_size [list 0.024 $length]
puts [format "pins: clk south at %.3f um" $clock_x]

# ---------------------------------------------------------------------------
# North edge
# ---------------------------------------------------------------------------
# Field i of the aligned stream sits above lane i's column: partition i / 4,
# column i mod 4. trc_valid, common to all lanes, sits above the middle
# channel.
set buses [port_buses]
set trc_data  [dict get $buses trc_data]
set trc_start [dict get $buses trc_start]
set quad_core_margin 1.08
for {set lane 0} {$lane < 16} {incr lane} {
  set quad [[[block] findInst u_quad[expr {$lane / 4}]] getBBox]
  set column [expr {([um [$quad xMax]] - [um [$quad xMin]] - 2 * $quad_core_margin) / 4}]
  set low [expr {[um [$quad xMin]] + $quad_core_margin + ($lane % 4) * $column + $guard}]
  set high [expr {$low + $column - 2 * $guard}]
  set ports [concat [lane_slice $trc_data $lane 16] [lane_slice $trc_start $lane 16]]
  place_pin_span $ports north $low $high
}
place_pin -pin_name trc_valid -layer M5 -location [list $clock_x [expr {[um [$die yMax]] - $length / 2}]] \
  -pin_size [list 0.024 $length]
puts "pins: trc_ north by lane"

# ---------------------------------------------------------------------------
# West edge
# ---------------------------------------------------------------------------
# AXI4-Lite, its clock and both resets, test and scan pins, south to north.
set west {}
foreach bus [dict keys $buses] {
  if {[string match axi_* $bus]} {
    lappend west {*}[dict get $buses $bus]
  }
}
lappend west aclk aresetn rst_n test_mode scan_en
lappend west {*}[dict get $buses scan_in] {*}[dict get $buses scan_out]
set low [expr {[um [$die yMin]] + 2 * $guard}]
set high [expr {[um [$die yMax]] - 2 * $guard}]
place_pin_span $west west $low $high
puts "pins: [llength $west] pins west"

# ---------------------------------------------------------------------------
# Every port placed
# ---------------------------------------------------------------------------
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}

save_stage 2_pins
