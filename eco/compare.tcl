# ===========================================================================
# compare.tcl : nets and registers of the partition that the change touches
# ===========================================================================
# yosys -c eco/compare.tcl, with FROZEN_SRC, PATCHED_SRC, FILES and OUT set

set files  $::env(FILES)
set out    $::env(OUT)
set models {rtl/lib/models/ICGx1_ASAP7_75t_R.sv rtl/lib/models/fakeregfile_128x64.sv}

# ---------------------------------------------------------------------------
# Both versions, flattened to cells
# ---------------------------------------------------------------------------
# The deskew SRAM stays a box, and each clock gate's latch becomes a flop,
# so both versions reduce to flops and logic.
proc elaborate {root name} {
  set sources {}
  foreach file [concat $::models $::files] {
    lappend sources $root/$file
  }
  yosys read_slang --top lane_quad --blackboxed-module fakeregfile_128x64 {*}$sources
  yosys hierarchy -top lane_quad
  yosys proc
  yosys flatten
  yosys memory -nomap
  yosys async2sync
  yosys opt_clean
  yosys rename lane_quad $name
  yosys design -stash $name
}

elaborate $::env(FROZEN_SRC) frozen
elaborate $::env(PATCHED_SRC) patched

# ---------------------------------------------------------------------------
# Registers of both versions
# ---------------------------------------------------------------------------
# Flops are listed by the names of the RTL registers that they hold
proc register_names {name} {
  yosys design -load $name
  yosys tee -q -o $::out/$name.txt select -list t:\$dff
  set channel [open $::out/$name.txt]
  set names {}
  foreach line [split [read $channel] \n] {
    if {[regexp {\$driver\$(.*)$} $line -> register]} {
      lappend names $register
    }
  }
  close $channel
  return [lsort -unique $names]
}

set frozen_registers  [register_names frozen]
set patched_registers [register_names patched]

# ---------------------------------------------------------------------------
# Nets whose function changed
# ---------------------------------------------------------------------------
# Every net of one name in both versions is proved equal, with the other
# such nets as cut points, so the unproven ones are where the change enters.
# The pass names the two versions gold and gate.
yosys design -reset
yosys design -copy-from frozen -as frozen frozen
yosys design -copy-from patched -as patched patched
yosys equiv_make frozen patched equiv
yosys hierarchy -top equiv
yosys equiv_simple
yosys tee -q -o $out/equiv_status.txt equiv_status

set changed {}
set channel [open $out/equiv_status.txt]
foreach line [split [read $channel] \n] {
  if {[regexp {Unproven \$equiv \S+ \\(\S+)_gold(?: (\[\d+\]))?} $line -> net bit]} {
    lappend changed $net$bit
  }
}
close $channel

# ---------------------------------------------------------------------------
# Registers behind the changed nets
# ---------------------------------------------------------------------------
# The forward cones stop at flops, SRAMs and clock pins, and list the flops,
# the clock gate enables and the SRAM write enable that they reach.
yosys design -load patched
set stops {%co*:-$dff[Q,CLK]:-$ff[Q]:-$mem_v2:-fakeregfile_128x64}
set ends  {t:$dff w:*u_gate.en w:*u_copy_gate.en w:*u_sram.wr_en %u %u %u}
yosys tee -q -o $out/cone_rx.txt select -list \
  {w:g_lane[0].u_rx.skp_final} {w:g_lane[0].u_rx.events} %u {*}$stops {*}$ends %i
yosys tee -q -o $out/cone_deskew.txt select -list \
  {w:g_lane[0].u_deskew.skp_end} {*}$stops {*}$ends %i

proc cone {file} {
  set channel [open $file]
  set names {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^patched/(\$driver\$)?([^$].*)$} $line -> driver name]} {
      lappend names [string map {g_lane[0]. {}} $name]
    }
  }
  close $channel
  return [lsort -dictionary $names]
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set report [open $out/compare.txt w]
puts $report "nets whose function changed:"
foreach net [lsort -dictionary $changed] {
  puts $report "  $net"
}
puts $report "registers added:"
foreach register $patched_registers {
  if {$register ni $frozen_registers} {
    puts $report "  $register"
  }
}
puts $report "registers removed:"
foreach register $frozen_registers {
  if {$register ni $patched_registers} {
    puts $report "  $register"
  }
}
puts $report "behind skp_final and events of lane 0's u_rx (every lane alike):"
foreach name [cone $out/cone_rx.txt] {
  puts $report "  $name"
}
puts $report "behind skp_end of lane 0's u_deskew (every lane alike):"
foreach name [cone $out/cone_deskew.txt] {
  puts $report "  $name"
}
close $report
