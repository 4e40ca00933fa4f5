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
# Scan flops
# ---------------------------------------------------------------------------
# The partition has no synchronizer, so every flop becomes a scan flop. The
# swap comes before the outline, so the starting utilization counts the scan
# flops that are placed.
set kept [swap_scan_flops {} scan_en]
if {[llength $kept] > 0} {
  error "[llength $kept] flops have no scan twin"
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
# Its x keeps the pins clear of the M5 tracks (pin_clear_x), which is not
# the site grid. Of the four places in each 0.144 um, only that one routed
# with no violation at the pin edges.
set sram_y [snap [expr {$margin + ($core_height - $sram_height) / 2}] 2.16]
foreach sram $srams {
  set lane [path_index [$sram getName] g_lane]
  if {$lane < 0 || $lane > 3} {
    error "[$sram getName]: no lane index in its path"
  }
  set east [expr {$margin + ($lane + 1) * $column}]
  set x [pin_clear_x $sram_master R0 [expr {$east - $sram_width}]]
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

# M5 closed at the pin edges
foreach sram $srams {
  close_pin_edge $sram
}

save_stage 1_floorplan
