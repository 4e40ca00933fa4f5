# ===========================================================================
# 7_eco.tcl : late change edited, placed and routed globally
# ===========================================================================

source flow/common/settings.tcl
source flow/common/procs.tcl
source flow/lane_quad_eco/eco_logic.tcl

read_libraries SS
read_db $::env(CLOSED_DIR)/9_finish.odb
set_routing_layers -signal [join $signal_layers($design) -] -clock [join $clock_layers($design) -]
foreach {layer adjustment} $route_adjustments($design) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set start_cells 0
foreach inst [[block] getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} { incr start_cells }
}

# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------
# Fillers leave the rows free for the new cells and come back at the finish
# stage. The global router follows every edit from here to its end.
remove_fillers
global_route -start_incremental

eco_index_registers
set records [eco_read_chains $::env(CLOSED_DIR)/scan_chains.txt]
foreach lane {0 1 2 3} {
  set flops [eco_receive_checker $lane]
  eco_deskew_buffer $lane
  set records [eco_stitch $lane $flops $records]
}
eco_write_chains $run_dir/scan_chains.txt $records
puts "eco: [llength $eco_new_insts] cells added, [llength $eco_removed_insts] removed ($eco_removed_insts)"

# ---------------------------------------------------------------------------
# Legal placement
# ---------------------------------------------------------------------------
# Every cell of the closed layout is locked while the new ones are
# legalized, so that only they move.
eco_place_new
set locked {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $eco_new_insts $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# Nets whose pins changed lose their wires, so that detailed routing draws
# them again from the new guides.
set unwired 0
dict for {name net} $eco_touched_nets {
  if {[[block] findNet $name] eq "NULL"} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "eco: wires of $unwired nets removed, [dict size $eco_touched_nets] nets touched"
global_route -end_incremental -congestion_report_file $run_dir/7_eco.congestion.rpt

connect_supplies
puts "eco: $start_cells cells in the closed layout, fillers aside"
save_stage 7_eco
