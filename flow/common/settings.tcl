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
# Timing
# ---------------------------------------------------------------------------
set setup_corner    ss
set ocv_derate      0.05
set macro_derate    0.10
