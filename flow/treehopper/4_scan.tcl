# ===========================================================================
# 4_scan.tcl : top scan chains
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

# A chain's last flop can stand 800 um from the west edge, so the wire of
# the buffer at its end is left to repair. The buffer itself is kept, since
# the tree stage stitches the chain again behind it.
foreach chain $chains {
  lassign $chain name scan_in scan_out clock flops
  set_dont_touch [[stitch_chain $flops $scan_in $scan_out] getName]
  puts "scan: $name on $clock, [llength $flops] flops"
}
write_chain_record $run_dir/scan_chains.txt $chains
# The tree stage stitches the chains again from this stage's order.
file copy -force $run_dir/scan_chains.txt $run_dir/4_scan.chains.txt

connect_supplies 0
save_stage 4_scan
