# ===========================================================================
# bump_sources.tcl : IR feed points under the top's bump pads
# ===========================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeregfile_128x64 fakeram_256x128 fakeram_256x64} {
  read_lef $platform_dir/lef/$master.lef
}
read_lef $::env(BLOCK_LEF)
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Bump plan
# ---------------------------------------------------------------------------
# Each rail's bumps stand 50 um apart on its own M9 stripes, which are
# 50 um apart, in rows 50 um apart centred on the die. A pad is 16 um
# across, and the stripe under it is fed at points 2 um apart along it,
# rather than at one point a bump.
set bump_pitch 50.0
set pad        16.0
set feed_step  2.0

set die        [$block getDieArea]
set die_height [expr {double([$die dy]) / $dbu}]
set rows       [expr {int(floor(($die_height - $pad) / $bump_pitch)) + 1}]
set bump_rows  {}
for {set row 0} {$row < $rows} {incr row} {
  lappend bump_rows [expr {$die_height / 2 + ($row - ($rows - 1) / 2.0) * $bump_pitch}]
}

# ---------------------------------------------------------------------------
# Feed points on the M9 stripes
# ---------------------------------------------------------------------------
set out [open $::env(OUTPUT) w]
puts $out "# ==========================================================================="
puts $out "# [file tail $::env(OUTPUT)] : IR feed points under the top's bump pads"
puts $out "# ==========================================================================="
puts $out "# Written from the power grid by flow/treehopper/bump_sources.tcl (make pnr-bumps)."
puts $out ""
puts $out "\[power\]"
foreach net_name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} { continue }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set low [expr {double([$box yMin]) / $dbu}]
      set high [expr {double([$box yMax]) / $dbu}]
      foreach bump $bump_rows {
        for {set y [expr {$bump - $pad / 2 + $feed_step / 2}]} {$y < $bump + $pad / 2} {set y [expr {$y + $feed_step}]} {
          if {$y > $low && $y < $high} {
            lappend points [format {["M9", %.3f, %.3f]} $x $y]
          }
        }
      }
    }
  }
  if {[llength $points] == 0} {
    error "no M9 stripe of $net_name lies under a bump row"
  }
  puts $out "sources.$net_name = \["
  puts $out "  [join $points ",\n  "],"
  puts $out "\]"
  puts "bumps: $net_name fed at [llength $points] points in [llength $bump_rows] rows"
}
close $out
