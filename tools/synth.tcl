# ===========================================================================
# synth.tcl : gatesyn synthesis of one level at the slow corner
# ===========================================================================
# gatesyn tools/synth.tcl TOP OUT_DIR SDC MACRO_LIBS BLACK_BOXES RTL_FILE..

lassign $argv top out_dir sdc macro_libs black_boxes
set rtl_files [lrange $argv 5 end]
file mkdir $out_dir
set_thread_count 4

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# The first library sets the units (ps, fF), so the standard cells come first
# and the macros, whose views are in ns and pF, come last. LVT and SLVT cells
# are mixed; the RVT buffers are read only for the port driver of the SDC.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set libs {}
foreach vt {LVT SLVT} {
  lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend libs $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
lappend libs $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach lib $macro_libs {
  lappend libs $lib
}
read_liberty {*}$libs

set channel [open $out_dir/libs.txt w]
puts $channel [join $libs \n]
close $channel

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
flow_source $platform/setRC.tcl

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------
# DFFHQx4 and DFFLQx4 have no scan twin, and layout swaps every other flop
# for its SDFH or SDFL twin. Scan flops and clock gates come only from the
# RTL and from layout. The weak xp and x1p sizes are barred as in the
# platform's flow.
set_dont_use {
  *_ASAP7_75t_R
  DFFHQx4_* DFFLQx4_*
  SDF* ICG*
  DHLx* DLLx*
  *x1p*_ASAP7* *xp*_ASAP7*
}

# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------
# Registers keep their names, values and polarity, so the sign-off
# comparison with the RTL can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
set read_options [list -top $top]
foreach box $black_boxes {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

# Clock gates stay as written, the always-enabled ones too, and so do the
# reset synchronizers' test-mode bypass cells
set kept_cells [get_cells -hierarchical {*u_icg *u_bypass *u_bypass_inv}]
if {[llength $kept_cells]} {
  set_dont_touch $kept_cells
}

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

write_netlist $out_dir/synth.v
write_register_record $out_dir/registers.tsv

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
report_results                  > $out_dir/results.rpt
report_cell_usage               > $out_dir/cells.rpt
report_estimate -path_count 4   > $out_dir/estimate.rpt
report_checks -path_count 20    > $out_dir/paths.rpt
report_check_types -violators   > $out_dir/checks.rpt

# Threshold voltage shares; the specification allows at most 35% SLVT
set counts [dict create LVT 0 SLVT 0 RVT 0 other 0]
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  switch -glob -- $ref {
    *_ASAP7_75t_SL { dict incr counts SLVT }
    *_ASAP7_75t_L  { dict incr counts LVT }
    *_ASAP7_75t_R  { dict incr counts RVT }
    default        { dict incr counts other }
  }
}
set total 0
foreach count [dict values $counts] {
  incr total $count
}
set channel [open $out_dir/vt.rpt w]
dict for {vt count} $counts {
  puts $channel [format "%-6s %7d  %5.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $channel [format "%-6s %7d" total $total]
close $channel

set slvt_share [expr {100.0 * [dict get $counts SLVT] / max($total, 1)}]
if {$slvt_share > 35.0} {
  puts stderr [format "synth.tcl: SLVT is %.1f%% of the cells, above the 35%% limit" $slvt_share]
  exit 1
}
