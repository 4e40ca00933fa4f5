# ===========================================================================
# check_treehopper.tcl : top floorplan and scan targets
# ===========================================================================

source scripts/check_common.tcl
read_layout [list $::env(BLOCK_VIEWS)/lane_quad.lef]

set die  [[block] getDieArea]
set core [[block] getCoreArea]

# ---------------------------------------------------------------------------
# Utilization and keep-outs
# ---------------------------------------------------------------------------
# The top's core is set by its partitions and the band's wires, not by its
# own logic, so only the placed utilization is bounded.
check_utilization 0 0 0.80
check_macro_legality M3 {fakeram_256x128 fakeram_256x64}
check_keepouts 1.08 0.54
check_row_rails {M1 M2}

# ---------------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------------
# Four partitions upright along the south edge, above the strip of PHY port
# buffers, u_quad0 to u_quad3 west to east, with channels of 10 to 12 um.
set faults {}
set quads [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [insts_of lane_quad]]
set index 0
set previous ""
foreach quad $quads {
  set box [$quad getBBox]
  if {[path_index [$quad getName] u_quad] != $index} {
    lappend faults "[$quad getName] is partition $index from the west"
  }
  if {[$quad getOrient] ne "R0" || [um [expr {[$box yMin] - [$core yMin]}]] > 2.2} {
    lappend faults "[$quad getName] [$quad getOrient] at y [um [$box yMin]]"
  }
  if {$previous ne ""} {
    set channel [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
    if {$channel < 10.0 || $channel > 12.0} {
      lappend faults [format "channel of %.3f um west of %s" $channel [$quad getName]]
    }
  }
  set previous $quad
  incr index
}
result macros:partitions [expr {[llength $quads] == 4 && [llength $faults] == 0}] \
  [expr {[llength $faults] ? [join $faults "; "] : "4 partitions upright on the south edge in lane order, channels 10 to 12 um"}]

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------
# Payload banks 0 and 1 mirrored with pins east, banks 2 and 3 upright with
# pins west, all four facing the shared channel between banks 1 and 2; the
# log SRAM upright; all in the west region.
set faults {}
set banks [dict create]
foreach sram [insts_of fakeram_256x128] {
  dict set banks [path_index [$sram getName] g_sram] $sram
}
if {[dict size $banks] == 4} {
  set channel_low [[[dict get $banks 1] getBBox] xMax]
  set channel_high [[[dict get $banks 2] getBBox] xMin]
  dict for {bank sram} $banks {
    set box [$sram getBBox]
    set expected [expr {$bank < 2 ? "east" : "west"}]
    if {[pin_edge $sram] ne $expected} {
      lappend faults "bank $bank pins [pin_edge $sram]"
    }
    if {($bank < 2 && [$box xMax] > $channel_low) || ($bank >= 2 && [$box xMin] < $channel_high)} {
      lappend faults "bank $bank on the wrong side of the channel"
    }
  }
} else {
  lappend faults "[dict size $banks] payload SRAMs"
}
set west_end [[[lindex $quads 0] getBBox] xMin]
foreach sram [concat [insts_of fakeram_256x128] [insts_of fakeram_256x64]] {
  if {[[$sram getBBox] xMax] > $west_end} {
    lappend faults "[$sram getName] east of the west region"
  }
}
foreach sram [insts_of fakeram_256x64] {
  if {[$sram getOrient] ne "R0"} {
    lappend faults "log SRAM [$sram getOrient]"
  }
}
result macros:orientation [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [join $faults "; "] : "payload pairs face the shared channel, log SRAM upright, all in the west region"}]

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# PHY pins south in lane order, trc_ pins north in lane order, AXI4-Lite,
# reset, test and scan pins west, clk south in the u_quad1 to u_quad2
# channel.
set faults {}
set phy_order {}
set trc_order {}
set count 0
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  set name [$bterm getName]
  lassign [port_side $bterm] side layer along
  if {[string match phy_* $name] || $name eq "clk"} {
    set expected [list south M5]
  } elseif {[string match trc_* $name]} {
    set expected [list north M5]
  } else {
    set expected [list west M4]
  }
  if {[list $side $layer] ne $expected} {
    lappend faults "$name on $side $layer"
  }
  if {[regexp {^phy_.x_data\[([0-9]+)\]$} $name -> bit]} {
    lappend phy_order [list [expr {$bit / 32}] $along]
  }
  if {[regexp {^trc_data\[([0-9]+)\]$} $name -> bit]} {
    lappend trc_order [list [expr {$bit / 34}] $along]
  }
  if {$name eq "clk"} {
    set quad1 [[[block] findInst u_quad1] getBBox]
    set quad2 [[[block] findInst u_quad2] getBBox]
    if {$along < [$quad1 xMax] || $along > [$quad2 xMin]} {
      lappend faults "clk outside the u_quad1 to u_quad2 channel"
    }
  }
  incr count
}
foreach {name order} [list phy $phy_order trc $trc_order] {
  set lanes [lmap item [lsort -integer -index 1 $order] {lindex $item 0}]
  if {$lanes ne [lsort -integer $lanes]} {
    lappend faults "$name lanes out of order west to east"
  }
}
result pins:sides [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? "[llength $faults] faults, [join [lrange $faults 0 3] {; }]" : "$count pins: PHY and clk south, trc_ north, the rest west; lanes in order"}]

# ---------------------------------------------------------------------------
# Scan and layers
# ---------------------------------------------------------------------------
set lengths [check_chains 5 0.01]
check_chain_balance [lrange $lengths 0 3] 0.01
check_scan_enable
check_layers {M2 M7} M7 M9

finish
