# ===========================================================================
# 5_place.tcl : top timing-driven placement
# ===========================================================================

source flow/common/settings.tcl
source flow/common/procs.tcl

open_stage 4_scan
read_constraints $::env(SDC)
set_layer_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers(treehopper) -] -clock [join $clock_layers(treehopper) -]

check_constrained

# The router's cures of nets that neighbours could disturb stay out from
# here on (hooks file): sign-off's timing has no crosstalk term, and in
# layout t24 they were 2,020 of the top's 2,098 buffers of the routed
# repair, on band nets whose edges broke no limit.
leave_out_noise_cures

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------
# The band's placement regions hold each pipeline stage to its place in
# the first pass. They are then lifted, and a second pass from those places
# spreads the cells at their edges, where the global route ended a track
# over on columns of gcell edges.
# PLACE_SEED draws another placement of the same netlist, to judge how far
# a path's slack depends on the draw
set place_seed [expr {[info exists ::env(PLACE_SEED)] ? $::env(PLACE_SEED) : 1}]
# Each pass buffers and sizes twice for timing, at overflows of about 0.3
# and 0.18, and keeps only the second: kept from 0.3 on, while the band's
# cells were still spread out, they were 9,795 buffers in release run r3,
# most of which the tree stage's setup repair took out again. Kept from
# neither (layout t20), the repair at placement put 10,334 buffers into the
# packed band, and the global route then read setup 190 ps short and
# overflowed.
# scan_en is left alone while the placer buffers, for the tree below, and
# the chains' end buffers, which the tree stage stitches behind, are kept
# through placement.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -skip_initial_place -keep_resize_below_overflow 0.2 \
  -density $place_density -random_seed $place_seed
remove_regions
global_placement -timing_driven -incremental -keep_resize_below_overflow 0.2 \
  -density $place_density -random_seed $place_seed
unset_dont_touch [get_nets scan_en]

# The placer's buffers on the ports' own nets go again: port buffering
# follows, the port nets are then kept as they are, and repair buffers the
# rest. Kept (layout t27), scan_in[12] and scan_in[3] reached their first
# buffers 300 to 370 um from their pins and read slews of 400 to 490 ps.
# Kept from the placer's buffering instead (t28 and t29), the ports' nets
# changed the placement, and the global route had 7.3% of the die above
# capacity against 4.5%.
remove_port_net_buffers

# ---------------------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------------------
# The tree is built on the loads' placed positions and kept from repair,
# which had replaced a tree built before this placement with one of 12
# loads a leaf. The partitions' scan_en pins join the leaves like any other
# load. Above the leaves each buffer drives at most four, so that the span
# of a level shrinks by about as much as the load count; with 24 loads on
# every level the root's wire spanned the strip, and its loads saw edges of
# 1 ns.
# The root stands by the port on the west edge, since the port's net is
# kept as it is from buffering on: at the middle of its loads, 400 um away,
# its input saw an edge of 1.2 ns.
set tree [build_buffer_tree scan_en BUFx4_ASAP7_75t_L 24 scan_en_tree 4]
foreach buffer $tree {
  set_dont_touch [$buffer getName]
}
set box [[[block] findBTerm scan_en] getBBox]
[lindex $tree end] setLocation [expr {[$box xMax] + round(2.0 * [dbu])}] [$box yMin]

# The chains' end buffers may now be sized and their wires to the
# scan_out pins buffered: kept as placed, one drove 500 um of wire to its
# pin at a slew of 730 ps (t27).
foreach buffer [get_cells scan_out_*_buf] {
  unset_dont_touch $buffer
}

# ---------------------------------------------------------------------------
# Ports and electrical repair
# ---------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports
keep_port_nets
lift_case_analysis
repair_design
read_constraints $::env(SDC)

# ---------------------------------------------------------------------------
# Legal placement
# ---------------------------------------------------------------------------
detailed_placement
check_placement -verbose
estimate_parasitics -placement

connect_supplies
report_placed_timing $run_dir/5_place
save_stage 5_place
