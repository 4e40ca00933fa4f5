# ===========================================================================
# settings.tcl : kit, libraries and stage settings for both levels
# ===========================================================================

# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------
set design     $::env(DESIGN)
set run_dir    $::env(RUN_DIR)
set threads    [expr {[info exists ::env(PNR_THREADS)] ? $::env(PNR_THREADS) : 4}]
set_thread_count $threads
file mkdir $run_dir

# The router's own commands stand behind procedures of the hooks file,
# which the place-and-route command names.
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

# ---------------------------------------------------------------------------
# Kit
# ---------------------------------------------------------------------------
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

set tech_lef     $lef_dir/asap7_tech_1x_201209.lef
set site         asap7sc7p5t
set row_height   0.27
set site_width   0.054
set tap_master   TAPCELL_ASAP7_75t_R

# Flavours read for every corner; the netlist may use any of them.
set vt_flavours  {R L SL}
set vt_names     {R RVT L LVT SL SLVT}

set macro_masters {fakeregfile_128x64 fakeram_256x128 fakeram_256x64}

# Corner name, Liberty corner tag
set corners {
  ss SS
  tt TT
  ff FF
}

proc cell_lef_files {} {
  global lef_dir vt_flavours
  set files {}
  foreach vt $vt_flavours {
    lappend files $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  return $files
}

proc liberty_files {tag} {
  global lib_dir vt_flavours vt_names
  set files {}
  foreach vt $vt_flavours {
    set name [dict get $vt_names $vt]
    foreach group {AO OA SIMPLE} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${name}_${tag}_nldm_211120.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${name}_${tag}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${name}_${tag}_nldm_220123.lib
  }
  return $files
}

# The kit has only typical views of the SRAMs, so every corner reads them.
proc macro_liberty_files {} {
  global lib_dir macro_masters
  set files {}
  foreach master $macro_masters {
    lappend files $lib_dir/$master.lib
  }
  return $files
}

proc macro_lef_files {} {
  global lef_dir macro_masters
  set files {}
  foreach master $macro_masters {
    lappend files $lef_dir/$master.lef
  }
  return $files
}

# The top reads the partition by its abstract and the timing view of the
# corner.
if {$design eq "treehopper"} {
  set block_views      $::env(BLOCK_VIEWS)
  set extra_lefs       [list $block_views/lane_quad.lef]
  set extra_libs(SS)   [list $block_views/lane_quad_slow.lib]
  set extra_libs(TT)   [list $block_views/lane_quad_typical.lib]
  set extra_libs(FF)   [list $block_views/lane_quad_fast.lib]
}

# ---------------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------------
# Partition M1 to M6, top M1 to M7. M1 carries only cell pins and rails.
set signal_layers(lane_quad)  {M2 M6}
set signal_layers(treehopper) {M2 M7}
set clock_layers(lane_quad)   {M4 M6}
set clock_layers(treehopper)  {M4 M7}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set start_utilization 0.54
set place_density     0.62
set tap_distance      25

# Rows stop this far from a macro (x, y); tapcell cuts them.
set macro_row_halo    {1.08 0.54}

# Low-drive and scan cells stay out of repair; scan flops enter by swap.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# Share of each layer's global routing capacity held back for detailed
# routing. M5 and M6 carry no cell pins, and over the SRAMs (which close M1
# to M4) they are the only layers, so they keep back less. Wires that cross
# lane 1's SRAM near the middle of the partition have M6 alone, and any
# reserve there left one or two gcell edges over capacity. The top's band
# holds few cell pins for its wires, and with 25% to 15% held back on M2 to
# M4, 30 to 2 gcell edges stayed one track over.
set route_adjustments(lane_quad)  {M2-M4 0.22 M5 0.10 M6 0.0}
set route_adjustments(treehopper) {M2-M4 0.10 M5 0.10 M6 0.0 M7 0.10}

# Electrical repair on the global routes. At the top it buffered 14,000
# nets that broke no limit (three did), for edges that it wanted sharper
# near the partitions, and took the route from 20 gcell edges over capacity
# to 42; the top repairs timing alone there, and its limits at placement
# and on the routed wires.
set groute_repair_design(lane_quad)  1
set groute_repair_design(treehopper) 0

# Detailed routing starts only from global routes whose setup WNS (ps) is
# above this, about 2% of the period.
set route_entry_slack -18
set route_iterations  64

# Filler cells, plain ones only: they hold nothing but the rails. Each
# flavour is given, since a gap takes the flavour of the cells beside it.
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------
set setup_corner    ss
set ocv_derate      0.05
set macro_derate    0.10

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# LVT buffers, as the flops, in the partition; SLVT at the top, whose tree
# spans the strip: there the builder's SLVT tree reached the registers at
# 174 to 415 ps at SS, where LVT took 255 to 494 ps from the same scripts
# (layouts t26 and t25). The top's leaves also take up to 36 registers
# rather than 24, which no fanout limit forbids, for fewer levels. At 48 a
# leaf the placement of layout t33 filled 40 leaves to 48 registers at 59
# ps of slew, the slew limit, which cost a twelfth level: the routed slow
# view reached the latest register at 430.2 ps, against 369.4 ps with 36 a
# leaf (t34). Skew and slew in ps at the slow corner; the typical corner's
# clock slew limit is 60 ps.
set clock_vt(lane_quad)  L
set clock_vt(treehopper) SL
set clock_buffers       [lmap cell {BUFx4 BUFx8 BUFx12f} {string cat $cell _ASAP7_75t_ $clock_vt($design)}]
set clock_root_buffer   BUFx16f_ASAP7_75t_$clock_vt($design)
set clock_max_skew      30
set clock_max_slew      60
set clock_cluster_sizes {lane_quad 24 treehopper 36}
set clock_cluster_size  [dict get $clock_cluster_sizes $design]
set sram_clock_buffer   BUFx12f_ASAP7_75t_L

# Clocks whose tree is leveled with another clock's at the registers that
# they exchange data with (the top's register bridge). The tree is delayed
# by a chain of these buffers at its port, each about this much (ps) at SS.
set leveled_clocks(lane_quad)  {}
set leveled_clocks(treehopper) {aclk clk}

# Hardened blocks whose registers are leveled with the design's own on the
# global routes, by buffers in front of their clock pins. The tree builder
# levels them by their insertion delay at placement, where the top's
# leaves read some 50 ps faster than routed.
set leveled_blocks(lane_quad)  {}
set leveled_blocks(treehopper) {lane_quad clk clk}
set clock_delay_buffer  BUFx4_ASAP7_75t_L
set clock_delay_step    15

# The SRAMs are clocked this far ahead of the registers' mean at the slow
# corner, found on tree nets within the reach (um) of their clock pins. The
# top's tree is deeper and sparser at the arrival sought, so it reaches
# further.
set sram_clock_lead              60
set sram_clock_buffer_delay      25
set sram_clock_reach(lane_quad)  20
set sram_clock_reach(treehopper) 60

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# The top repairs slews to 280 ps against Liberty's 320 ps at SS. Sign-off's
# own extraction read three routed slews of the top at 370 ps, where the
# router read them within the limit.
set max_slew(treehopper) 280

# The top's scan enable tree is repaired with its case lifted: held at 0,
# its slews went unseen, and sign-off read 460 ps at scan enables.
set lifted_cases(treehopper) {scan_en}

# Margins in ps. Hold inside a block reads 4 to 6 ps worse in flat timing
# than alone, so the partition's hold margin carries that. The top's paths
# end at registers of its own or at a partition's port flops, and it keeps
# 5 ps; at 10 ps its global route took 3,300 hold cells, most of them on
# paths that already met hold.
set setup_margin             5
set hold_margin(lane_quad)   10
set hold_margin(treehopper)  5
set hold_buffer_percent      20

# Hold margins on the global routes. The top repairs only what misses
# there, and takes its margin on the extracted wires of the routed repair:
# with 5 ps, its global route put 2,932 hold cells on ends whose misses
# came to 55 ps in all at FF, most of them on ends that already met hold,
# and with 0 the repair still padded 1,209 ends that met hold narrowly
# (2,211 cells). A margin just under 0 leaves that padding out.
set groute_hold_margin(lane_quad)  $hold_margin(lane_quad)
set groute_hold_margin(treehopper) -1

# On extracted wires the routed design is repaired to these margins. The
# sign-off extraction read the top's worst path (a reversal input crossing
# the strip) 6 ps worse than the router's own in layout t18, so the top
# repairs setup up to 15 ps.
set routed_setup_margin(lane_quad)  2
set routed_setup_margin(treehopper) 15
set routed_hold_margin              5

# Hold repair may use the kit's delay cells, which the bar on weak cells
# above keeps out. They take about a fifth less area than buffers.
set hold_delay_cells    {HB*}
