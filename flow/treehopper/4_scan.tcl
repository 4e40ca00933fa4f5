# ===========================================================================
# 4_scan.tcl : top scan chains and scan enable tree
# ===========================================================================

source flow/common/settings.tcl
source flow/common/procs.tcl

open_stage 3_power
read_constraints $::env(SDC)
set_layer_parasitics

# ---------------------------------------------------------------------------
# First placement
# ---------------------------------------------------------------------------
# PLACE_SEED draws another placement of the same netlist, to judge how far
# a path's slack depends on the draw
set place_seed [expr {[info exists ::env(PLACE_SEED)] ? $::env(PLACE_SEED) : 1}]
global_placement -density $place_density -random_seed $place_seed

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------
# The partitions' chains use scan_in[15:0]. The top's own flops form four
# chains on clk, of equal length west to east along the strip, on
# scan_in[19:16], and one on aclk on scan_in[20], so no chain crosses a
# domain.
set by_clock [dict create clk {} aclk {}]
foreach inst [scan_flops] {
  set clock [flop_clock $inst]
  if {![dict exists $by_clock $clock]} {
    error "[$inst getName] is clocked by $clock"
  }
  dict lappend by_clock $clock $inst
}

set chains {}
set index 16
foreach group [split_by_x [dict get $by_clock clk] 4] {
  lappend chains [list chain$index "scan_in\[$index\]" "scan_out\[$index\]" clk [order_chain $group 2.7]]
  incr index
}
lappend chains [list chain20 "scan_in\[20\]" "scan_out\[20\]" aclk [order_chain [dict get $by_clock aclk] 2.7]]

# A chain's last flop can stand 800 um from the west edge, so the buffer
# at its end is left to repair, which sizes it and buffers the wire.
foreach chain $chains {
  lassign $chain name scan_in scan_out clock flops
  stitch_chain $flops $scan_in $scan_out
  puts "scan: $name on $clock, [llength $flops] flops"
}
write_chain_record $run_dir/scan_chains.txt $chains

# ---------------------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------------------
# The partitions' scan_en pins join the tree's leaves like any other load.
# Above the leaves each buffer drives two, so that no level spans more than
# half of what the one above it does; with 24 loads on every level the
# root's wire spanned the strip, and its loads saw edges of 1 ns. The tree
# is left to repair, since the placement that follows spreads some leaves'
# loads apart (the north output flops' scan enables read 350 ps).
build_buffer_tree scan_en BUFx4_ASAP7_75t_L 24 scan_en_tree 2

connect_supplies 0
save_stage 4_scan
