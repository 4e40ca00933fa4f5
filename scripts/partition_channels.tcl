# ===========================================================================
# partition_channels.tcl : channel widths between the top's partitions
# ===========================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set design       $::env(DESIGN)
set def_file     $::env(DEF)
set block_lef    $::env(BLOCK_LEF)
set partition    $::env(PARTITION)
set limit        $::env(LIMIT_UM)

proc verdict {ok text} {
  global design
  puts "[expr {$ok ? "PASS" : "FAIL"}] partition channels $design: $text"
  exit [expr {!$ok}]
}

foreach file [list $def_file $block_lef] {
  if {![file exists $file]} {
    verdict 0 "no layout ($file)"
  }
}

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeregfile_128x64 fakeram_256x128 fakeram_256x64} {
  read_lef $platform_dir/lef/$master.lef
}
read_lef $block_lef
read_def $def_file

# ---------------------------------------------------------------------------
# Channels
# ---------------------------------------------------------------------------
# A channel is the gap between two partitions that face each other, side by
# side or one above the other, with no partition between them.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition} {
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $boxes] < 2} {
  verdict 0 "[llength $boxes] instances of $partition, so no channel"
}

set channels {}
foreach a $boxes {
  lassign $a name_a ax0 ay0 ax1 ay1
  foreach b $boxes {
    lassign $b name_b bx0 by0 bx1 by1
    if {$bx0 >= $ax1 && $by0 < $ay1 && $ay0 < $by1} {
      set gap [expr {$bx0 - $ax1}]
      set low [expr {max($ay0, $by0)}]
      set high [expr {min($ay1, $by1)}]
    } elseif {$by0 >= $ay1 && $bx0 < $ax1 && $ax0 < $bx1} {
      set gap [expr {$by0 - $ay1}]
      set low [expr {max($ax0, $bx0)}]
      set high [expr {min($ax1, $bx1)}]
    } else {
      continue
    }
    set between 0
    foreach c $boxes {
      lassign $c name_c cx0 cy0 cx1 cy1
      if {$name_c in [list $name_a $name_b]} { continue }
      if {$bx0 >= $ax1 && $cx0 >= $ax1 && $cx1 <= $bx0 && $cy0 < $high && $low < $cy1} { set between 1 }
      if {$by0 >= $ay1 && $cy0 >= $ay1 && $cy1 <= $by0 && $cx0 < $high && $low < $cx1} { set between 1 }
    }
    if {!$between} {
      lappend channels [list [expr {double($gap) / $dbu}] "$name_a to $name_b"]
    }
  }
}
if {[llength $channels] == 0} {
  verdict 0 "no two instances of $partition face each other"
}

set channels [lsort -real -index 0 $channels]
lassign [lindex $channels end] widest where
set widths [lmap channel $channels { format %.3f [lindex $channel 0] }]
verdict [expr {$widest <= $limit}] \
  [format "widest %.3f um (%s), at most %g um; %d channels of %s um" \
    $widest $where $limit [llength $channels] [join [lsort -unique -real $widths] {, }]]
