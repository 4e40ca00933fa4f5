# ===========================================================================
# procs.tcl : stage, pin and scan procedures for both levels
# ===========================================================================

# ---------------------------------------------------------------------------
# Libraries and stage databases
# ---------------------------------------------------------------------------
proc read_libraries {tag} {
  foreach file [concat [liberty_files $tag] [macro_liberty_files]] {
    read_liberty $file
  }
  foreach file [extra_liberty_files $tag] {
    read_liberty $file
  }
}

proc read_physical {} {
  global tech_lef
  read_lef -tech $tech_lef
  foreach file [concat [cell_lef_files] [macro_lef_files] [extra_lef_files]] {
    read_lef -library $file
  }
}

# Hardened blocks that the top reads as views; a partition reads none.
proc extra_lef_files {} {
  global extra_lefs
  if {[info exists extra_lefs]} { return $extra_lefs }
  return {}
}

proc extra_liberty_files {tag} {
  global extra_libs
  if {[info exists extra_libs($tag)]} { return $extra_libs($tag) }
  return {}
}

proc open_stage {stage {tag SS}} {
  global run_dir
  read_libraries $tag
  read_db $run_dir/$stage.odb
}

# A repair session reads every corner that it names, each with its own
# Liberty, under the names of the corners table (ss, tt, ff).
proc open_stage_corners {stage names} {
  global run_dir corners
  define_corners {*}$names
  foreach name $names {
    set tag [dict get $corners $name]
    foreach file [concat [liberty_files $tag] [macro_liberty_files] [extra_liberty_files $tag]] {
      read_liberty -corner $name $file
    }
  }
  read_db $run_dir/$stage.odb
  set ::session_corners $names
}

proc save_stage {stage} {
  global run_dir
  write_db $run_dir/$stage.odb
  write_def $run_dir/$stage.def
}

# An SDC line that matches nothing stops the flow, since it leaves a path
# untimed. A level with a slew limit of its own gets it on top.
proc read_constraints {file} {
  global design max_slew
  tee -quiet -variable ::sdc_log [list read_sdc $file]
  puts -nonewline $::sdc_log
  set missing [regexp -all -line {^\[WARNING STA-\d+\] .* not found} $::sdc_log]
  if {$missing > 0} {
    error "$file: $missing constraint objects match nothing"
  }
  if {[info exists max_slew($design)]} {
    set_max_transition $max_slew($design) [current_design]
  }
}

# Stops the flow on an unconstrained endpoint or an unclocked register.
proc check_constrained {} {
  tee -quiet -variable ::setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks}
  puts -nonewline $::setup_log
  if {[string trim $::setup_log] ne ""} {
    error "the constraints leave paths untimed"
  }
}

# Slack summary on the log, worst paths and endpoints in files.
proc report_placed_timing {prefix} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  puts [format "timing: setup WNS %.1f ps, TNS %.1f ps" $worst $total]
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $prefix.paths.rpt
  report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -format end -digits 1 > $prefix.endpoints.rpt
  report_design_area
}

# Setup at the slow corner and hold at every corner of the session, on the
# log and in path reports.
proc report_corner_timing {prefix} {
  global session_corners
  foreach corner $session_corners {
    set setup_wns [worst_slack -max -corner $corner]
    set setup_tns [total_negative_slack -max -corner $corner]
    set hold_wns  [worst_slack -min -corner $corner]
    set hold_tns  [total_negative_slack -min -corner $corner]
    puts [format "timing: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
      $corner $setup_wns $setup_tns $hold_wns $hold_tns]
    report_checks -path_delay max -corner $corner -group_path_count 10 -endpoint_path_count 1 \
      -fields {fanout capacitance slew} -digits 1 > $prefix.$corner.setup.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 -endpoint_path_count 1 \
      -fields {fanout capacitance slew} -digits 1 > $prefix.$corner.hold.rpt
  }
  report_design_area
}

# Skew and latency of each corner on the log, and the slew and load limits.
proc report_clock_tree {prefix} {
  global session_corners
  foreach corner $session_corners {
    report_clock_skew -corner $corner -digits 1
    report_clock_latency -corner $corner -digits 1
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $prefix.limits.rpt
  puts "limits: [llength [split [string trim [file_text $prefix.limits.rpt]] \n]] report lines in $prefix.limits.rpt"
}

proc file_text {path} {
  set input [open $path]
  set text [read $input]
  close $input
  return $text
}

# Global route that stops the flow on any gcell edge over its adjusted
# capacity; the router itself accepts those that still have free tracks.
# A route that overflows on a few edges is drawn again with other seeds
# first. With allow set, an overflow is only reported.
proc global_route_checked {report {allow 0} {draws 4}} {
  set command [list global_route -congestion_report_file $report -verbose]
  if {$allow} {
    lappend command -allow_congestion
    set draws 1
  }
  for {set draw 1} {$draw <= $draws} {incr draw} {
    if {$draw > 1} {
      set_global_routing_random -seed $draw
    }
    tee -quiet -variable ::route_log $command
    puts -nonewline $::route_log
    set overflow 0
    regexp {GRT-9010\] (\d+) gcell edges exceed} $::route_log -> overflow
    set tightest ""
    regexp -line {GRT-9011\] (.*)$} $::route_log -> tightest
    puts "congestion: draw $draw, overflow on $overflow gcell edges; $tightest"
    if {$overflow == 0 || $allow} {
      return
    }
  }
  error "global route overflows on $overflow gcell edges after $draws draws, see $report"
}

# Ports held by case analysis whose nets still switch in another mode
# (scan_en shifts), so that sign-off judges their slews in every mode. The
# case is lifted while limits are checked and repaired, since the timer
# gives a held net no edge to judge.
# Repair after buffering once took out the reset ports' buffers and joined
# the synchronizers straight to the ports. The data ports' nets are kept as
# they are from here on, so every port keeps its buffer. Clock ports stay
# free for their trees.
proc keep_port_nets {} {
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set_dont_touch [get_nets [get_name $port]]
  }
}

# Takes out the placer's buffers (rebuffer*) on the ports' own nets, again
# and again until none is left there but those that the command refuses
# (a buffer between two ports, or one under constraints).
proc remove_port_net_buffers {} {
  set removed 0
  set refused [dict create]
  for {set round 0} {$round < 40} {incr round} {
    set names {}
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
      set net [[[block] findBTerm [get_name $port]] getNet]
      if {$net eq "NULL"} { continue }
      foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[string match rebuffer* $name] && ![dict exists $refused $name]} {
          lappend names $name
        }
      }
    }
    set names [lsort -unique $names]
    if {[llength $names] == 0} {
      puts "ports: $removed placement buffers taken off the ports' nets, [dict size $refused] refused"
      return
    }
    remove_buffers {*}$names
    foreach name $names {
      if {[[block] findInst $name] ne "NULL"} {
        dict set refused $name 1
      } else {
        incr removed
      }
    }
  }
  error "placement buffers still on the ports' nets after 40 rounds"
}

proc lift_case_analysis {} {
  global design lifted_cases
  if {[info exists lifted_cases($design)]} {
    foreach port $lifted_cases($design) {
      unset_case_analysis [get_ports $port]
    }
  }
}

proc limits_met {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  return [expr {[string trim $text] eq ""}]
}

proc timing_met {{setup_margin 0}} {
  global session_corners
  foreach corner $session_corners {
    if {[worst_slack -max -corner $corner] < $setup_margin || [worst_slack -min -corner $corner] < 0} {
      return 0
    }
  }
  return 1
}

# Count of the router checker's violations, listed in the report.
proc route_violations {report} {
  detailed_route -check_only -output_drc $report
  set count [regexp -all -line {^violation type:} [file_text $report]]
  puts "route: $count violations, see $report"
  return $count
}

proc set_layer_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

# ---------------------------------------------------------------------------
# Queries
# ---------------------------------------------------------------------------
proc block {} {
  return [ord::get_db_block]
}

proc dbu {} {
  return [[ord::get_db_tech] getDbUnitsPerMicron]
}

proc um {value} {
  return [expr {double($value) / [dbu]}]
}

proc macro_insts {master} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc std_cell_area {} {
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  return $area
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Index that follows a generate or instance name in a path (g_lane in
# g_lane[2].u_rx), with or without the escape of the bracket.
proc path_index {name word} {
  if {[regexp [string cat $word {[\\\[]*([0-9]+)}] $name -> index]} {
    return $index
  }
  return -1
}

# Origin and pitch (um) of a layer's vertical tracks.
proc track_pattern {layer_name} {
  set grid [[block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  lassign [$grid getGridPatternX 0] origin count step
  return [list [um $origin] [um $step]]
}

# Snaps down, up or to the nearest multiple of step, counted from origin.
proc snap {value step {origin 0.0} {direction down}} {
  set count [expr {($value - $origin) / $step}]
  if {$direction eq "up"} {
    set count [expr {ceil($count - 1e-6)}]
  } elseif {$direction eq "nearest"} {
    set count [expr {round($count)}]
  } else {
    set count [expr {floor($count + 1e-6)}]
  }
  return [expr {$origin + $count * $step}]
}

# ---------------------------------------------------------------------------
# Macro keep-outs
# ---------------------------------------------------------------------------
# The kit's SRAMs have every pin on one edge (west when upright, east when
# mirrored) and need about five hold buffers an input at the fast corner. A
# soft blockage keeps the placer out of a strip on the pin side, beyond the
# rows' halo, that holds them; legalization may use it.
proc reserve_hold_room {inst row_halo_x} {
  set master [$inst getMaster]
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set box [$inst getBBox]
  set height [um [expr {[$box yMax] - [$box yMin]}]]
  set area [expr {5 * $inputs * [master_area $buffer]}]
  set width [snap [expr {$area / $height}] 0.054 0 up]
  if {[$inst getOrient] in {R0 MX}} {
    set x_high [expr {[um [$box xMin]] - $row_halo_x}]
    set x_low [expr {$x_high - $width}]
  } else {
    set x_low [expr {[um [$box xMax]] + $row_halo_x}]
    set x_high [expr {$x_low + $width}]
  }
  create_blockage -region [list $x_low [um [$box yMin]] $x_high [um [$box yMax]]] -soft
  puts [format "keep-out: %s, %d inputs, hold room %.1f um2, strip %.3f um" \
    [$inst getName] $inputs $area $width]
}

# The kit's SRAMs close M1 to M3 under their pin edge, so a pin (M4, 0.024
# um wide) is reached on M4 from outside or by a via from M5. With a track
# just beside the pins the router put vias whose M4 overhung the macro's
# own M4 rails, which start 0.048 um inside its edge. The macro's x is
# therefore set so that the pins' centre lies on an M3 track and no M5
# track passes over a pin or within 9 nm of one. Starting from x, it moves
# west by M3 tracks until that holds.
proc pin_clear_x {master orient x} {
  set width   [um [$master getWidth]]
  set pin_box [[lindex [pin_edge_mterms $master] 0] getBBox]
  set low     [um [$pin_box xMin]]
  set high    [um [$pin_box xMax]]
  if {$orient in {MY R180}} {
    lassign [list [expr {$width - $high}] [expr {$width - $low}]] low high
  }
  set centre [expr {($low + $high) / 2}]
  lassign [track_pattern M3] m3_origin m3_step
  lassign [track_pattern M5] m5_origin m5_step
  set clearance 0.009
  set x [snap $x $m3_step [expr {$m3_origin - $centre}]]
  for {set tries 0} {$tries < 4} {incr tries} {
    set west_track [snap [expr {$x + $low - $clearance}] $m5_step $m5_origin down]
    set east_track [snap [expr {$x + $high + $clearance}] $m5_step $m5_origin up]
    if {$west_track + $m5_step > $east_track - 1e-6} {
      return $x
    }
    set x [expr {$x - $m3_step}]
  }
  error "[$master getName]: no place near $x with its pins clear of the M5 tracks"
}

# Signal pins of a macro, all of which lie on one edge.
proc pin_edge_mterms {master} {
  set found {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      lappend found $mterm
    }
  }
  return $found
}

# M5 is closed over the first 0.06 um of the macro on its pin side, which
# holds the first M5 track inside the edge. A via there overhung the
# macro's M4 rails; the pins are then reached on M4 from outside, or from
# the M5 track just beyond the edge.
proc close_pin_edge {inst} {
  set layer [[ord::get_db_tech] findLayer M5]
  set edge_width [expr {round(0.06 * [dbu])}]
  set box [$inst getBBox]
  if {[$inst getOrient] in {MY R180}} {
    odb::dbObstruction_create [block] $layer [expr {[$box xMax] - $edge_width}] [$box yMin] \
      [$box xMax] [$box yMax]
  } else {
    odb::dbObstruction_create [block] $layer [$box xMin] [$box yMin] \
      [expr {[$box xMin] + $edge_width}] [$box yMax]
  }
}

# ---------------------------------------------------------------------------
# Column regions
# ---------------------------------------------------------------------------
# The core split into count columns, west to east, as placement regions.
# The placer closes a region to cells of no group, so every movable cell
# must join one.
proc create_column_regions {count} {
  set core [[block] getCoreArea]
  set step [expr {([$core xMax] - [$core xMin]) / $count}]
  set groups {}
  for {set index 0} {$index < $count} {incr index} {
    set region [odb::dbRegion_create [block] column$index]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {[$core xMin] + $index * $step}] [$core yMin] \
      [expr {[$core xMin] + ($index + 1) * $step}] [$core yMax]
    lappend groups [odb::dbGroup_create $region column$index]
  }
  return $groups
}

proc column_of {inst count} {
  set core [[block] getCoreArea]
  set width [expr {[$core xMax] - [$core xMin]}]
  set x [expr {[lindex [inst_centre $inst] 0] * [dbu] - [$core xMin]}]
  set index [expr {int(floor($x * $count / $width))}]
  return [expr {max(0, min($count - 1, $index))}]
}

proc remove_regions {} {
  foreach group [[block] getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  foreach region [[block] getRegions] {
    odb::dbRegion_destroy $region
  }
}

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------
# Joins the supply pins of every cell, new ones too, to VDD and VSS. The
# grid's reach is checked only where every cell stands on a row.
proc connect_supplies {{legal 1}} {
  if {[llength [[block] getGlobalConnects]] == 0} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  }
  global_connect
  check_supplies $legal
}

# Stops the flow on any cell supply pin left off its net, or a grid that
# does not reach every pin.
proc check_supplies {legal} {
  set open 0
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are not connected"
  }
  if {$legal} {
    foreach net {VDD VSS} {
      check_power_grid -net $net
    }
  }
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# Spreads ports evenly over a span of one edge, in the order given, on the
# tracks of the pin layer: south and north edges on M5, west and east on M4.
proc place_pin_span {ports edge low high} {
  set count [llength $ports]
  if {$count == 0} { return }
  set die [[block] getDieArea]
  set length 0.192
  set pitch 0.048
  set offset 0.012
  set step [expr {($high - $low) / $count}]
  if {$step < 2 * $pitch} {
    error "$count pins do not fit between $low and $high"
  }
  switch $edge {
    south { set layer M5; set fixed [expr {[um [$die yMin]] + $length / 2}] }
    north { set layer M5; set fixed [expr {[um [$die yMax]] - $length / 2}] }
    west  { set layer M4; set fixed [expr {[um [$die xMin]] + $length / 2}] }
    east  { set layer M4; set fixed [expr {[um [$die xMax]] - $length / 2}] }
  }
  set index 0
  foreach port $ports {
    set along [snap [expr {$low + ($index + 0.5) * $step}] $pitch $offset]
    if {$edge in {south north}} {
      place_pin -pin_name $port -layer $layer -location [list $along $fixed] -pin_size [list 0.024 $length]
    } else {
      place_pin -pin_name $port -layer $layer -location [list $fixed $along] -pin_size [list $length 0.024]
    }
    incr index
  }
}

# Port names grouped by bus, each bus low bit first.
proc port_buses {} {
  set buses {}
  foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
      dict lappend buses $base [list $bit $name]
    } else {
      dict lappend buses $name [list 0 $name]
    }
  }
  set sorted {}
  foreach base [dict keys $buses] {
    dict set sorted $base [lmap item [lsort -integer -index 0 [dict get $buses $base]] {lindex $item 1}]
  }
  return $sorted
}

# The bits of a bus that belong to lane j of count lanes.
proc lane_slice {bits lane count} {
  set width [expr {[llength $bits] / $count}]
  if {$width * $count != [llength $bits]} {
    error "a bus of [llength $bits] bits does not split into $count lanes"
  }
  return [lrange $bits [expr {$lane * $width}] [expr {($lane + 1) * $width - 1}]]
}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# Plain flop master prefix, scan master prefix, output pin of the plain flop.
set scan_map {
  DFFHQN SDFH QN
  DFFLQN SDFL QN
  DFFHQ  SDFH Q
  DFFLQ  SDFL Q
}

proc scan_master_for {master_name} {
  global scan_map
  foreach {plain scan output} $scan_map {
    if {[regexp "^${plain}x(\[0-9\]+)_ASAP7_75t_(\[A-Z\]+)$" $master_name -> drive vt]} {
      return [list ${scan}x${drive}_ASAP7_75t_$vt $output]
    }
  }
  return {}
}

# Swaps every plain flop outside the excluded patterns for its scan twin,
# with its scan enable on the enable port. The ASAP7 scan flops have QN
# only, so a flop with Q gets an inverter on D.
proc swap_scan_flops {exclude enable_port} {
  set db [ord::get_db]
  set block [block]
  set enable [port_net $enable_port]
  set swapped 0
  set inverted 0
  set kept {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF|DHL|DLL|SDF)} $master_name]} { continue }
    set name [$inst getName]
    set skip 0
    foreach pattern $exclude {
      if {[string match $pattern $name]} { set skip 1 }
    }
    set target [scan_master_for $master_name]
    if {$skip || [llength $target] == 0} {
      if {![string match SDF* $master_name]} {
        lappend kept "$name $master_name"
      }
      continue
    }
    lassign $target scan_name output
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    set location [$inst getLocation]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $scan_name] $name]
    $scan_inst setLocation {*}$location
    if {$group ne "NULL"} {
      $group addInst $scan_inst
    }
    [$scan_inst findITerm CLK] connect [dict get $nets CLK]
    [$scan_inst findITerm SE] connect $enable
    [$scan_inst findITerm QN] connect [dict get $nets $output]
    if {$output eq "QN"} {
      [$scan_inst findITerm D] connect [dict get $nets D]
    } else {
      regexp {_ASAP7_75t_([A-Z]+)$} $master_name -> vt
      set d_net [odb::dbNet_create $block ${name}_d_inv]
      set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$vt] ${name}_d_inv]
      [$inverter findITerm A] connect [dict get $nets D]
      [$inverter findITerm Y] connect $d_net
      [$scan_inst findITerm D] connect $d_net
      incr inverted
    }
    incr swapped
  }
  puts "scan swap: $swapped flops to scan flops, $inverted with an inverter on D"
  foreach line $kept {
    puts "scan swap: kept $line"
  }
  return $kept
}

proc scan_flops {} {
  set flops {}
  foreach inst [[block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# Nets of the built tree that reach back to the clock port through buffers
# alone, so no clock gate stands between.
proc clock_tree_nets {} {
  set found {}
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} { continue }
    if {[ungated_clock $net]} {
      lappend found $net
    }
  }
  if {[llength $found] == 0} {
    error "the clock tree has no net without a gate"
  }
  return $found
}

proc ungated_clock {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

# The clock arrival at a pin, midway between early and late, at a corner.
proc clock_pin_arrival {iterm corner} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# Of the tree nets whose driver lies within reach of a point, the one whose
# arrival is nearest the target.
proc clock_net_near {nets x y reach target corner} {
  set best ""
  set best_gap 1e30
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      lassign [inst_centre [$iterm getInst]] driver_x driver_y
      if {abs($driver_x - $x) + abs($driver_y - $y) > $reach} { continue }
      set gap [expr {abs([clock_pin_arrival $iterm $corner] - $target)}]
      if {$gap < $best_gap} {
        set best $net
        set best_gap $gap
      }
    }
  }
  if {$best eq ""} {
    error "no clock tree net within $reach um of ($x, $y)"
  }
  return $best
}

# Takes the named clock pins of the instances off their nets before the
# tree is built, since the builder would give macros a tree of their own.
# Returns {instance pins} for each instance.
proc detach_clock_pins {insts pin_names} {
  set detached {}
  foreach inst $insts {
    set pins {}
    foreach name $pin_names {
      set iterm [$inst findITerm $name]
      lappend pins $iterm
      $iterm disconnect
    }
    lappend detached [list $inst $pins]
  }
  return $detached
}

# Hangs each instance's detached clock pins on the register tree behind a
# buffer of their own, since their load would slow a leaf's flops. The tree
# net is the one near the pins whose arrival puts the pins lead ps ahead of
# the registers' mean at the corner. The buffer stands just outside the
# macro's pin edge.
proc hang_clock_pins {detached tree_nets register_mean lead corner} {
  global sram_clock_buffer sram_clock_buffer_delay sram_clock_reach design
  foreach entry $detached {
    lassign $entry inst pins
    lassign [iterm_centre [lindex $pins 0]] x y
    set target [expr {$register_mean - $lead - $sram_clock_buffer_delay}]
    set tap [clock_net_near $tree_nets $x $y $sram_clock_reach($design) $target $corner]
    foreach iterm $pins {
      $iterm connect $tap
    }
    set box [$inst getBBox]
    set outside [expr {abs($x - [um [$box xMin]]) < abs($x - [um [$box xMax]]) ? -2.0 : 2.0}]
    set name [string map {. _ [ _ ] _ \\ {}} [$inst getName]]
    insert_buffer -buffer_cell $sram_clock_buffer \
      -load_pins [lmap iterm $pins {string cat [$inst getName] / [[$iterm getMTerm] getName]}] \
      -location [list [expr {$x + $outside}] $y] -buffer_name ${name}_clk_buf -net_name ${name}_clk
  }
}

# Builds the clock trees from the clocks' sources. Clock wires are priced
# as M5, where the tree is routed, rather than the platform's mean clock
# layer (51 ohm/um against 19).
proc build_clock_trees {} {
  global clock_buffers clock_root_buffer clock_max_skew clock_max_slew clock_cluster_size
  set_wire_rc -clock -layer M5
  clock_tree_synthesis \
    -buf_list  $clock_buffers \
    -root_buf  $clock_root_buffer \
    -max_skew  $clock_max_skew \
    -max_slew  $clock_max_slew \
    -sink_clustering_size $clock_cluster_size
  set ::clock_tree_built 1
  estimate_parasitics -placement
}

# Builds the register tree with the SRAMs' clock pins detached, then hangs
# those pins back on it a lead ahead of the registers' mean arrival at SS,
# which it returns.
proc build_register_tree {srams sram_clock_pins report_pin} {
  global sram_clock_lead
  build_clock_trees
  set register_mean [mean_clock_arrival clk ss]
  hang_clock_pins $sram_clock_pins [clock_tree_nets] $register_mean $sram_clock_lead ss
  detailed_placement
  estimate_parasitics -placement
  foreach sram $srams {
    puts [format "sram clock: %s at %.1f ps, registers' mean %.1f ps" [$sram getName] \
      [clock_pin_arrival [$sram findITerm $report_pin] ss] $register_mean]
  }
  return $register_mean
}

# Clock insertion delay inside a hardened partition at a corner, from the
# max_clock_tree_path arc of its timing view, interpolated at the slew (ps)
# of its clock pin.
proc view_insertion_delay {corner slew} {
  global corners
  set text [file_text [lindex [extra_liberty_files [dict get $corners $corner]] 0]]
  if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} \
      $text -> template values]} {
    error "the $corner timing view has no max_clock_tree_path"
  }
  set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"\)} $template]
  regexp $pattern $text -> slews
  set slews [split $slews ,]
  set values [split $values ,]
  for {set index 1} {$index < [llength $slews] - 1} {incr index} {
    if {$slew < [lindex $slews $index]} { break }
  }
  set low [lindex $slews [expr {$index - 1}]]
  set high [lindex $slews $index]
  set share [expr {($slew - $low) / ($high - $low)}]
  return [expr {[lindex $values [expr {$index - 1}]] + $share * ([lindex $values $index] - [lindex $values [expr {$index - 1}]])}]
}

# Registers of a clock that exchange data with the given registers of
# another clock, found through the logic between them: forward from their
# outputs and backward from their data and scan inputs, to the next
# register's such pins. Macros and clock gates end a search.
proc bridge_registers {registers clock} {
  set insts [lmap inst $registers {[block] findInst [get_full_name $inst]}]
  set reached [dict merge [logic_reach $insts forward] [logic_reach $insts backward]]
  set found {}
  foreach inst [all_registers -clock $clock -edge_triggered -cells] {
    set db_inst [[block] findInst [get_full_name $inst]]
    if {$db_inst ne "NULL" && [dict exists $reached [$db_inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc logic_reach {insts direction} {
  set data_pins {D SI}
  set queue {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {$direction eq "forward" ? [$iterm isOutputSignal] : $name in $data_pins} {
        lappend queue [$iterm getNet]
      }
    }
  }
  set seen [dict create]
  set found [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} { continue }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [[$iterm getMTerm] getName]
      if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} { continue }
      if {[regexp {^(SDF|DFF)} [$master getName]]} {
        if {$direction eq "backward" || $name in $data_pins} {
          dict set found [$inst getName] 1
        }
        continue
      }
      if {[$master isBlock] || [string match ICG* [$master getName]]} { continue }
      foreach other [$inst getITerms] {
        if {[[$other getMTerm] getSigType] ne "SIGNAL"} { continue }
        if {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend queue [$other getNet]
        }
      }
    }
  }
  return $found
}

# Levels a clock's tree with reference registers of another clock: its
# tree gets a chain of buffers at its port, lengthened at the port end
# while its registers' mean arrival at the corner is more than half a
# buffer ahead of the reference registers' mean, and shortened from that
# end while it is more than half a buffer behind. The parasitics are
# estimated again by the command given after each change.
proc level_clock_root {port registers reference corner master step estimate} {
  set gap [expr {[mean_pin_arrival $reference $corner] - [mean_pin_arrival $registers $corner]}]
  puts [format "clock leveling: %s %.1f ps ahead at %s, chain of %d" $port $gap $corner [llength [port_chain $port]]]
  while {abs($gap) > $step / 2} {
    set chain [port_chain $port]
    if {$gap > 0} {
      set pin_box [[[block] findBTerm $port] getBBox]
      set x [expr {[um [$pin_box xMax]] + 2.0 + 0.5 * [llength $chain]}]
      set y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
      set name ${port}_delay
      insert_buffer -net [[[[block] findBTerm $port] getNet] getName] -buffer_cell $master \
        -location [list $x $y] -buffer_name $name -net_name $name
      set_dont_touch [[lindex [port_chain $port] 0] getName]
    } elseif {[llength $chain] > 0} {
      remove_chain_head $port
    } else {
      break
    }
    eval $estimate
    set last $gap
    set gap [expr {[mean_pin_arrival $reference $corner] - [mean_pin_arrival $registers $corner]}]
    set step [expr {max(abs($last - $gap), 1.0)}]
    if {[llength [port_chain $port]] > 40} {
      error "$port still [format %.1f $gap] ps ahead with 40 delay buffers"
    }
  }
  puts [format "clock leveling: %s %.1f ps ahead at %s, chain of %d" $port $gap $corner [llength [port_chain $port]]]
}

# Levels a hardened block's registers with the design's own: the block's
# clock pin gets a chain of buffers in front of it, lengthened while the
# pin's arrival plus the block's insertion delay (from its timing view) is
# more than half a buffer ahead of the registers' mean at the corner, and
# shortened while it is more than half a buffer behind.
proc level_block_clock {inst pin_name clock corner master step estimate} {
  set name [$inst getName]
  set buffer_name [string map {. _ [ _ ] _ \\ {}} $name]_clk_delay
  set gap [block_clock_gap $inst $pin_name $clock $corner]
  set start $gap
  while {abs($gap) > $step / 2} {
    set iterm [$inst findITerm $pin_name]
    set driver [net_driver [$iterm getNet]]
    if {$gap > 0} {
      lassign [iterm_centre $iterm] x y
      insert_buffer -buffer_cell $master -load_pins [list $name/$pin_name] \
        -location [list $x [expr {$y + 1.0}]] -buffer_name $buffer_name -net_name $buffer_name
      set_dont_touch [[net_driver [[$inst findITerm $pin_name] getNet]] getName]
    } elseif {$driver ne "" && [string match *_clk_delay* [$driver getName]]} {
      set upstream [[$driver findITerm A] getNet]
      set out_net [[$driver findITerm Y] getNet]
      $driver setDoNotTouch 0
      $iterm disconnect
      $iterm connect $upstream
      [$driver findITerm A] disconnect
      [$driver findITerm Y] disconnect
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $out_net
    } else {
      break
    }
    eval $estimate
    set last $gap
    set gap [block_clock_gap $inst $pin_name $clock $corner]
    set step [expr {max(abs($last - $gap), 1.0)}]
  }
  puts [format "clock leveling: %s from %.1f to %.1f ps ahead of the registers' mean at %s" \
    $name $start $gap $corner]
}

proc block_clock_gap {inst pin_name clock corner} {
  set pin [clock_pin_arrival [$inst findITerm $pin_name] $corner]
  set slew [get_property [get_pins [$inst getName]/$pin_name] slew_max_rise]
  return [expr {[mean_clock_arrival $clock $corner] - $pin - [view_insertion_delay $corner $slew]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The delay buffers behind a port, from the port on.
proc port_chain {port} {
  set chain {}
  set net [[[block] findBTerm $port] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} { break }
    set inst [[lindex $loads 0] getInst]
    if {![string match ${port}_delay* [$inst getName]]} { break }
    lappend chain $inst
    set net [[$inst findITerm Y] getNet]
  }
  return $chain
}

# Takes out the chain's buffer next to the port; the port's net then drives
# the next one.
proc remove_chain_head {port} {
  set head [lindex [port_chain $port] 0]
  set port_net [[[block] findBTerm $port] getNet]
  set out_net [[$head findITerm Y] getNet]
  $head setDoNotTouch 0
  [$head findITerm A] disconnect
  [$head findITerm Y] disconnect
  foreach iterm [$out_net getITerms] {
    $iterm disconnect
    $iterm connect $port_net
  }
  odb::dbInst_destroy $head
  odb::dbNet_destroy $out_net
}

# Mean rising clock arrival at the registers' clock pins at a corner.
proc mean_pin_arrival {registers corner} {
  set sum 0.0
  foreach inst $registers {
    set iterm [[[block] findInst [get_full_name $inst]] findITerm CLK]
    set sum [expr {$sum + [clock_pin_arrival $iterm $corner]}]
  }
  return [expr {$sum / [llength $registers]}]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc flop_clock {inst} {
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    error "[$inst getName]: clocked by [llength $clocks] clocks"
  }
  return [get_name [lindex $clocks 0]]
}

# Orders flops along a U: down the west half in serpentine strips, then up
# the east half, so that both ends of the chain lie at the north edge.
proc order_chain {flops strip} {
  set items {}
  set x_sum 0.0
  foreach inst $flops {
    lassign [inst_centre $inst] x y
    lappend items [list $inst $x $y]
    set x_sum [expr {$x_sum + $x}]
  }
  set sorted [lsort -real -index 1 $items]
  set half [expr {[llength $sorted] / 2}]
  set west [lrange $sorted 0 [expr {$half - 1}]]
  set east [lrange $sorted $half end]
  return [concat [serpentine $west $strip down] [serpentine $east $strip up]]
}

# Gathers the flops behind each clock gate into one run of the chain, at
# the mean place of its members, and leaves the other flops in the order
# given. A scan link between flops on different branches of the tree sees
# the 5% derates on their separate clock paths, which at FF ate the flop's
# whole clock-to-output time.
proc gather_by_clock_gate {ordered} {
  return [gather_runs $ordered [lmap inst $ordered {clock_gate_of $inst}]]
}

# Gathers the items of each key into one run at the mean rank of its
# members, and leaves items without a key in the order given.
proc gather_runs {ordered keys} {
  set sums [dict create]
  set index 0
  foreach key $keys {
    if {$key ne ""} {
      dict lappend sums $key $index
    }
    incr index
  }
  set placed {}
  set index 0
  foreach inst $ordered key $keys {
    if {$key eq ""} {
      set rank $index
    } else {
      set members [dict get $sums $key]
      set rank [expr {double([tcl::mathop::+ {*}$members]) / [llength $members]}]
    }
    lappend placed [list $inst $rank $index]
    incr index
  }
  return [lmap item [lsort -real -index 1 [lsort -integer -index 2 $placed]] {lindex $item 0}]
}

# The clock gate that drives a flop's clock pin, or nothing.
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

proc serpentine {items strip direction} {
  set strips {}
  foreach item $items {
    set key [expr {int(floor([lindex $item 2] / $strip))}]
    dict lappend strips $key $item
  }
  set keys [lsort -integer [dict keys $strips]]
  if {$direction eq "down"} {
    set keys [lreverse $keys]
  }
  set ordered {}
  set east_first 0
  foreach key $keys {
    set row [lsort -real -index 1 [dict get $strips $key]]
    if {$east_first} {
      set row [lreverse $row]
    }
    foreach item $row {
      lappend ordered [lindex $item 0]
    }
    set east_first [expr {!$east_first}]
  }
  return $ordered
}

# Splits flops into count groups of equal size by x, west to east.
proc split_by_x {flops count} {
  set items {}
  foreach inst $flops {
    lappend items [list $inst [lindex [inst_centre $inst] 0]]
  }
  set sorted [lsort -real -index 1 $items]
  set total [llength $sorted]
  set groups {}
  for {set group 0} {$group < $count} {incr group} {
    set first [expr {($group * $total) / $count}]
    set last [expr {(($group + 1) * $total) / $count - 1}]
    set members {}
    foreach item [lrange $sorted $first $last] {
      lappend members [lindex $item 0]
    }
    lappend groups $members
  }
  return $groups
}

# Joins a port's net to an instance pin. The port's old net keeps its other
# pins, which for an unused scan output is only a tie cell.
proc port_net {port_name} {
  set block [block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "no port $port_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

# Frees an output port that the RTL ties low, through its port buffer, for
# a chain's end. Cells left driving nothing are removed.
proc free_output_port {port_name} {
  set block [block]
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
    return $net
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {![$iterm isOutputSignal] || ![constant_driver $driver]} {
      error "$port_name has [$driver getName] on its net, not only a constant"
    }
    $iterm disconnect
    remove_unloaded $driver
  }
  return $net
}

proc constant_driver {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^TIE(HI|LO)} $master]} {
    return 1
  }
  if {[regexp {^BUF} $master]} {
    set input [[$inst findITerm A] getNet]
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        return [constant_driver [$iterm getInst]]
      }
    }
  }
  return 0
}

proc remove_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      foreach iterm $drivers {
        $iterm disconnect
        remove_unloaded [$iterm getInst]
      }
      odb::dbNet_destroy $net
    }
  }
}

# Stitches one chain: scan_in port, each flop's SI from the QN before it,
# the last QN to the scan_out port.
proc stitch_chain {flops scan_in scan_out} {
  set previous [port_net $scan_in]
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create [block] [$inst getName]_qn]
      [$inst findITerm QN] connect $previous
    }
  }
  set out_net [free_output_port $scan_out]
  # The scan output is driven by the last flop through a buffer, so the
  # port does not load the flop's functional net.
  set last [lindex $flops end]
  regexp {_ASAP7_75t_([A-Z]+)$} [[$last getMaster] getName] -> vt
  set buffer_name [string map {[ _ ] {}} $scan_out]_buf
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_$vt] $buffer_name]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set box [$last getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Buffers a high-fanout net as a tree by recursive division of its loads,
# up to one root buffer at the driver. Every group is filled to the fanout
# but one, so the tree has as few leaves as the fanout allows. Levels above
# the leaves may take a lower fanout, for the longer spans they drive.
proc build_buffer_tree {net_name master fanout prefix {upper_fanout 0}} {
  set block [block]
  set net [$block findNet $net_name]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [inst_centre [$iterm getInst]] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set level 0
  set buffers {}
  while {[llength $sinks] > 1} {
    set next {}
    set index 0
    set level_fanout [expr {$level > 0 && $upper_fanout > 0 ? $upper_fanout : $fanout}]
    foreach group [bisect $sinks $level_fanout] {
      set name ${prefix}_${level}_$index
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      set out [odb::dbNet_create $block ${name}_out]
      [$buffer findITerm Y] connect $out
      set x_sum 0.0
      set y_sum 0.0
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $out
        set x_sum [expr {$x_sum + [lindex $sink 1]}]
        set y_sum [expr {$y_sum + [lindex $sink 2]}]
      }
      set x [expr {$x_sum / [llength $group]}]
      set y [expr {$y_sum / [llength $group]}]
      $buffer setLocation [expr {round($x * [dbu])}] [expr {round($y * [dbu])}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      lappend next [list [$buffer findITerm A] $x $y]
      lappend buffers $buffer
      incr index
    }
    set sinks $next
    incr level
  }
  puts "tree on $net_name: [llength $buffers] buffers in $level levels"
  return $buffers
}

# Divides the loads along the longer side of their box into groups of
# fanout loads each, but for one group that takes the rest: each cut falls
# at the multiple of the fanout nearest the middle.
proc bisect {sinks fanout} {
  set count [llength $sinks]
  if {$count <= $fanout} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set groups [expr {($count + $fanout - 1) / $fanout}]
  set cut [expr {($groups / 2) * $fanout}]
  return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $fanout] \
                 [bisect [lrange $sorted $cut end] $fanout]]
}

# The clock tree leaf of a flop: the net that its clock pin hangs on, or
# for a flop behind a clock gate, the net of the gate's clock input.
proc clock_leaf_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  set gate [clock_gate_of $inst]
  if {$gate ne ""} {
    set net [[[block] findInst $gate] findITerm CLK] getNet]
  }
  return [$net getName]
}

# Chains of a record: {name scan_in scan_out clock flops} each, in the
# record's order.
proc read_chain_record {file} {
  set input [open $file]
  set chains {}
  set current ""
  while {[gets $input line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} { continue }
    lassign [split $line " "] name scan_in scan_out clock position inst_name
    set inst [[block] findInst $inst_name]
    if {$inst eq "NULL"} {
      error "$file names $inst_name, which the layout lacks"
    }
    if {$name ne $current} {
      lappend chains [list $name $scan_in $scan_out $clock {}]
      set current $name
    }
    set chain [lindex $chains end]
    lset chain 4 [concat [lindex $chain 4] [list $inst]]
    lset chains end $chain
  }
  close $input
  return $chains
}

# Stitches a chain again in a new order of the same flops, once its first
# stitch has been placed and repaired: the new first flop takes the net
# that fed the old first one (behind the scan_in port's buffer), each other
# SI leaves its net for the QN net of the flop before it, and the chain's
# end buffer takes the new last flop's QN. Buffers left driving nothing are
# taken out.
proc restitch_chain {old_flops flops scan_out} {
  set buffer [[block] findInst [string map {[ _ ] {}} $scan_out]_buf]
  if {$buffer eq "NULL"} {
    error "no end buffer on $scan_out"
  }
  if {[lsort $old_flops] ne [lsort $flops]} {
    error "the new order of the chain on $scan_out holds other flops"
  }
  set pins [concat [lmap inst $flops {$inst findITerm SI}] [list [$buffer findITerm A]]]
  set old_nets [lmap iterm $pins {$iterm getNet}]
  set previous [[[lindex $old_flops 0] findITerm SI] getNet]
  set kept [$buffer isDoNotTouch]
  $buffer setDoNotTouch 0
  foreach iterm $pins inst [concat $flops [list ""]] {
    $iterm disconnect
    $iterm connect $previous
    if {$inst ne ""} {
      set previous [[$inst findITerm QN] getNet]
    }
  }
  $buffer setDoNotTouch $kept
  foreach net [lsort -unique $old_nets] {
    drop_dead_net $net
  }
}

# Takes out a net that drives no load and no port, with the buffers and
# inverters that drove only it, back to a net that still has loads.
proc drop_dead_net {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { return }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return }
  }
  set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { continue }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    drop_dead_net $input
  }
}

# Stitches every chain of the placement stage's record again in runs of
# one clock tree leaf each (the leaf of a gated flop is its clock gate's),
# at the mean place of the leaf's flops in the order by place, and writes
# the new record. A scan link between flops on different leaves sees the
# 5% derates on their separate clock paths, which at FF can take the whole
# clock-to-output time.
proc restitch_by_clock_leaf {record_in record_out} {
  set chains {}
  foreach chain [read_chain_record $record_in] {
    lassign $chain name scan_in scan_out clock flops
    set leaves [lmap inst $flops {clock_leaf_of $inst}]
    set ordered [gather_runs $flops $leaves]
    restitch_chain $flops $ordered $scan_out
    lappend chains [list $name $scan_in $scan_out $clock $ordered]
    puts "scan: $name on $clock, [llength $ordered] flops on [llength [lsort -unique $leaves]] leaves"
  }
  write_chain_record $record_out $chains
}

# Chain record for the scan shift simulation: one line a flop, in shift
# order from scan_in. Every ASAP7 scan flop inverts from SI to QN.
proc write_chain_record {file chains} {
  set out [open $file w]
  puts $out "# chain scan_in scan_out clock position instance"
  foreach chain $chains {
    lassign $chain name scan_in scan_out clock flops
    set position 0
    foreach inst $flops {
      puts $out "$name $scan_in $scan_out $clock $position [$inst getName]"
      incr position
    }
  }
  close $out
}
