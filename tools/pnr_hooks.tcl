# ===========================================================================
# pnr_hooks.tcl : laypnr commands behind the layout flow's procedures
# ===========================================================================

# ---------------------------------------------------------------------------
# Routed repair
# ---------------------------------------------------------------------------
# Sizes and buffers cells on extracted wires, legalizes them, routes their
# nets again and extracts, undoing rounds that lose.
proc repair_on_routes {setup_margin hold_margin rules_file iterations} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules_file] \
    -route_args [list -droute_end_iter $iterations]
}

# ---------------------------------------------------------------------------
# Wiring trace
# ---------------------------------------------------------------------------
# Opens, dead ends, rings and joints by metal alone; returns their count.
proc wiring_faults {} {
  return [check_wiring]
}

# ---------------------------------------------------------------------------
# Noise cures
# ---------------------------------------------------------------------------
# Turns off the router's cures of nets that switching neighbours could
# disturb (buffers that sharpen edges on nets into, over and among hardened
# blocks). The sign-off timing has no crosstalk term and no limit asks for
# them. The setting is kept in the database, so later stages keep it.
proc leave_out_noise_cures {} {
  set_signoff_parts -noise_cures 0
}
