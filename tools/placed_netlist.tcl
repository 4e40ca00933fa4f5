# ===========================================================================
# placed_netlist.tcl : laypnr netlist of a layout database
# ===========================================================================
# ODB=LAYOUT.odb NETLIST=OUT.v CHECK_NETLIST=OUT.v CUT_PORTS=PATTERN laypnr -exit tools/placed_netlist.tcl

read_db $::env(ODB)
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Physical-only cells
# ---------------------------------------------------------------------------
# Taps, fillers and the like have no signal pin and no Liberty cell.
set physical [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    dict set physical [$master getName] 1
  }
}
set physical [dict keys $physical]
puts "netlist: physical-only cells left out: $physical"

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
write_verilog -remove_cells $physical $::env(NETLIST)

# ---------------------------------------------------------------------------
# Copy for the equivalence check
# ---------------------------------------------------------------------------
# The scan outputs carry the chains that layout stitched, where the RTL ties
# them low, so the copy loses those ports. Their drivers stay on wires. The
# layout keeps port nets from repair with dont_touch, which the copy lifts.
set cut 0
foreach bterm [$block getBTerms] {
  if {[string match $::env(CUT_PORTS) [$bterm getName]]} {
    if {[$bterm getNet] ne "NULL"} {
      [$bterm getNet] setDoNotTouch 0
    }
    odb::dbBTerm_destroy $bterm
    incr cut
  }
}
if {$cut == 0} {
  error "no port matches $::env(CUT_PORTS)"
}
puts "netlist: $cut ports matching $::env(CUT_PORTS) taken off the check's copy"
write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
