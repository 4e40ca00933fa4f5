# ===========================================================================
# 1_floorplan.tcl : top strip, partitions, SRAMs and scan flops
# ===========================================================================

source flow/common/settings.tcl
source flow/common/procs.tcl

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
read_physical
read_libraries SS
read_verilog $::env(NETLIST)
link_design treehopper
read_constraints $::env(SDC)

set quads    [macro_insts lane_quad]
set payload  [macro_insts fakeram_256x128]
set log_sram [lindex [macro_insts fakeram_256x64] 0]
if {[llength $quads] != 4 || [llength $payload] != 4 || $log_sram eq ""} {
  error "expected 4 partitions, 4 payload SRAMs and a log SRAM"
}

# ---------------------------------------------------------------------------
# Grid
# ---------------------------------------------------------------------------
# Macros stand on multiples of 0.432 um in x from a core edge that is one
# itself, where the sites (0.054 um) and the M5 tracks of the partitions'
# pins (0.048 um) meet. In y, SRAMs stand on multiples of 2.16 um, where
# rows (0.27 um) and their M4 pin tracks meet.
set margin_x 1.296
set margin_y 1.08
set x_step   0.432
set y_step   2.16
lassign $macro_row_halo row_halo_x row_halo_y

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}
lassign [master_size [lindex $quads 0]] quad_width quad_height
lassign [master_size [lindex $payload 0]] payload_width payload_height
lassign [master_size $log_sram] log_width log_height

# ---------------------------------------------------------------------------
# West region
# ---------------------------------------------------------------------------
# West to east: the register logic behind the AXI4-Lite pins, the log SRAM
# with its pins facing that logic, then the payload SRAMs. The two pairs
# face one shared channel: S0 and S1 mirrored with their pins to the east,
# S2 and S3 upright with their pins to the west. The outer SRAM of each
# pair reaches the channel over its partner on M5 and up, through a gap
# that holds its pin escapes and hold buffers. The channel holds the
# transmit reversal of all 512 read bits, which go north into the band, so
# its width is set by those wires on half the vertical tracks of M3, M5
# and M7, plus the hold strips of both sides.
set register_logic 12.96
set pin_gap        4.32
set read_bits      512
set vertical_tracks [expr {0.5 * (1 / 0.036 + 1 / 0.048 + 1 / 0.064)}]
set shared_channel [snap [expr {$read_bits / $vertical_tracks + 2 * $pin_gap}] $x_step 0 up]

set x_log [expr {$margin_x + $register_logic}]
set x_s0  [snap [expr {$x_log + $log_width + $row_halo_x}] $x_step 0 up]
set x_s1  [snap [expr {$x_s0 + $payload_width + $pin_gap}] $x_step 0 up]
set x_s2  [snap [expr {$x_s1 + $payload_width + $shared_channel}] $x_step 0 up]
set x_s3  [snap [expr {$x_s2 + $payload_width + $pin_gap}] $x_step 0 up]
set west_end [expr {$x_s3 + $payload_width + $row_halo_x}]

puts [format "strip: shared channel %.3f um (%d read wires over %.1f tracks/um, hold strips)" \
  $shared_channel $read_bits $vertical_tracks]
puts [format "strip: west region %.3f um" [expr {$west_end - $margin_x}]]

# ---------------------------------------------------------------------------
# Partitions and north band
# ---------------------------------------------------------------------------
# Partitions along the south edge, u_quad0 to u_quad3 west to east, with
# channels of at least 10 um. The north band above them carries every
# signal along the strip on M2, M4 and M6 (M7 is vertical and the only
# layer over a partition). About 900 wires cross its middle cut (544
# reversal wires, 256 payload bits, the register bus). They get a quarter
# of M2's tracks and half of M4's and M6's, which sets its height, since
# the alignment search and the relays draw on M2 and M4 in the same cut.
# With a third of M2 and 60% of the others (30 um) the global route ended
# some 1,500 gcell edges over on M2 and M4 at the search.
set channel    10.0
set quad_pitch [snap [expr {$quad_width + $channel}] $x_step 0 up]
set quad_x0    [snap [expr {$west_end + $channel}] $x_step $margin_x up]
set cut_wires  900
set band_tracks [expr {0.25 / 0.036 + 0.5 / 0.048 + 0.5 / 0.064}]
set band       [snap [expr {$cut_wires / $band_tracks}] $row_height 0 up]

# Every port gets a buffer, the PHY pins too, although their nets go
# straight to a partition's own port flops and buffers. Those buffers stand
# in a strip of rows under the partitions, between each pin and the
# partition pin above it, so that no PHY net runs along the strip. Four
# rows hold a partition's 288 buffers at a fifth of their length, plus the
# rows' halo under the partition.
set port_strip [expr {4 * $row_height + $row_halo_y}]
set quad_y     [expr {$margin_y + $port_strip}]

set core_width  [expr {$quad_x0 + 3 * $quad_pitch + $quad_width - $margin_x}]
set core_height [expr {$port_strip + $quad_height + $band}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

puts [format "strip: partition %.3f x %.3f um, pitch %.3f um, channel %.3f um" \
  $quad_width $quad_height $quad_pitch [expr {$quad_pitch - $quad_width}]]
puts [format "strip: port buffer strip %.2f um under the partitions" $port_strip]
puts [format "strip: north band %.2f um (%d wires over %.1f tracks/um)" $band $cut_wires $band_tracks]
puts [format "strip: die %.3f x %.3f um, %.1f to 1" $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
foreach quad $quads {
  set index [path_index [$quad getName] u_quad]
  set x [expr {$quad_x0 + $index * $quad_pitch}]
  place_macro -macro_name [$quad getName] -location [list $x $quad_y] -orientation R0 -exact
  $quad setPlacementStatus FIRM
  puts [format "macro: %s at (%.3f, %.3f) R0" [$quad getName] $x $quad_y]
}

# Payload SRAM k holds logical lanes 4k to 4k+3; S0 and S1 take banks 0
# and 1, S2 and S3 banks 2 and 3. Each x is then moved west onto the
# tracks that keep its pins clear of M5 (pin_clear_x), as in the partition.
set payload_y $y_step
set places [list [list $x_s0 MY] [list $x_s1 MY] [list $x_s2 R0] [list $x_s3 R0]]
foreach sram $payload {
  set bank [path_index [$sram getName] g_sram]
  lassign [lindex $places $bank] x orient
  set x [pin_clear_x [$sram getMaster] $orient $x]
  place_macro -macro_name [$sram getName] -location [list $x $payload_y] -orientation $orient -exact
  $sram setPlacementStatus FIRM
  puts [format "macro: %s at (%.3f, %.3f) %s" [$sram getName] $x $payload_y $orient]
}

set log_y [snap [expr {$die_height - $margin_y - $log_height - $row_halo_y}] $y_step]
set x_log [pin_clear_x [$log_sram getMaster] R0 $x_log]
place_macro -macro_name [$log_sram getName] -location [list $x_log $log_y] -orientation R0 -exact
$log_sram setPlacementStatus FIRM
puts [format "macro: %s at (%.3f, %.3f) R0" [$log_sram getName] $x_log $log_y]

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------
foreach sram [concat $payload [list $log_sram]] {
  reserve_hold_room $sram $row_halo_x
}

# M5 closed at the pin edges
foreach sram [concat $payload [list $log_sram]] {
  close_pin_edge $sram
}

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------
# The reset synchronizers' stages stay plain flops; they have asynchronous
# resets and no scan twin, and test mode bypasses them.
set kept [swap_scan_flops {u_*reset*.stage*} scan_en]
foreach line $kept {
  if {![string match {u_*reset*.stage*} [lindex $line 0]]} {
    error "flop without a scan twin: $line"
  }
}

# ---------------------------------------------------------------------------
# Band pipeline
# ---------------------------------------------------------------------------
# Every signal between the west region and partition k passes two flops in
# the band: relay k, then port k beside the partition. A placer that counts
# wire length alone may put all of the distance on one of the three legs,
# so each stage gets a region: port k in a strip along the partition's
# north edge, relay k halfway between the shared channel's north mouth and
# partition k. Each region is sized for its flops at half density.
set band_y      [expr {$quad_y + $quad_height}]
set channel_x   [expr {$x_s1 + $payload_width + $shared_channel / 2}]
set region_fill 0.5

proc flop_area {prefix} {
  set area 0.0
  set members {}
  foreach inst [[block] getInsts] {
    if {[string match "${prefix}.*" [$inst getName]]} {
      set area [expr {$area + [master_area [$inst getMaster]]}]
      lappend members $inst
    }
  }
  return [list $area $members]
}

proc band_region {name x_low y_low x_high y_high members} {
  set region [odb::dbRegion_create [block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x_low * [dbu])}] [expr {round($y_low * [dbu])}] \
    [expr {round($x_high * [dbu])}] [expr {round($y_high * [dbu])}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
}

foreach quad $quads {
  set index [path_index [$quad getName] u_quad]
  set box [$quad getBBox]
  set quad_low [um [$box xMin]]
  set quad_high [um [$box xMax]]

  lassign [flop_area u_port$index] area members
  set height [snap [expr {$area / $region_fill / ($quad_high - $quad_low)}] $row_height 0 up]
  band_region port$index $quad_low $band_y $quad_high [expr {$band_y + $height}] $members
  puts [format "band: u_port%d, %d cells, %.3f um strip over the partition" $index [llength $members] $height]

  lassign [flop_area u_relay$index] area members
  set height [expr {$band / 3}]
  set width [snap [expr {$area / $region_fill / $height}] $x_step 0 up]
  set middle [expr {($channel_x + ($quad_low + $quad_high) / 2) / 2}]
  set low [snap [expr {$middle - $width / 2}] $x_step $margin_x]
  set y_low [snap [expr {$band_y + $band / 3}] $row_height $margin_y]
  band_region relay$index $low $y_low [expr {$low + $width}] [expr {$y_low + $height}] $members
  puts [format "band: u_relay%d, %d cells, %.3f x %.2f um at x %.3f" $index [llength $members] $width $height $low]
}

# The alignment search gathers the strobes of all sixteen lanes and answers
# every partition with one read enable, so it sits above the channel between
# u_quad1 and u_quad2, as far from u_quad0 as from u_quad3. Its region is
# filled to a third only, since the wires of all sixteen lanes and the
# band's traffic meet there.
set search_fill 0.35
set quad1 [[[block] findInst u_quad1] getBBox]
set quad2 [[[block] findInst u_quad2] getBBox]
set middle [expr {([um [$quad1 xMax]] + [um [$quad2 xMin]]) / 2}]
lassign [flop_area u_align_search] area members
set height [expr {$band / 2}]
set width [snap [expr {$area / $search_fill / $height}] $x_step 0 up]
set low [snap [expr {$middle - $width / 2}] $x_step $margin_x]
set y_low [snap [expr {$band_y + $band / 4}] $row_height $margin_y]
band_region align_search $low $y_low [expr {$low + $width}] [expr {$y_low + $height}] $members
puts [format "band: u_align_search, %d cells, %.3f x %.2f um at x %.3f" [llength $members] $width $height $low]

# The receive enables pass their relay halfway between the west region and
# the search, in the band's relay row, so neither leg spans half the strip.
set search_low $low
lassign [flop_area u_enable_relay] area members
set side [expr {sqrt($area / $region_fill)}]
set height [snap $side $row_height 0 up]
set width [snap $side $x_step 0 up]
set middle [expr {($west_end + $search_low) / 2}]
set low [snap [expr {$middle - $width / 2}] $x_step $margin_x]
set y_low [snap [expr {$band_y + $band / 3}] $row_height $margin_y]
band_region enable_relay $low $y_low [expr {$low + $width}] [expr {$y_low + $height}] $members
puts [format "band: u_enable_relay, %d cells, %.3f x %.2f um at x %.3f" [llength $members] $width $height $low]

set cell_area [std_cell_area]
set macro_area 0.0
foreach inst [concat $quads $payload [list $log_sram]] {
  set macro_area [expr {$macro_area + [master_area [$inst getMaster]]}]
}
puts [format "strip: cells %.1f um2, macros and partitions %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

save_stage 1_floorplan
