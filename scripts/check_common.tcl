# ===========================================================================
# check_common.tcl : shared checks of a placed level's floorplan and scan
# ===========================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set design       $::env(DESIGN)
set run_dir      $::env(RUN_DIR)
set def_file     [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$run_dir/5_place.def"}]
set chain_file   [expr {[info exists ::env(CHAINS)] ? $::env(CHAINS) : "$run_dir/scan_chains.txt"}]
set settings     [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/common/settings.tcl"}]
set passed 0
set failed 0

# ---------------------------------------------------------------------------
# Reporting
# ---------------------------------------------------------------------------
proc result {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
proc read_layout {extra_lefs} {
  global platform_dir def_file
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master {fakeregfile_128x64 fakeram_256x128 fakeram_256x64} {
    read_lef $platform_dir/lef/$master.lef
  }
  foreach lef $extra_lefs {
    read_lef $lef
  }
  read_def $def_file
}

proc block {} { return [ord::get_db_block] }
proc dbu {} { return [[ord::get_db_tech] getDbUnitsPerMicron] }
proc um {value} { return [expr {double($value) / [dbu]}] }

proc insts_of {master_name} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Index that follows a generate or instance name in a path (g_lane in
# g_lane[2].u_rx), with or without the escape of the bracket.
proc path_index {name word} {
  if {[regexp [string cat $word {[\\\[]*([0-9]+)}] $name -> index]} {
    return $index
  }
  return -1
}

proc on_grid {value step} {
  set count [expr {$value / $step}]
  return [expr {abs($count - round($count)) < 1e-3}]
}

proc overlap {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# Pin edge and layer of a port: south, north, west or east.
proc port_side {bterm} {
  set die [[block] getDieArea]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box yMin] == [$die yMin]} { return [list south $layer [$box xMin]] }
      if {[$box yMax] == [$die yMax]} { return [list north $layer [$box xMin]] }
      if {[$box xMin] == [$die xMin]} { return [list west $layer [$box yMin]] }
      if {[$box xMax] == [$die xMax]} { return [list east $layer [$box yMin]] }
      return [list inside $layer 0]
    }
  }
  return [list none none 0]
}

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------
# Synthesized cell area from the netlist, by the LEF size of each master.
# Flops count as the scan twins that the floorplan swaps in before it sizes
# the outline.
proc netlist_area {netlist} {
  set db [ord::get_db]
  set area 0.0
  set input [open $netlist]
  while {[gets $input line] >= 0} {
    if {[regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+\S+\s+\($} $line -> master_name]} {
      regsub {^DFF([HL])QN?(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name {SDF\1\2} master_name
      set master [$db findMaster $master_name]
      if {$master ne "NULL" && ![$master isBlock]} {
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
      }
    }
  }
  close $input
  return $area
}

proc core_area {} {
  set core [[block] getCoreArea]
  return [expr {[um [$core dx]] * [um [$core dy]]}]
}

# A target of 0 leaves the starting utilization unchecked.
proc check_utilization {target tolerance placed_limit} {
  set macro_area 0.0
  set cell_area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set placed [expr {($cell_area + $macro_area) / [core_area]}]
  if {$target > 0} {
    set synthesized [netlist_area $::env(NETLIST)]
    set start [expr {($synthesized + $macro_area) / [core_area]}]
    result utilization:start [expr {abs($start - $target) <= $tolerance}] \
      [format "synthesized cells and macros %.1f%% of the core, target %.0f%% +- %.0f" \
        [expr {100 * $start}] [expr {100 * $target}] [expr {100 * $tolerance}]]
  }
  result utilization:placed [expr {$placed <= $placed_limit}] \
    [format "placed %.1f%% of the core, at most %.0f%%" [expr {100 * $placed}] [expr {100 * $placed_limit}]]
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# Every macro inside the core, fixed, on the row grid, overlapping nothing,
# and in x either on the site grid or, for the SRAM masters given, with the
# centre of their pins on a track of the layer.
proc check_macro_legality {{pin_layer {}} {pin_masters {}}} {
  set core [[block] getCoreArea]
  set macros {}
  set faults {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "[$inst getName] outside the core"
    }
    if {![$inst isFixed]} {
      lappend faults "[$inst getName] not fixed"
    }
    if {![on_grid [um [expr {[$box yMin] - [$core yMin]}]] 0.27]} {
      lappend faults "[$inst getName] off the row grid"
    }
    if {[[$inst getMaster] getName] ni $pin_masters} {
      if {![on_grid [um [expr {[$box xMin] - [$core xMin]}]] 0.054]} {
        lappend faults "[$inst getName] off the site grid"
      }
    } elseif {![pin_on_track $inst $pin_layer]} {
      lappend faults "[$inst getName] has its pins off the $pin_layer tracks"
    }
    foreach other $macros {
      if {$other ne $inst && [overlap $box [$other getBBox]]} {
        lappend faults "[$inst getName] overlaps [$other getName]"
      }
    }
  }
  set grid [expr {[llength $pin_masters] ? "SRAM pins on $pin_layer tracks, others on the site grid" : "on the site grid"}]
  result macros:legal [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join [lrange $faults 0 4] "; "] : "[llength $macros] macros inside the core, fixed, $grid, apart"}]
}

# Whether the centre of a macro's pins, all on one vertical edge, lies on a
# vertical track of the layer; a mirrored macro has them on its east edge.
proc pin_on_track {inst layer_name} {
  set grid [[block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  lassign [$grid getGridPatternX 0] origin count step
  set master [$inst getMaster]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} { break }
  }
  set pin [$mterm getBBox]
  set offset [expr {([$pin xMin] + [$pin xMax]) / 2}]
  if {[$inst getOrient] in {MY R180}} {
    set offset [expr {[$master getWidth] - $offset}]
  }
  set centre [expr {[[$inst getBBox] xMin] + $offset}]
  return [expr {($centre - $origin) % $step == 0}]
}

# The kit's SRAMs have their pins on the west edge upright (R0) and on the
# east edge mirrored (MY).
proc pin_edge {inst} {
  return [expr {[$inst getOrient] eq "R0" ? "west" : ([$inst getOrient] eq "MY" ? "east" : "other")}]
}

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------
# No standard cell within the row halo of a macro, and a soft blockage on
# every SRAM's pin side for its hold buffers.
proc check_keepouts {halo_x halo_y} {
  set halo_x [expr {round($halo_x * [dbu])}]
  set halo_y [expr {round($halo_y * [dbu])}]
  set faults {}
  set macros {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    foreach macro $macros {
      set mbox [$macro getBBox]
      if {[$box xMin] < [$mbox xMax] + $halo_x && [$mbox xMin] - $halo_x < [$box xMax] &&
          [$box yMin] < [$mbox yMax] + $halo_y && [$mbox yMin] - $halo_y < [$box yMax]} {
        lappend faults "[$inst getName] within the halo of [$macro getName]"
      }
    }
  }
  result keepouts:halo [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? "[llength $faults] cells, [lindex $faults 0]" : "no cell within the row halo of a macro"}]

  set missing {}
  foreach macro $macros {
    set side [pin_edge $macro]
    if {[[$macro getMaster] getName] eq "lane_quad"} { continue }
    set mbox [$macro getBBox]
    set found 0
    foreach blockage [[block] getBlockages] {
      set bbox [$blockage getBBox]
      if {![$blockage isSoft] || [$bbox yMin] != [$mbox yMin] || [$bbox yMax] != [$mbox yMax]} { continue }
      if {$side eq "west" && [$bbox xMax] == [$mbox xMin] - $halo_x} { set found 1 }
      if {$side eq "east" && [$bbox xMin] == [$mbox xMax] + $halo_x} { set found 1 }
    }
    if {!$found} {
      lappend missing [$macro getName]
    }
  }
  result keepouts:hold_room [expr {[llength $missing] == 0}] \
    [expr {[llength $missing] ? "no hold strip on the pin side of [join $missing {, }]" : "a hold strip on every SRAM's pin side"}]
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# The port or cell behind a pin, through buffers, inverters and clock
# gates. Repair may put an inverter pair between two flops of a chain.
proc source_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "" }
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$inst getName]
    }
  }
  return ""
}

# Chains as recorded, stitched in the netlist as recorded, every scan flop
# in one chain, one clock a chain, lengths within the given spread.
proc check_chains {expected_chains spread} {
  global chain_file
  set chains [dict create]
  set input [open $chain_file]
  while {[gets $input line] >= 0} {
    if {[string match "#*" $line]} { continue }
    lassign [regexp -all -inline {\S+} $line] name scan_in scan_out clock position inst
    dict lappend chains $name [list $scan_in $scan_out $clock $inst]
  }
  close $input

  set faults {}
  set seen [dict create]
  set lengths {}
  dict for {name members} $chains {
    lassign [lindex $members 0] scan_in scan_out clock
    set previous $scan_in
    set clocks {}
    foreach member $members {
      set inst [[block] findInst [lindex $member 3]]
      if {$inst eq "NULL"} {
        lappend faults "$name: no instance [lindex $member 3]"
        continue
      }
      dict set seen [$inst getName] 1
      if {[source_of [$inst findITerm SI]] ne $previous} {
        lappend faults "$name: [$inst getName] SI is not driven by $previous"
      }
      lappend clocks [source_of [$inst findITerm CLK]]
      set previous [$inst getName]
    }
    set out [[[block] findBTerm $scan_out] getNet]
    set out_driver ""
    foreach pin [$out getITerms] {
      if {[$pin isOutputSignal]} { set out_driver [[$pin getInst] findITerm A] }
    }
    if {$out_driver eq "" || [source_of $out_driver] ne $previous} {
      lappend faults "$name: $scan_out is not driven by the last flop"
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1 || $clocks ne $clock} {
      lappend faults "$name: clocked from [join $clocks {, }], recorded $clock"
    }
    lappend lengths [llength $members]
  }

  set loose 0
  foreach inst [[block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
      incr loose
    }
  }
  if {$loose > 0} {
    lappend faults "$loose scan flops in no chain"
  }
  if {[dict size $chains] != $expected_chains} {
    lappend faults "[dict size $chains] chains, expected $expected_chains"
  }
  result chains:stitched [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join [lrange $faults 0 3] "; "] : "[dict size $chains] chains of [join $lengths {, }] flops, one clock each"}]
  return $lengths
}

proc check_chain_balance {lengths spread} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  result chains:balance [expr {$longest <= $shortest * (1 + $spread)}] \
    "lengths $shortest to $longest, spread at most [expr {round(100 * $spread)}]%"
}

proc check_scan_enable {} {
  set loose 0
  foreach inst [[block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      if {[source_of [$inst findITerm SE]] ne "scan_en"} { incr loose }
    }
  }
  result chains:scan_enable [expr {$loose == 0}] \
    [expr {$loose ? "$loose scan flops off the scan_en tree" : "every scan flop's SE on the scan_en tree"}]
}

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
# The flow's signal layers are the specification's, no port lies above the
# top signal layer, and the supply pins are on the given layer.
proc check_layers {signal_range top_layer supply_layer} {
  global settings design
  source $settings
  set configured [set signal_layers($design)]
  result layers:settings [expr {[lindex $configured 1] eq $top_layer}] \
    "flow routes signals on [join $configured -], the specification's top layer is $top_layer"

  set tech [ord::get_db_tech]
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  set high {}
  set supply {}
  foreach bterm [[block] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        if {[$bterm getSigType] in {POWER GROUND}} {
          lappend supply [$layer getName]
        } elseif {[$layer getRoutingLevel] > $top_level} {
          lappend high [$bterm getName]
        }
      }
    }
  }
  result layers:ports [expr {[llength $high] == 0}] \
    [expr {[llength $high] ? "ports above $top_layer: [lrange $high 0 4]" : "no port above $top_layer"}]
  set supply [lsort -unique $supply]
  result layers:supply_pins [expr {$supply eq $supply_layer}] "supply pins on [join $supply {, }], expected $supply_layer"
}

# ---------------------------------------------------------------------------
# Row rails
# ---------------------------------------------------------------------------
# Every row needs a supply rail along each of its two long edges on each of
# the given layers (the followpins), each one net from the row's one end to
# the other, and the two edges of a row on different nets. The supply's
# connection check does not see a row whose rails are missing, since no net
# is then left unconnected.
proc check_row_rails {layers} {
  set rails [dict create]
  foreach net [[block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { continue }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} { continue }
        set layer [[$sbox getTechLayer] getName]
        if {$layer ni $layers || [$sbox getDX] <= [$sbox getDY]} { continue }
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        dict lappend rails "$layer,$y" [list [$net getName] [$sbox xMin] [$sbox xMax]]
      }
    }
  }
  set faults {}
  set rows 0
  foreach row [[block] getRows] {
    incr rows
    set box [$row getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set edge_nets {}
    foreach y [list [$box yMin] [$box yMax]] {
      set nets {}
      foreach layer $layers {
        set best {}
        set best_cover 0
        set by_net [dict create]
        if {[dict exists $rails "$layer,$y"]} {
          foreach shape [dict get $rails "$layer,$y"] {
            lassign $shape name lo hi
            dict lappend by_net $name [list $lo $hi]
          }
        }
        dict for {name spans} $by_net {
          # Covered length of the row's span by this net's shapes.
          set cover 0
          set reach $x0
          foreach span [lsort -integer -index 0 $spans] {
            lassign $span lo hi
            set lo [expr {max($lo, $reach)}]
            set hi [expr {min($hi, $x1)}]
            if {$hi > $lo} {
              incr cover [expr {$hi - $lo}]
              set reach $hi
            }
          }
          if {$cover > $best_cover} {
            set best_cover $cover
            set best $name
          }
        }
        if {$best_cover < $x1 - $x0} {
          lappend faults [format "%s: %s rail at y = %.3f covers %.3f of %.3f um" \
            [$row getName] $layer [um $y] [um $best_cover] [um [expr {$x1 - $x0}]]]
        }
        lappend nets $best
      }
      # A missing rail is a fault already; compare the nets of those found.
      if {"" ni $nets && [llength [lsort -unique $nets]] != 1} {
        lappend faults [format "%s: rails at y = %.3f on nets %s" [$row getName] [um $y] [join $nets ,]]
      }
      lappend edge_nets [lindex $nets 0]
    }
    if {[lindex $edge_nets 0] eq [lindex $edge_nets 1]} {
      lappend faults "[$row getName]: both edges on [lindex $edge_nets 0]"
    }
  }
  result supply:row_rails [expr {$rows > 0 && [llength $faults] == 0}] \
    [expr {[llength $faults] ? "[llength $faults] faults, [join [lrange $faults 0 3] {; }]" : "$rows rows, each with a [join $layers /] rail of one net along both edges, VDD and VSS apart"}]
}
