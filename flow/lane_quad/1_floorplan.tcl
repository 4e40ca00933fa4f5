# ===========================================================================
# 1_floorplan.tcl : lane quad outline, deskew SRAMs and scan flops
# ===========================================================================

source flow/common/settings.tcl
source flow/common/procs.tcl

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
read_physical
read_libraries SS
read_verilog $::env(NETLIST)
link_design lane_quad
read_constraints $::env(SDC)

set srams [macro_insts fakeregfile_128x64]
if {[llength $srams] != 4} {
  error "expected 4 deskew SRAMs, found [llength $srams]"
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# The strip's height is fixed by the PHY row and the trace engine, so the
# partition keeps a height of 75 um and its width follows from the area.
set margin      1.08
set die_height  75.06
set core_height [expr {$die_height - 2 * $margin}]
set column_step 0.432

set sram_master [[lindex $srams 0] getMaster]
set sram_width  [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]
set cell_area   [std_cell_area]
set macro_area  [expr {4 * [master_area $sram_master]}]
set core_need   [expr {($cell_area + $macro_area) / $start_utilization}]
set column      [snap [expr {$core_need / $core_height / 4}] $column_step 0 nearest]
set core_width  [expr {4 * $column}]
set die_width   [expr {$core_width + 2 * $margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

puts "outline: standard cells           [format %9.1f $cell_area] um2"
puts "outline: 4 x fakeregfile_128x64   [format %9.1f $macro_area] um2"
puts "outline: core at [format %.0f%% [expr {100 * $start_utilization}]]           [format %9.1f $core_need] um2"
puts "outline: core height              [format %9.2f $core_height] um"
puts "outline: lane column              [format %9.3f $column] um"
puts "outline: core                     [format %9.3f $core_width] x [format %.2f $core_height] um"
puts "outline: die                      [format %9.3f $die_width] x [format %.2f $die_height] um"
puts "outline: starting utilization     [format %9.1f%% [expr {100 * $utilization}]]"

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# ---------------------------------------------------------------------------
# Deskew SRAMs
# ---------------------------------------------------------------------------
# Lane j's SRAM stands upright at the east side of column j with its pins
# facing west into the lane's logic. Its y is a multiple of 2.16 um, where
# the rows (0.27 um) and the M4 tracks of its pins (0.048 um) meet.
#
# Its x puts the centre of its M4 pins on an M3 track, with no M5 track
# over a pin or within 9 nm of one, which is not the site grid. The pins are
# 0.024 um wide at 0.144 um pitch. With a track just beside them the router
# reached each pin through a via whose M4 overhung the macro's rails, which
# left 450 to 1,400 violations at the four pin edges; of the four places in
# each 0.144 um, only this one routed clean.
set sram_y [snap [expr {$margin + ($core_height - $sram_height) / 2}] 2.16]
set pin_box    [[$sram_master findMTerm {rdata_out[0]}] getBBox]
set pin_low    [um [$pin_box xMin]]
set pin_high   [um [$pin_box xMax]]
set pin_centre [expr {($pin_low + $pin_high) / 2}]
lassign [track_pattern M3] m3_origin m3_step
lassign [track_pattern M5] m5_origin m5_step
set clearance  0.009
foreach sram $srams {
  set lane [path_index [$sram getName] g_lane]
  if {$lane < 0 || $lane > 3} {
    error "[$sram getName]: no lane index in its path"
  }
  set east [expr {$margin + ($lane + 1) * $column}]
  set x [snap [expr {$east - $sram_width}] $m3_step [expr {$m3_origin - $pin_centre}]]
  for {set tries 0} {$tries < 4} {incr tries} {
    set low [expr {$x + $pin_low}]
    set high [expr {$x + $pin_high}]
    set west_track [snap [expr {$low - $clearance}] $m5_step $m5_origin down]
    set east_track [snap [expr {$high + $clearance}] $m5_step $m5_origin up]
    if {$west_track + $m5_step > $east_track - 1e-6} { break }
    set x [expr {$x - $m3_step}]
  }
  if {$tries == 4} {
    error "[$sram getName]: no place with its pins clear of the M5 tracks"
  }
  place_macro -macro_name [$sram getName] -location [list $x $sram_y] -orientation R0 -exact
  $sram setPlacementStatus FIRM
  puts [format "sram: lane %d %s at (%.3f, %.3f) R0" $lane [$sram getName] $x $sram_y]
}

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------
# The rows stop short of each SRAM (cut with the taps), and a strip on its
# pin side is kept for hold buffers.
lassign $macro_row_halo row_halo_x row_halo_y
foreach sram $srams {
  reserve_hold_room $sram $row_halo_x
}

# M5 is closed over the first 0.06 um of each SRAM, which holds the first M5
# track inside its pin edge. The macro closes M1 to M3 under its pins, so a
# pin can only be reached on M4 or from M5, and a via on that track overhung
# the macro's M4 rails; three such pins were left with violations. The pins
# are then reached on M4 from the west, or from the M5 track just outside.
set m5_layer [[ord::get_db_tech] findLayer M5]
set pin_edge_width [expr {round(0.06 * [dbu])}]
foreach sram $srams {
  set box [$sram getBBox]
  odb::dbObstruction_create [block] $m5_layer [$box xMin] [$box yMin] \
    [expr {[$box xMin] + $pin_edge_width}] [$box yMax]
}

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------
# The partition has no synchronizer, so every flop becomes a scan flop.
set kept [swap_scan_flops {} scan_en]
if {[llength $kept] > 0} {
  error "[llength $kept] flops have no scan twin"
}

set cell_area [std_cell_area]
puts "outline: utilization with scan    [format %9.1f%% [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]"

save_stage 1_floorplan
