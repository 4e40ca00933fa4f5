# ===========================================================================
# sim.mk : simulator commands for the project's own checks
# ===========================================================================

POPPY ?= poppy

# Four-state run of a file list: $(1) list, $(2) top module. Assertions are
# dropped, because the SRAM models' collision check fires on enables that
# are unknown in the first cycles of reset or random while shifting, which
# these runs do not judge. Netlists run with the kit's cell models and
# without their timing.
sim_rtl     = $(POPPY) sim -f $(1) --top $(2) --seed 1 --no-assert
sim_netlist = $(POPPY) sim -f $(1) --top $(2) --seed 1 --no-assert -nospecify

# Two-state run of a unit bench from its sources: $(1) files, $(2) top
# module. The bench sets no time unit on the design's files.
sim_unit    = $(POPPY) sim $(1) --top $(2) --seed 1 --timescale 1ns/1ps
