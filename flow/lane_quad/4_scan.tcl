# ===========================================================================
# 4_scan.tcl : lane quad lane columns, scan chains, ECO room
# ===========================================================================

source flow/common/settings.tcl
source flow/common/procs.tcl

open_stage 3_power
read_constraints $::env(SDC)
set_layer_parasitics

# ---------------------------------------------------------------------------
# First placement
# ---------------------------------------------------------------------------
# A placement by wire length alone places the cells that no lane claims.
global_placement -density $place_density -random_seed 1

# ---------------------------------------------------------------------------
# Lane columns
# ---------------------------------------------------------------------------
# A cell belongs to lane j if synthesis named it into lane j, or if it is
# reached from such cells over nets of few pins and every lane that reaches
# it is j. The rest are shared and keep the column where they were placed.
set fanout_limit 24
set lane_of  [dict create]
set shared   [dict create]
set frontier {}
foreach inst [[block] getInsts] {
  if {[$inst isFixed]} { continue }
  set lane [path_index [$inst getName] g_lane]
  if {$lane >= 0 && $lane < 4} {
    dict set lane_of [$inst getName] $lane
    lappend frontier $inst
  }
}
set named [dict size $lane_of]

while {[llength $frontier] > 0} {
  set offers [dict create]
  foreach inst $frontier {
    set lane [dict get $lane_of [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} { continue }
      set pins [$net getITerms]
      if {[llength $pins] > $fanout_limit} { continue }
      foreach pin $pins {
        set other [$pin getInst]
        set name [$other getName]
        if {[$other isFixed] || [dict exists $lane_of $name] || [dict exists $shared $name]} { continue }
        dict lappend offers $name $lane
      }
    }
  }
  set frontier {}
  dict for {name lanes} $offers {
    set lanes [lsort -unique $lanes]
    if {[llength $lanes] == 1} {
      dict set lane_of $name [lindex $lanes 0]
      lappend frontier [[block] findInst $name]
    } else {
      dict set shared $name 1
    }
  }
}

set groups [create_column_regions 4]
set counts {0 0 0 0 0}
foreach inst [[block] getInsts] {
  if {[$inst isFixed]} { continue }
  set name [$inst getName]
  if {[dict exists $lane_of $name]} {
    set column [dict get $lane_of $name]
  } else {
    set column [column_of $inst 4]
    lset counts 4 [expr {[lindex $counts 4] + 1}]
  }
  [lindex $groups $column] addInst $inst
  lset counts $column [expr {[lindex $counts $column] + 1}]
}
puts "column: $named cells named into lanes, [expr {[dict size $lane_of] - $named}] reached from them"
puts "column: cells a column [lrange $counts 0 3], of them shared [lindex $counts 4]"

global_placement -density $place_density -random_seed 1

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------
# Four chains of equal length, chain j over lane column j from west to east,
# each a U from its scan_in pin on the north edge down and back up to its
# scan_out pin, with the flops of each clock gate gathered into one run.
# The partition has one clock, so no chain crosses a domain.
set flops [scan_flops]
foreach inst $flops {
  set clock [flop_clock $inst]
  if {$clock ne "clk"} {
    error "[$inst getName] is clocked by $clock"
  }
}

set chains {}
set index 0
foreach group [split_by_x $flops 4] {
  set ordered [gather_by_clock_gate [order_chain $group 2.7]]
  set out_buffer [stitch_chain $ordered "scan_in\[$index\]" "scan_out\[$index\]"]
  set_dont_touch [$out_buffer getName]
  [lindex $groups [column_of $out_buffer 4]] addInst $out_buffer
  lappend chains [list chain$index "scan_in\[$index\]" "scan_out\[$index\]" clk $ordered]
  puts "scan: chain $index, [llength $ordered] flops"
  incr index
}
write_chain_record $run_dir/scan_chains.txt $chains
# The tree stage stitches the chains again from this stage's order.
file copy -force $run_dir/scan_chains.txt $run_dir/4_scan.chains.txt

# ---------------------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------------------
# The tree is kept from later buffer removal; shift runs at 10 ns, so its
# depth costs nothing.
set tree [build_buffer_tree scan_en BUFx4_ASAP7_75t_L 24 scan_en_tree]
foreach buffer $tree {
  set_dont_touch [$buffer getName]
  set_dont_touch [[[$buffer findITerm Y] getNet] getName]
  [lindex $groups [column_of $buffer 4]] addInst $buffer
}

# ---------------------------------------------------------------------------
# ECO room
# ---------------------------------------------------------------------------
# The late change adds a parity tree, a control SKP compare and a counter
# select to each receive checker, some 60 cells or 20 um2 a lane. A soft
# blockage at the centre of each lane's receive checker keeps the placer
# off that much room, which legalization in the ECO may then use.
set eco_unit_pattern {*.u_rx.*}
set eco_box          [snap [expr {sqrt(20.0)}] $row_height 0 up]
foreach lane {0 1 2 3} {
  set x_sum 0.0
  set y_sum 0.0
  set count 0
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[string match $eco_unit_pattern $name] && [path_index $name g_lane] == $lane} {
      lassign [inst_centre $inst] x y
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
      incr count
    }
  }
  if {$count == 0} {
    error "no receive checker cells in lane $lane"
  }
  set x [snap [expr {$x_sum / $count - $eco_box / 2}] $site_width]
  set y [snap [expr {$y_sum / $count - $eco_box / 2}] $row_height]
  create_blockage -region [list $x $y [expr {$x + $eco_box}] [expr {$y + $eco_box}]] -soft
  puts [format "eco: lane %d receive checker, %d cells, room at (%.2f, %.2f)" $lane $count $x $y]
}

connect_supplies 0
save_stage 4_scan
