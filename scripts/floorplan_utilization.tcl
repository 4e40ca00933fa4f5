# ===========================================================================
# floorplan_utilization.tcl : partition utilization at the floorplan
# ===========================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set design       $::env(DESIGN)
set def_file     $::env(DEF)
set target       $::env(TARGET_PCT)
set tolerance    $::env(TOLERANCE_PCT)

proc verdict {ok text} {
  global design
  puts "[expr {$ok ? "PASS" : "FAIL"}] floorplan utilization $design: $text"
  exit [expr {!$ok}]
}

if {![file exists $def_file]} {
  verdict 0 "no floorplan ($def_file)"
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
read_def $def_file

# ---------------------------------------------------------------------------
# Areas
# ---------------------------------------------------------------------------
# Cells and macros over the core, as placed at the floorplan. Tap, filler
# and decap cells are left out, so a later stage's DEF gives the same figure.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { continue }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

verdict [expr {abs($utilization - $target) <= $tolerance}] \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %g%% +- %g" \
    $utilization $cell_area $macro_area $core_area $target $tolerance]
