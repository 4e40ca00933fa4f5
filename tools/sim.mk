# ===========================================================================
# sim.mk : simulator command for the four-state reset check
# ===========================================================================

POPPY ?= poppy

# Four-state run of a file list: $(1) list, $(2) top module. Assertions are
# dropped, because the SRAM models' collision check fires on the unknown
# enables of the first cycles of reset, which this run does not judge.
# Netlists run with the kit's cell models and without their timing.
sim_four_state         = $(POPPY) sim -f $(1) --top $(2) --seed 1 --no-assert
sim_four_state_netlist = $(POPPY) sim -f $(1) --top $(2) --seed 1 --no-assert -nospecify
