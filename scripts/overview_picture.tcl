# ===========================================================================
# overview_picture.tcl : top picture with both levels' cells
# ===========================================================================

set image_file   $::env(IMAGE)
set image_width  [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1200}]
set inputs       [list $::env(DEF) $::env(BLOCK_DEF) $::env(BLOCK_LEF) $::env(NETLIST) $::env(REGIONS_DEF)]
foreach file $inputs {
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
read_lef $::env(BLOCK_LEF)
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

# The top's own cells are split by whether synthesis named them.
set synthesized [dict create]
set input [open $::env(NETLIST)]
while {[gets $input line] >= 0} {
  if {[regexp {^\s+[A-Za-z_][A-Za-z0-9_]*\s+\\?(\S+)\s*\($} $line -> name]} {
    dict set synthesized $name 1
  }
}
close $input

# ---------------------------------------------------------------------------
# Raster
# ---------------------------------------------------------------------------
# Each pixel sums the cell area of each colour class over it; the colour is
# their mix, and its strength the share of the pixel that cells cover. The
# top's band is filled to about 15%, so the strength is full from half
# cover on, or its cells would hardly show.
set scale        [expr {$image_width / $die_width}]
set image_height [expr {int(ceil($die_height * $scale))}]
set pixel_area   [expr {1.0 / ($scale * $scale)}]
set classes      {partition synthesized added hold}
set colours {
  partition   {40 90 200}
  synthesized {20 150 60}
  added       {240 140 0}
  hold        {220 20 40}
}
array set cover {}

proc add_cell {class x_low y_low x_high y_high} {
  global scale die_height image_width image_height cover
  set column_low  [expr {max(0, int(floor($x_low * $scale)))}]
  set column_high [expr {min($image_width - 1, int(floor($x_high * $scale)))}]
  set row_low     [expr {max(0, int(floor(($die_height - $y_high) * $scale)))}]
  set row_high    [expr {min($image_height - 1, int(floor(($die_height - $y_low) * $scale)))}]
  for {set row $row_low} {$row <= $row_high} {incr row} {
    set top [expr {$die_height - double($row) / $scale}]
    set bottom [expr {$die_height - double($row + 1) / $scale}]
    set height [expr {min($top, $y_high) - max($bottom, $y_low)}]
    if {$height <= 0} { continue }
    for {set column $column_low} {$column <= $column_high} {incr column} {
      set left [expr {double($column) / $scale}]
      set right [expr {double($column + 1) / $scale}]
      set width [expr {min($right, $x_high) - max($left, $x_low)}]
      if {$width <= 0} { continue }
      set key $class,$row,$column
      if {[info exists cover($key)]} {
        set cover($key) [expr {$cover($key) + $width * $height}]
      } else {
        set cover($key) [expr {$width * $height}]
      }
    }
  }
}

proc is_physical {master_name} {
  return [regexp {^(FILLER|TAPCELL)} $master_name]
}

# Top cells
set blocks {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set x_low  [expr {double([$box xMin]) / $dbu}]
  set y_low  [expr {double([$box yMin]) / $dbu}]
  set x_high [expr {double([$box xMax]) / $dbu}]
  set y_high [expr {double([$box yMax]) / $dbu}]
  if {[$master isBlock]} {
    if {[string match fake* [$master getName]]} {
      lappend srams [list [$inst getName] $x_low $y_low $x_high $y_high]
    } else {
      lappend blocks [list [$inst getName] $x_low $y_low [$inst getOrient]]
    }
    continue
  }
  if {[is_physical [$master getName]]} { continue }
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $synthesized $name]} {
    set class synthesized
  } elseif {[regexp {^hold[0-9]+$} $name]} {
    set class hold
  } else {
    set class added
  }
  add_cell $class $x_low $y_low $x_high $y_high
}

# Partition cells, from its own DEF, in every instance. The partitions
# stand upright, so their cells only move.
foreach entry $blocks {
  if {[lindex $entry 3] ne "R0"} {
    error "[lindex $entry 0] stands [lindex $entry 3], not R0"
  }
}
set block_srams {}
set input [open $::env(BLOCK_DEF)]
set inside 0
set block_dbu 1000.0
while {[gets $input line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} { set block_dbu [expr {double($units)}] }
  if {!$inside} {
    set inside [regexp {^COMPONENTS\s} $line]
    continue
  }
  if {[string match "END COMPONENTS*" $line]} { break }
  if {![regexp {^\s*-\s+\S+\s+(\S+)\s.*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line -> master_name x y orient]} {
    continue
  }
  if {[is_physical $master_name]} { continue }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no LEF for $master_name"
  }
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {$orient in {E W FE FW}} {
    lassign [list $height $width] width height
  }
  set x [expr {$x / $block_dbu}]
  set y [expr {$y / $block_dbu}]
  if {[$master isBlock]} {
    lappend block_srams [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    continue
  }
  foreach entry $blocks {
    lassign $entry name origin_x origin_y
    add_cell partition [expr {$origin_x + $x}] [expr {$origin_y + $y}] \
      [expr {$origin_x + $x + $width}] [expr {$origin_y + $y + $height}]
  }
}
close $input

# ---------------------------------------------------------------------------
# Pixels
# ---------------------------------------------------------------------------
set legend_height 22
set temporary [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}]
set raster_file [file join $temporary overview_[pid].ppm]
set output [open $raster_file wb]
puts -nonewline $output "P6\n$image_width [expr {$image_height + $legend_height}]\n255\n"
for {set row 0} {$row < $image_height} {incr row} {
  set bytes {}
  for {set column 0} {$column < $image_width} {incr column} {
    set total 0.0
    set mix {0.0 0.0 0.0}
    foreach class $classes {
      if {![info exists cover($class,$row,$column)]} { continue }
      set area $cover($class,$row,$column)
      set total [expr {$total + $area}]
      set index 0
      foreach channel [dict get $colours $class] {
        lset mix $index [expr {[lindex $mix $index] + $area * $channel}]
        incr index
      }
    }
    if {$total == 0.0} {
      lappend bytes 255 255 255
      continue
    }
    set strength [expr {min(1.0, 2.0 * $total / $pixel_area)}]
    foreach sum $mix {
      lappend bytes [expr {int(round(255 - $strength * (255 - $sum / $total)))}]
    }
  }
  puts -nonewline $output [binary format c* $bytes]
}
puts -nonewline $output [binary format c* [lrepeat [expr {3 * $image_width * $legend_height}] 255]]
close $output

# ---------------------------------------------------------------------------
# Outlines and labels
# ---------------------------------------------------------------------------
proc pixel_box {x_low y_low x_high y_high} {
  global scale die_height
  return [format "%.1f,%.1f %.1f,%.1f" [expr {$x_low * $scale}] [expr {($die_height - $y_high) * $scale}] \
    [expr {$x_high * $scale}] [expr {($die_height - $y_low) * $scale}]]
}

proc pixel_point {x y} {
  global scale die_height
  return [format "+%d+%d" [expr {int($x * $scale)}] [expr {int(($die_height - $y) * $scale)}]]
}

set draw [list -fill none -strokewidth 1]

# Placement regions of the band, as the floorplan made them
set input [open $::env(REGIONS_DEF)]
set inside 0
set regions {}
set region_dbu 1000.0
while {[gets $input line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} { set region_dbu [expr {double($units)}] }
  if {[regexp {^REGIONS\s} $line]} { set inside 1; continue }
  if {[string match "END REGIONS*" $line]} { break }
  if {$inside && [regexp {^\s*-\s+(\S+)\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)} $line -> name x1 y1 x2 y2]} {
    lappend regions [list $name [expr {$x1 / $region_dbu}] [expr {$y1 / $region_dbu}] \
      [expr {$x2 / $region_dbu}] [expr {$y2 / $region_dbu}]]
  }
}
close $input
if {[llength $regions] == 0} {
  error "no REGIONS in $::env(REGIONS_DEF)"
}
lappend draw -stroke {rgb(120,0,160)}
foreach region $regions {
  lassign $region name x_low y_low x_high y_high
  lappend draw -draw "rectangle [pixel_box $x_low $y_low $x_high $y_high]"
}

# Partitions, their SRAMs and the top's SRAMs
lappend draw -stroke black
foreach entry $blocks {
  lassign $entry name x y
  set master [[$block findInst $name] getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  lappend draw -draw "rectangle [pixel_box $x $y [expr {$x + $width}] [expr {$y + $height}]]"
  foreach sram $block_srams {
    lassign $sram x_low y_low x_high y_high
    lappend draw -fill {rgb(200,200,200)} \
      -draw "rectangle [pixel_box [expr {$x + $x_low}] [expr {$y + $y_low}] [expr {$x + $x_high}] [expr {$y + $y_high}]]" \
      -fill none
  }
}
foreach sram $srams {
  lassign $sram name x_low y_low x_high y_high
  lappend draw -fill {rgb(200,200,200)} -draw "rectangle [pixel_box $x_low $y_low $x_high $y_high]" -fill none
}

lappend draw -stroke none -fill black -font DejaVu-Sans -pointsize 10 -undercolor white
foreach entry $blocks {
  lassign $entry name x y
  lappend draw -annotate [pixel_point [expr {$x + 2.0}] [expr {$y + 3.0}]] $name
}
lappend draw -undercolor none
foreach sram $srams {
  lassign $sram name x_low y_low x_high y_high
  if {[regexp {g_sram\\?\[(\d)\\?\]} $name -> bank]} {
    set label S$bank
  } else {
    set label log
  }
  lappend draw -annotate [pixel_point [expr {$x_low + 1.0}] [expr {($y_low + $y_high) / 2}]] $label
}
lappend draw -fill {rgb(120,0,160)} -pointsize 9 -undercolor white
foreach region $regions {
  lassign $region name x_low y_low x_high y_high
  if {[string match port* $name]} { continue }
  lappend draw -annotate [pixel_point $x_low [expr {$y_high + 1.0}]] $name
}

# Legend
set x 4
set y [expr {$image_height + 6}]
lappend draw -pointsize 10
foreach {class text} {partition "partition cells" synthesized "top, synthesized" added "top, added buffers"
                      hold "top, hold cells" region "band regions" sram SRAMs} {
  switch -- $class {
    region  { lappend draw -fill none -stroke {rgb(120,0,160)} }
    sram    { lappend draw -fill {rgb(200,200,200)} -stroke black }
    default { lappend draw -fill "rgb([join [dict get $colours $class] ,])" -stroke none }
  }
  lappend draw -draw "rectangle $x,$y [expr {$x + 10}],[expr {$y + 10}]"
  lappend draw -fill black -stroke none -annotate +[expr {$x + 14}]+[expr {$y + 10}] $text
  incr x [expr {24 + 7 * [string length $text]}]
}

exec convert $raster_file {*}$draw -colors 64 -strip PNG8:$image_file
file delete $raster_file
puts "picture: $image_file, $image_width x [expr {$image_height + $legend_height}] px"
