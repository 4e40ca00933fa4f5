# ===========================================================================
# scan_chains.tcl : trace scan chains and link inversions in a netlist
# ===========================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set design       $::env(DESIGN)
set layout       $::env(LAYOUT)
set chain_file   $::env(CHAINS)
set work_dir     $::env(WORK_DIR)
set block_lef    [expr {[info exists ::env(BLOCK_LEF)] ? $::env(BLOCK_LEF) : ""}]
set block_chains [expr {[info exists ::env(BLOCK_SUMMARY)] ? $::env(BLOCK_SUMMARY) : ""}]

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeregfile_128x64 fakeram_256x128 fakeram_256x64} {
  read_lef $platform_dir/lef/$master.lef
}
if {$block_lef ne ""} {
  read_lef $block_lef
}

if {[file extension $layout] eq ".def"} {
  read_def $layout
} else {
  read_verilog $layout
  link_design $design
}
set block [ord::get_db_block]

# Verilator cannot build a net that has the name of an instance, as the
# flow's buffer trees have, so such nets are renamed in this copy.
set inst_names [dict create]
foreach inst [$block getInsts] {
  dict set inst_names [$inst getName] 1
}
foreach net [$block getNets] {
  if {[dict exists $inst_names [$net getName]]} {
    $net rename [$net getName]_net
  }
}

# Taps and fillers have no signal pin and no model, so they are left out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$signals == 0} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $work_dir/$design.v

# ---------------------------------------------------------------------------
# Tracing
# ---------------------------------------------------------------------------
# Walks back from a net through buffers and inverters to its source, which
# is an input port, a scan flop or a partition pin. Repair may use the
# kit's clock inverters (CKINVDC) as inverters on data nets too. Returns
# the kind, the name and the number of inverters passed.
proc source_of_net {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list none "" $inversions]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      return [list none [$net getName] $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(INV|CKINVDC)} $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match SDF* $master]} {
      return [list flop [$inst getName] $inversions]
    } elseif {[[$inst getMaster] isBlock]} {
      return [list block "[$inst getName]/[[$driver getMTerm] getName]" $inversions]
    } else {
      return [list other "[$inst getName] ($master)" $inversions]
    }
  }
  return [list none "" $inversions]
}

proc source_of_pin {inst pin} {
  return [source_of_net [[$inst findITerm $pin] getNet]]
}

proc source_of_port {name} {
  return [source_of_net [[[ord::get_db_block] findBTerm $name] getNet]]
}

# ---------------------------------------------------------------------------
# Own chains
# ---------------------------------------------------------------------------
# Each recorded link is checked in the netlist. A scan flop has QN alone,
# so every flop adds one inversion to the chain.
set ports [dict create]
set members [dict create]
set input [open $chain_file]
while {[gets $input line] >= 0} {
  if {[string match "#*" $line]} { continue }
  lassign [regexp -all -inline {\S+} $line] name scan_in scan_out clock position inst
  dict set ports $name [list $scan_in $scan_out $clock]
  dict lappend members $name $inst
}
close $input

set faults {}
set summary {}
dict for {name flops} $members {
  lassign [dict get $ports $name] scan_in scan_out clock
  set inversions 0
  set expected [list port $scan_in]
  foreach flop_name $flops {
    set flop [$block findInst $flop_name]
    if {$flop eq "NULL" || ![string match SDF* [[$flop getMaster] getName]]} {
      lappend faults "$name: no scan flop $flop_name"
      break
    }
    lassign [source_of_pin $flop SI] kind source passed
    if {[list $kind $source] ne $expected} {
      lappend faults "$name: SI of $flop_name comes from $kind $source, not [lindex $expected 1]"
    }
    incr inversions [expr {$passed + 1}]
    set expected [list flop $flop_name]
  }
  lassign [source_of_port $scan_out] kind source passed
  if {[list $kind $source] ne $expected} {
    lappend faults "$name: $scan_out comes from $kind $source, not [lindex $expected 1]"
  }
  incr inversions $passed
  lappend summary [list $name $scan_in $scan_out $clock [llength $flops] [expr {$inversions % 2}]]
}

# ---------------------------------------------------------------------------
# Partition chains
# ---------------------------------------------------------------------------
# At the top, scan_in[4k+j] and scan_out[4k+j] reach pin j of u_quadk, and
# the chain inside is the one that the partition's own trace measured.
if {$block_chains ne ""} {
  set inner [dict create]
  set input [open $block_chains]
  while {[gets $input line] >= 0} {
    lassign $line name scan_in scan_out clock length inversion
    dict set inner $scan_in [list $scan_out $clock $length $inversion]
  }
  close $input

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp {u_quad([0-9]+)} [$inst getName] -> quad]} { continue }
    dict for {inner_in details} $inner {
      lassign $details inner_out clock length inversion
      regexp {\[([0-9]+)\]} $inner_in -> lane
      set bit [expr {4 * $quad + $lane}]
      set name "chain$bit"
      lassign [source_of_pin $inst $inner_in] kind source passed_in
      if {[list $kind $source] ne [list port "scan_in\[$bit\]"]} {
        lappend faults "$name: [$inst getName]/$inner_in comes from $kind $source"
      }
      lassign [source_of_port "scan_out\[$bit\]"] kind source passed_out
      if {[list $kind $source] ne [list block "[$inst getName]/$inner_out"]} {
        lappend faults "$name: scan_out\[$bit\] comes from $kind $source"
      }
      set parity [expr {($passed_in + $inversion + $passed_out) % 2}]
      lappend summary [list $name "scan_in\[$bit\]" "scan_out\[$bit\]" $clock $length $parity]
    }
  }
}

# ---------------------------------------------------------------------------
# Summary and testbench table
# ---------------------------------------------------------------------------
set summary [lsort -dictionary -index 1 $summary]
set output [open $work_dir/chains.txt w]
foreach chain $summary {
  puts $output $chain
}
close $output

set bits {}
set lengths {}
set inverts {}
foreach chain $summary {
  lassign $chain name scan_in scan_out clock length inversion
  regexp {\[([0-9]+)\]} $scan_in -> in_bit
  regexp {\[([0-9]+)\]} $scan_out -> out_bit
  if {$in_bit != $out_bit} {
    lappend faults "$name: $scan_in to $scan_out"
  }
  lappend bits $in_bit
  lappend lengths $length
  lappend inverts "1'b$inversion"
}
set count [llength $summary]
set output [open $work_dir/chains.svh w]
puts $output "localparam int CHAINS = $count;"
puts $output "localparam int BIT\[$count\] = '{[join $bits {, }]};"
puts $output "localparam int LENGTH\[$count\] = '{[join $lengths {, }]};"
puts $output "localparam bit INVERT\[$count\] = '{[join $inverts {, }]};"
puts $output "localparam int LONGEST = [tcl::mathfunc::max {*}$lengths];"
close $output

foreach chain $summary {
  puts "chain: [join $chain { }]"
}
foreach fault $faults {
  puts "fault: $fault"
}
exit [expr {[llength $faults] > 0}]
