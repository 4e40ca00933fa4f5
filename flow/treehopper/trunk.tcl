# ===========================================================================
# trunk.tcl : the top's clock trunk, procedures for 6_cts.tcl
# ===========================================================================
# clk enters on the south edge in the channel between u_quad1 and u_quad2.
# A root buffer at the pin drives two kinds of way: runs of repeaters to
# each partition's clock pin, and the trunk, which climbs the channel to the
# middle of the north band and splits there into a balanced binary tree
# along the band, whose leaves are the taps. The band's registers hang on
# the tap nearest them in x, and the tree builder builds each tap's own
# tree. Every way is a run of equal buffers at most trunk_span um apart,
# routed on M6 and M7.

# A trunk buffer at a place, left to legal placement.
proc trunk_buffer {name x y} {
  global trunk_buffer_master
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $trunk_buffer_master] $name]
  $inst setLocation [expr {round($x * [dbu])}] [expr {round($y * [dbu])}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc trunk_net {name} {
  set net [odb::dbNet_create [block] $name]
  $net setSigType CLOCK
  lappend ::trunk_nets $name
  return $net
}

# Carries a net from one point to another, north or south first and then
# east or west, by buffers at most trunk_span apart; the last one stands at
# the end point. Returns the net that the last buffer drives.
proc trunk_run {net from to prefix} {
  global trunk_span
  lassign $from x0 y0
  lassign $to x1 y1
  set rise [expr {abs($y1 - $y0)}]
  set length [expr {$rise + abs($x1 - $x0)}]
  set count [expr {max(1, int(ceil($length / $trunk_span)))}]
  for {set step 1} {$step <= $count} {incr step} {
    set distance [expr {$length * $step / $count}]
    if {$distance <= $rise} {
      set x $x0
      set y [expr {$y0 + ($y1 >= $y0 ? $distance : -$distance)}]
    } else {
      set x [expr {$x0 + ($x1 >= $x0 ? 1 : -1) * ($distance - $rise)}]
      set y $y1
    }
    set inst [trunk_buffer ${prefix}_$step $x $y]
    [$inst findITerm A] connect $net
    set net [trunk_net ${prefix}_${step}_out]
    [$inst findITerm Y] connect $net
  }
  return $net
}

# The balanced tree along the band: a node at x that spans width splits
# into two nodes at x -/+ width / 4, each reached by a run of its own.
# Returns {net x} for each tap, west to east.
proc trunk_tree {net x y width levels prefix} {
  if {$levels == 0} {
    return [list [list $net $x]]
  }
  set taps {}
  foreach side {0 1} {
    set child_x [expr {$x + ($side ? 0.25 : -0.25) * $width}]
    set child [trunk_run $net [list $x $y] [list $child_x $y] ${prefix}_$side]
    set taps [concat $taps [trunk_tree $child $child_x $y [expr {$width / 2.0}] \
      [expr {$levels - 1}] ${prefix}_$side]]
  }
  return $taps
}

# Builds the trunk of a clock from its port: the port's register loads move
# to their taps, the partitions' clock pins (detached before) hang on runs
# of their own from the root buffer. Returns {root_net entry_buffer taps},
# where taps holds {net x} for each.
proc build_trunk {port detached_blocks} {
  global trunk_levels trunk_spine_y trunk_root_y
  set ::trunk_nets {}
  set block [block]
  set port_net [[$block findBTerm $port] getNet]
  lassign [iterm_centre_bterm $port] pin_x pin_y
  set die [$block getDieArea]
  set x_lo [um [$die xMin]]
  set x_hi [um [$die xMax]]

  # Buffers that repair put on the clock net before the tree go first, so
  # that every register hangs on the port's net; the builder would keep
  # them below a tap.
  set buffers [clock_net_buffers $port_net]
  if {[llength $buffers] > 0} {
    remove_buffers {*}$buffers
    puts "trunk: $port, [llength $buffers] buffers of repair taken off its net"
  }
  set port_net [[$block findBTerm $port] getNet]

  set sinks {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }

  # Root buffer at the pin, and the trunk up the channel to the band.
  set root [trunk_buffer ${port}_trunk_root $pin_x $trunk_root_y]
  [$root findITerm A] connect $port_net
  set root_net [trunk_net ${port}_trunk_root_out]
  [$root findITerm Y] connect $root_net
  set centre_x [expr {($x_lo + $x_hi) / 2.0}]
  set centre [trunk_run $root_net [list $pin_x $trunk_root_y] [list $centre_x $trunk_spine_y] ${port}_trunk]
  set entry [$block findInst ${port}_trunk_1]
  set taps [trunk_tree $centre $centre_x $trunk_spine_y [expr {$x_hi - $x_lo}] $trunk_levels ${port}_trunk]

  # Registers to the tap nearest in x. A clock gate hangs on the trunk net
  # in front of that tap's last buffer, since the builder does not balance
  # a gate's tree against the tap's; the leveling below does.
  set count [llength $taps]
  set width [expr {($x_hi - $x_lo) / $count}]
  set ::tap_registers [lrepeat $count {}]
  set ::clock_gates {}
  foreach iterm $sinks {
    lassign [iterm_centre $iterm] x y
    set index [expr {min($count - 1, max(0, int(floor(($x - $x_lo) / $width))))}]
    set tap_net [lindex [lindex $taps $index] 0]
    set inst [$iterm getInst]
    $iterm disconnect
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $iterm connect [[[net_driver $tap_net] findITerm A] getNet]
      lappend ::clock_gates $inst
    } else {
      $iterm connect $tap_net
      lset ::tap_registers $index [concat [lindex $::tap_registers $index] [list $inst]]
    }
  }

  # Partitions' clock pins, each by its own run from the root.
  foreach entry_block $detached_blocks {
    lassign $entry_block inst pins
    foreach iterm $pins {
      lassign [iterm_centre $iterm] x y
      set name [string map {. _ [ _ ] _ \\ {}} [$inst getName]]_clk_run
      set net [trunk_run $root_net [list $pin_x $trunk_root_y] [list $x [expr {$y + 2.0}]] $name]
      $iterm connect $net
    }
  }
  set_net_routing -layers M6-M7 [get_nets $::trunk_nets]
  puts "trunk: $port, [llength $sinks] loads on $count taps, [llength $::clock_gates] of them clock gates, [llength $::trunk_nets] trunk nets"
  return [list $root_net $entry $taps]
}

# Names of the buffers that a net drives, and of those they drive in turn.
proc clock_net_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
      set found [concat $found [clock_net_buffers [[$inst findITerm Y] getNet]]]
    }
  }
  return $found
}

proc iterm_centre_bterm {port} {
  set box [[[block] findBTerm $port] getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Mean clock arrival at a corner of a group of registers.
proc registers_mean {registers corner} {
  set sum 0.0
  foreach inst $registers {
    set sum [expr {$sum + [clock_pin_arrival [$inst findITerm CLK] $corner]}]
  }
  return [expr {$sum / [llength $registers]}]
}

# Puts delay buffers in front of an instance's clock input, each placed
# beside it.
proc delay_in_front {inst pin count name} {
  global clock_delay_buffer
  lassign [inst_centre $inst] x y
  for {set step 0} {$step < $count} {incr step} {
    insert_buffer -buffer_cell $clock_delay_buffer -load_pins [list [$inst getName]/$pin] \
      -location [list [expr {$x - 1.0}] $y] -buffer_name ${name} -net_name ${name}
  }
}

# The groups that the trunk levels: each tap's own registers behind its last
# trunk buffer, and each clock gate's registers behind the gate. Returns
# {driver pin registers} for each group that has registers.
proc trunk_groups {taps} {
  set groups {}
  foreach tap $taps registers $::tap_registers {
    if {[llength $registers] > 0} {
      lappend groups [list [net_driver [lindex $tap 0]] A $registers]
    }
  }
  foreach gate $::clock_gates {
    set registers [gated_registers $gate]
    if {[llength $registers] > 0} {
      lappend groups [list $gate CLK $registers]
    }
  }
  return $groups
}

# Registers that a clock gate clocks, through the buffers of its tree.
proc gated_registers {gate} {
  set found {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        lappend found $inst
      }
    }
  }
  return $found
}

# Levels the groups at a corner: each group whose registers come more than
# half a delay buffer ahead of the latest group's gets delay buffers in
# front of its driver, counted from the gap and a buffer's delay, then
# mended by the new arrivals.
proc level_trunk_groups {groups corner} {
  global clock_delay_step
  set means [lmap group $groups {registers_mean [lindex $group 2] $corner}]
  set latest [tcl::mathfunc::max {*}$means]
  puts [format "trunk: groups' mean arrivals %.1f to %.1f ps at %s before leveling" \
    [tcl::mathfunc::min {*}$means] $latest $corner]
  foreach round {1 2 3} {
    set changed 0
    foreach group $groups mean $means {
      lassign $group driver pin registers
      set count [expr {int(round(($latest - $mean) / $clock_delay_step))}]
      if {$count < 1} { continue }
      delay_in_front $driver $pin $count [string map {. _ [ _ ] _ \\ {}} [$driver getName]]_trunk_delay
      set changed 1
    }
    if {!$changed} { break }
    estimate_parasitics -placement
    set means [lmap group $groups {registers_mean [lindex $group 2] $corner}]
  }
  puts [format "trunk: groups' mean arrivals %.1f to %.1f ps at %s" \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $corner]
}

# Delays the trunk at its entry until no partition's registers come later
# than the top's by more than half a delay buffer; leveling then delays the
# partitions that come early.
proc trunk_after_blocks {entry blocks clock corner} {
  global clock_delay_step
  for {set round 0} {$round < 20} {incr round} {
    set worst 1e30
    foreach inst $blocks {
      set worst [expr {min($worst, [block_clock_gap $inst clk $clock $corner])}]
    }
    puts [format "trunk: partitions' registers at most %.1f ps after the top's" [expr {-$worst}]]
    if {$worst >= -$clock_delay_step / 2.0} { return }
    delay_in_front $entry A [expr {max(1, int(round(-$worst / $clock_delay_step)))}] [$entry getName]_delay
    estimate_parasitics -placement
  }
  error "the trunk still comes early after 20 rounds"
}

proc clock_gate_insts {} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}
