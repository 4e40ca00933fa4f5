# ===========================================================================
# flat_timing.tcl : one mode and corner of the flat hierarchy
# ===========================================================================

set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set top       $::env(TOP)
set partition $::env(PARTITION)
set top_dir   $::env(TOP_DIR)
set part_dir  $::env(PARTITION_DIR)
set corner    $::env(CORNER)
set mode      $::env(MODE)
set sdc       $::env(SDC)
set reports   $::env(REPORT_DIR)
set clocks    [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "propagated"}]

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
suppress_msg 1212
# The cells come first, because the first library sets the units and the
# SRAM views are in ns. The kit has typical SRAM views alone.
foreach flavour {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
foreach master {fakeregfile_128x64 fakeram_256x128 fakeram_256x64} {
  read_liberty $lib_dir/$master.lib
}

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------
read_verilog $part_dir/layout/final.v
read_verilog $top_dir/layout/final.v
link_design $top

set instances [lmap cell [get_cells * -filter "ref_name == $partition"] { get_full_name $cell }]
if {[llength $instances] == 0} {
  error "$top holds no instance of $partition"
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# A flat layout's SPEF may name its hierarchy divider '|', since '/' is then
# part of the names, so each file is read with its own divider.
proc read_with_divider {file args} {
  set divider /
  set input [open $file]
  while {[gets $input line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} { break }
    if {[string match "*D_NET*" $line]} { break }
  }
  close $input
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}

proc read_parasitics {} {
  global top_dir part_dir corner instances
  read_with_divider $top_dir/parasitics/$corner.spef
  foreach instance $instances {
    read_with_divider $part_dir/parasitics/$corner.spef -path $instance
  }
}
read_parasitics

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The top's SDC places its port budgets at the mean clock arrival of the
# built tree, which the helper that it sources measures once this is set.
# Ideal clocks serve only a layout that has no tree yet.
set ::clock_tree_built [expr {$clocks eq "propagated"}]
source $sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation

# The partition's own constraints derate its deskew SRAMs by 10%, since
# they have a typical view alone, and the top's SDC does not name them.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeregfile_128x64]

# The SDC's arrival queries fix each net's reduced model, which its later
# loads do not reach, so the parasitics are read once more.
read_parasitics

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------
set stem $reports/${mode}_$corner
report_checks -path_delay max -group_path_count 10 -digits 1 > $stem.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $stem.hold.rpt
report_tns -digits 1 > $stem.tns.rpt

set setup [worst_slack -max]
set hold  [worst_slack -min]
puts [format "RESULT %s %s %.1f %.1f" $mode $corner $setup $hold]
