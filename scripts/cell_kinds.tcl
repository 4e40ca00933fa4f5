# ===========================================================================
# cell_kinds.tcl : placed cells of a level counted by kind
# ===========================================================================

set design   $::env(DESIGN)
set run_dir  $::env(RUN_DIR)
set netlist  $::env(NETLIST)
set stages   {4_scan 5_place 6_cts 7_groute 8_droute 9_finish}
set def_file $run_dir/final.def

foreach file [concat [list $def_file $netlist] [lmap stage $stages {string cat $run_dir/$stage.def}]] {
  if {![file exists $file]} {
    error "missing $file"
  }
}

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeregfile_128x64 fakeram_256x128 fakeram_256x64} {
  read_lef $lef_dir/$master.lef
}
if {[info exists ::env(BLOCK_LEF)] && $::env(BLOCK_LEF) ne ""} {
  read_lef $::env(BLOCK_LEF)
}
read_def $def_file
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  error "$def_file holds [$block getName], not $design"
}

# DEF escapes brackets in names, the netlist does not.
proc plain {name} {
  return [string map {\\ {}} $name]
}

# ---------------------------------------------------------------------------
# Synthesized instances
# ---------------------------------------------------------------------------
set synthesized [dict create]
set input [open $netlist]
while {[gets $input line] >= 0} {
  if {[regexp {^\s+([A-Za-z_][A-Za-z0-9_]*)\s+\\?(\S+)\s*\($} $line -> master name]} {
    if {[[ord::get_db] findMaster $master] ne "NULL"} {
      dict set synthesized $name $master
    }
  }
}
close $input
if {[dict size $synthesized] == 0} {
  error "no kit cell or macro instance in $netlist"
}

# ---------------------------------------------------------------------------
# Stage of first appearance
# ---------------------------------------------------------------------------
# Names only, read from each stage's COMPONENTS; fill and taps are skipped.
set first_stage [dict create]
foreach stage $stages {
  set input [open $run_dir/$stage.def]
  set inside 0
  while {[gets $input line] >= 0} {
    if {!$inside} {
      set inside [regexp {^COMPONENTS\s} $line]
      continue
    }
    if {[string match "END COMPONENTS*" $line]} { break }
    if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]
        && ![regexp {^(FILLER|TAPCELL)} $master]} {
      set name [plain $name]
      if {![dict exists $first_stage $name]} {
        dict set first_stage $name $stage
      }
    }
  }
  close $input
}

# ---------------------------------------------------------------------------
# Kinds
# ---------------------------------------------------------------------------
# A cell that the netlist names is synthesized, whatever size it now has.
# Every other cell takes its kind from the name that the command which
# added it gives, and from the stage at which it first appears.
set kind_titles {
  port_buffer       "port buffers"
  placer_buffer     "buffers of the timing-driven placement"
  placed_repair     "electrical repair at placement"
  clock_tree        "clock tree buffers"
  clock_leveling    "clock leveling, SRAM clock buffers"
  setup_repair      "setup repair buffers"
  rebuilt_logic     "gates of logic rebuilt by setup repair"
  hold              "hold cells"
  routed_repair     "electrical repair on routed wires"
  scan_enable       "scan enable tree"
  scan_chain        "scan chain end buffers, scan swap inverters"
  tie               "tie cells"
  unclassified      "unclassified"
}

proc cell_kind {name master stage} {
  if {[regexp {^TIE(HI|LO)} $master]} { return tie }
  if {[regexp {^(input|output)[0-9]+$} $name]} { return port_buffer }
  if {[regexp {^clk(buf|load)_} $name]} { return clock_tree }
  if {[regexp {^aclk_delay[0-9]*$|_clk_delay[0-9]*$|_clk_buf[0-9]*$} $name]} { return clock_leveling }
  if {[regexp {^hold[0-9]+$} $name]} { return hold }
  if {[regexp {^scan_en_tree_} $name]} { return scan_enable }
  if {[regexp {^scan_out_[0-9]+_buf|_d_inv$} $name]} { return scan_chain }
  if {[regexp {^remap[0-9]+$} $name]} { return rebuilt_logic }
  if {[regexp {^(rebuffer|max_length|load_slew)[0-9]+$} $name]} {
    switch -- $stage {
      5_place  { return [expr {[string match rebuffer* $name] ? "placer_buffer" : "placed_repair"}] }
      9_finish { return routed_repair }
      default  { return setup_repair }
    }
  }
  return unclassified
}

set counts      [dict create]
set by_stage    [dict create]
set kind_of     [dict create]
set kept        0
set resized     0
set taps        0
set fillers     0
set macros      [dict create]
set unclassified {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [plain [$inst getName]]
  if {[string match TAPCELL* $master]} { incr taps; continue }
  if {[string match FILLER* $master]} { incr fillers; continue }
  if {[[$inst getMaster] isBlock]} { dict incr macros $master; continue }
  if {[dict exists $synthesized $name]} {
    incr kept
    if {[dict get $synthesized $name] ne $master} { incr resized }
    continue
  }
  if {![dict exists $first_stage $name]} {
    error "$name is in no stage's DEF"
  }
  set stage [dict get $first_stage $name]
  set kind [cell_kind $name $master $stage]
  dict incr counts $kind
  dict incr by_stage "$kind $stage"
  dict set kind_of [$inst getName] $kind
  if {$kind eq "unclassified"} { lappend unclassified "$name $master" }
}
set synthesized_cells 0
dict for {name master} $synthesized {
  if {![[[ord::get_db] findMaster $master] isBlock]} { incr synthesized_cells }
}
set placed [expr {$kept + [tcl::mathop::+ 0 {*}[dict values $counts]]}]

# ---------------------------------------------------------------------------
# Net trees of added buffers
# ---------------------------------------------------------------------------
# Added buffers, inverters and delay cells are looked through, from the
# driver that is none of them to the loads that are none of them. Clock
# cells are not, since their nets are the trees themselves.
set clock_kinds {clock_tree clock_leveling}

proc looked_through {inst} {
  global kind_of clock_kinds
  set name [$inst getName]
  if {![dict exists $kind_of $name] || [dict get $kind_of $name] in $clock_kinds} { return 0 }
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

# Driver of a net as {port name}, {pin instance pin} or {none}.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    return [list port [$bterm getName]]
  }
  return none
}

proc tree_root {inst} {
  while {1} {
    set net [input_net $inst]
    if {$net eq "NULL"} { return [list NULL none] }
    set driver [net_driver $net]
    if {[lindex $driver 0] eq "pin" && [looked_through [lindex $driver 1]]} {
      set inst [lindex $driver 1]
      continue
    }
    return [list $net $driver]
  }
}

# Loads reached from a net, and the looked-through cells on the way.
proc tree_loads {net} {
  set loads {}
  set members {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[looked_through $inst]} {
        lappend members $inst
        set next [output_net $inst]
        if {$next ne "NULL"} { lappend queue $next }
      } else {
        lappend loads [list pin $inst [[$iterm getMTerm] getName]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend loads [list port [$bterm getName]] }
    }
  }
  return [list $loads $members]
}

proc end_x {end} {
  global block
  if {[lindex $end 0] eq "port"} {
    set box [[$block findBTerm [lindex $end 1]] getBBox]
  } else {
    set box [[[lindex $end 1] findITerm [lindex $end 2]] getBBox]
  }
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc end_master {end} {
  if {[lindex $end 0] ne "pin"} { return "" }
  return [[[lindex $end 1] getMaster] getName]
}

proc is_macro_end {end} {
  return [expr {[lindex $end 0] eq "pin" && [[[lindex $end 1] getMaster] isBlock]}]
}

proc is_partition_end {end} {
  return [expr {[is_macro_end $end] && ![string match fake* [end_master $end]]}]
}

proc is_scan_end {end} {
  if {[lindex $end 0] eq "port"} { return [string match scan_out* [lindex $end 1]] }
  set pin [lindex $end 2]
  return [expr {$pin eq "SI" || ([is_partition_end $end] && [string match scan_in* $pin])}]
}

proc is_register_end {end} {
  return [expr {[lindex $end 0] eq "pin" && [regexp {^(SDF|DFF|DHL|DLL)} [end_master $end]]}]
}

# Clock port behind a register's clock pin, through buffers, inverters
# and clock gates.
set clock_memo [dict create]
proc clock_of {inst} {
  global clock_memo
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
  set net [$iterm getNet]
  set visited {}
  while {1} {
    set key [$net getName]
    if {[dict exists $clock_memo $key]} { set clock [dict get $clock_memo $key]; break }
    lappend visited $key
    set driver [net_driver $net]
    if {[lindex $driver 0] eq "port"} { set clock [lindex $driver 1]; break }
    if {[lindex $driver 0] ne "pin"} { set clock ""; break }
    set source [lindex $driver 1]
    set next [$source findITerm CLK]
    if {$next eq "NULL"} { set next [$source findITerm A] }
    if {$next eq "NULL" || [$next getNet] eq "NULL"} { set clock ""; break }
    set net [$next getNet]
  }
  foreach key $visited { dict set clock_memo $key $clock }
  return $clock
}

# Unit that an end belongs to: a pin group, a partition's pin group, an
# SRAM kind, the instance that synthesis named it into below any generate
# loop, or the register of the level itself. Cells with flat names belong
# to none.
proc end_unit {end} {
  switch -- [lindex $end 0] {
    none { return "" }
    port {
      set name [lindex $end 1]
      foreach {pattern unit} {scan_en* "scan_en pin" scan_* "scan pins" phy_* "PHY pins"
                              trc_* "trace pins" axi_* "AXI4-Lite pins"} {
        if {[string match $pattern $name]} { return $unit }
      }
      return "pin [regsub {\[.*} $name {}]"
    }
  }
  set inst [lindex $end 1]
  set master [end_master $end]
  if {[[$inst getMaster] isBlock]} {
    switch -- $master {
      fakeram_256x128    { return "payload SRAMs" }
      fakeram_256x64     { return "log SRAM" }
      fakeregfile_128x64 { return "deskew SRAMs" }
    }
    set group [lindex $end 2]
    regexp {^([a-z]+_)} $group -> group
    return "partition $group"
  }
  regsub {^(g_[a-z_]+\[[0-9]+\]\.)+} [plain [$inst getName]] {} name
  if {[regexp {^(u_[a-z_]+?)[0-9]*(\.|$)} $name -> unit]} { return $unit }
  if {[is_register_end $end] && [regexp {^([A-Za-z_]+?)(\[|\$)} $name -> base]} {
    return "$base flops"
  }
  return ""
}

proc is_cone_end {end} {
  return [expr {[lindex $end 0] ne "pin" || [is_register_end $end] || [is_macro_end $end]
                || [string match ICG* [end_master $end]]}]
}

# Ends of the logic cone behind (backward) or after (forward) the given
# ends, through gates of any kind, up to a bound on the gates visited.
proc cone_ends {ends direction} {
  set found {}
  set queue {}
  set visited [dict create]
  foreach end $ends {
    if {[is_cone_end $end]} { lappend found $end } else { lappend queue [lindex $end 1] }
  }
  while {[llength $queue] > 0 && [dict size $visited] < 400} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $visited [$inst getName]]} { continue }
    dict set visited [$inst getName] 1
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} { continue }
      if {$direction eq "backward" && [$iterm isInputSignal]} {
        set next [list [net_driver [$iterm getNet]]]
      } elseif {$direction eq "forward" && [$iterm isOutputSignal]} {
        set next {}
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} { lappend next [list pin [$load getInst] [[$load getMTerm] getName]] }
        }
        foreach bterm [[$iterm getNet] getBTerms] {
          lappend next [list port [$bterm getName]]
        }
      } else {
        continue
      }
      foreach end $next {
        if {[is_cone_end $end]} { lappend found $end } else { lappend queue [lindex $end 1] }
      }
    }
  }
  return $found
}

# The unit named most often among the ends, scan inputs counting only
# where nothing else is reached.
proc main_unit {ends} {
  set functional [lmap end $ends {
    if {[is_scan_end $end] || ([lindex $end 0] eq "pin" && [lindex $end 2] eq "SE")} { continue }
    set end
  }]
  if {[llength $functional] > 0} { set ends $functional }
  set tally [dict create]
  foreach end $ends {
    set unit [end_unit $end]
    if {$unit ne ""} { dict incr tally $unit }
  }
  if {[dict size $tally] == 0} { return "unnamed logic" }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $tally] 0]
}

# Net that a buffer serves, by its driver and loads: the scan enable tree
# or the units at its two ends. A buffer that drives scan inputs alone is
# counted on the scan chain links instead.
proc buffer_net {driver loads} {
  if {[lindex $driver 0] eq "port" && [lindex $driver 1] eq "scan_en"} { return "scan enable" }
  set source [main_unit [cone_ends [list $driver] backward]]
  set target [main_unit [cone_ends $loads forward]]
  return "$source to $target"
}

# Path that a hold cell pads, by the ends of the logic before and after
# it; the first class that fits is taken.
proc hold_path {driver loads} {
  foreach end $loads {
    if {[is_scan_end $end]} { return "scan chain links" }
  }
  set starts [cone_ends [list $driver] backward]
  set ends [cone_ends $loads forward]
  set start_units [lmap end $starts {end_unit $end}]
  set end_units [lmap end $ends {end_unit $end}]
  foreach end $ends {
    if {[lindex $end 0] eq "port" && [string match phy_tx* [lindex $end 1]]} { return "PHY outputs" }
  }
  foreach end $starts {
    if {[lindex $end 0] eq "port" && [string match phy_rx* [lindex $end 1]]} { return "PHY inputs" }
  }
  if {"trace pins" in $end_units} { return "trace outputs" }
  if {"AXI4-Lite pins" in [concat $start_units $end_units]} { return "AXI4-Lite pins" }
  foreach end $starts {
    if {[is_partition_end $end]} { return "partition outputs to registers" }
  }
  foreach end $ends {
    if {[is_partition_end $end]} { return "registers to partition inputs" }
  }
  set launch [lsort -unique [lmap end $starts {
    if {![is_register_end $end]} { continue }
    clock_of [lindex $end 1]
  }]]
  foreach end $ends {
    if {[is_register_end $end] && [clock_of [lindex $end 1]] ni $launch && [llength $launch] > 0} {
      return "between aclk and clk"
    }
  }
  foreach end [concat $starts $ends] {
    if {[is_macro_end $end] && ![is_partition_end $end]} { return "SRAM pins" }
  }
  return "registers on one clock"
}

set buffer_kinds {placer_buffer placed_repair setup_repair routed_repair scan_enable}
set buffer_nets  [dict create]
set buffer_spans [dict create]
set hold_paths   [dict create]
set trees        [dict create]
dict for {name kind} $kind_of {
  if {$kind ni $buffer_kinds && $kind ne "hold"} { continue }
  set inst [$block findInst $name]
  lassign [tree_root $inst] net driver
  if {$net eq "NULL"} {
    error "$name has no driven input"
  }
  if {$kind eq "hold"} {
    lassign [tree_loads [output_net $inst]] loads
    dict incr hold_paths "{[hold_path $driver $loads]} [dict get $first_stage [plain $name]]"
    continue
  }
  set key [$net getName]
  if {![dict exists $trees $key]} {
    lassign [tree_loads $net] loads
    set xs [lmap end [concat [list $driver] $loads] {
      if {[lindex $end 0] eq "none"} { continue }
      end_x $end
    }]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    dict set trees $key [list [buffer_net $driver $loads] [expr {$span >= 100.0 ? "long" : "short"}]]
  }
  lassign [dict get $trees $key] path length
  lassign [tree_loads [output_net $inst]] own_loads
  set scan 0
  foreach end $own_loads {
    if {[is_scan_end $end]} { incr scan }
  }
  if {$scan > 0 && $scan == [llength $own_loads]} {
    set path "scan chain links"
  }
  dict incr buffer_nets "{$path} $length"
  dict incr buffer_spans "$kind $length"
}

# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------
set lines {}
proc emit {text} {
  global lines
  lappend lines $text
}

# A simple reStructuredText table, each column as wide as its widest cell.
proc table {header rows} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  emit $rule
  foreach row [concat [list $header] [list __rule__] $rows] {
    if {$row eq "__rule__"} { emit $rule; continue }
    set cells {}
    foreach width $widths cell $row {
      lappend cells [format "%-${width}s" $cell]
    }
    emit [string trimright [join $cells "  "]]
  }
  emit $rule
  emit ""
}

proc number {value} {
  return [regsub -all {(\d)(?=(\d{3})+$)} $value {\1,}]
}

proc count {table key} {
  return [expr {[dict exists $table $key] ? [dict get $table $key] : 0}]
}

# Kinds
set rows {}
lappend rows [list "synthesized (netlist)" [number $synthesized_cells] ""]
lappend rows [list "synthesized, taken out" -[number [expr {$synthesized_cells - $kept}]] ""]
lappend rows [list "synthesized, kept" [number $kept] "[number $resized] of them resized"]
foreach {kind title} $kind_titles {
  if {![dict exists $counts $kind]} { continue }
  set parts {}
  foreach stage $stages {
    if {[dict exists $by_stage "$kind $stage"]} {
      lappend parts "$stage [number [dict get $by_stage "$kind $stage"]]"
    }
  }
  lappend rows [list $title [number [dict get $counts $kind]] [join $parts ", "]]
}
lappend rows [list "placed cells" [number $placed] ""]
emit "$design, [file normalize $def_file]"
emit ""
table {Kind Cells "First seen"} $rows
set macro_text [join [lmap {master amount} $macros {string cat "$amount $master"}] ", "]
emit "Not counted: [number $taps] taps, [number $fillers] fillers, $macro_text."
emit ""

# Buffers by kind and length
set rows {}
foreach kind $buffer_kinds {
  set long [count $buffer_spans "$kind long"]
  set short [count $buffer_spans "$kind short"]
  if {$long + $short == 0} { continue }
  lappend rows [list [dict get $kind_titles $kind] [number $long] [number $short]]
}
table {Buffers "On nets >= 100 um" "On shorter nets"} $rows

# Buffers by net
set totals [dict create]
dict for {key value} $buffer_nets {
  dict incr totals [lindex $key 0] $value
}
set all [tcl::mathop::+ 0 {*}[dict values $totals]]
set rows {}
set rest_long 0
set rest_short 0
foreach {path total} [lsort -stride 2 -index 1 -integer -decreasing $totals] {
  set long [count $buffer_nets "{$path} long"]
  set short [count $buffer_nets "{$path} short"]
  if {$total * 100 < $all} {
    incr rest_long $long
    incr rest_short $short
    continue
  }
  lappend rows [list $path [number $long] [number $short]]
}
lappend rows [list "other nets, each under 1%" [number $rest_long] [number $rest_short]]
table {"Buffered net" "On nets >= 100 um" "On shorter nets"} $rows

# Hold cells
set rows {}
set names [lsort -unique [lmap key [dict keys $hold_paths] {lindex $key 0}]]
set sums {}
foreach path $names {
  set sum 0
  foreach stage {6_cts 7_groute 9_finish} {
    incr sum [count $hold_paths "{$path} $stage"]
  }
  lappend sums [list $path $sum]
}
foreach entry [lsort -integer -decreasing -index 1 $sums] {
  lassign $entry path sum
  set row [list $path]
  foreach stage {6_cts 7_groute 9_finish} {
    lappend row [number [count $hold_paths "{$path} $stage"]]
  }
  lappend row [number $sum]
  lappend rows $row
}
table {"Hold cells on" 6_cts 7_groute 9_finish Cells} $rows

# Scan enable tree: the buffers behind the port and the enables that each
# leaf drives.
set enable_net [[$block findBTerm scan_en] getNet]
lassign [tree_loads $enable_net] loads members
set leaves [dict create]
foreach inst $members {
  foreach iterm [[output_net $inst] getITerms] {
    if {[$iterm isInputSignal] && ![looked_through [$iterm getInst]]} {
      dict incr leaves [$inst getName]
    }
  }
}
set sizes [lsort -integer [dict values $leaves]]
emit [format "Scan enable tree: %s buffers, %s leaves with %s to %s loads (%.1f on average), %s loads." \
  [number [llength $members]] [number [dict size $leaves]] [lindex $sizes 0] [lindex $sizes end] \
  [expr {double([tcl::mathop::+ {*}$sizes]) / [llength $sizes]}] [number [llength $loads]]]
emit ""

foreach entry $unclassified {
  emit "unclassified: $entry"
}

set text [join $lines \n]
puts $text
if {[info exists ::env(REPORT)]} {
  set output [open $::env(REPORT) w]
  puts $output $text
  close $output
}
