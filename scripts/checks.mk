# ===========================================================================
# checks.mk : the project's own checks beside the sign-off command
# ===========================================================================

include tools/sim.mk

CHECK_DIR := $(BUILD)/checks
CHECK_PNR := $(BUILD)/pnr

# ---------------------------------------------------------------------------
# Targets of the specification
# ---------------------------------------------------------------------------
SLVT_LIMIT_PCT         := 35
UTILIZATION_TARGET_PCT := 54
UTILIZATION_TOLERANCE  := 1
CHANNEL_LIMIT_UM       := 12
IR_DROP_LIMIT_PCT      := 3

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
# A level's final layout, else its placed one; before layout, its netlist.
check_def     = $(firstword $(wildcard $(CHECK_PNR)/$(1)/final.def) $(CHECK_PNR)/$(1)/5_place.def)
check_netlist = $(firstword $(wildcard $(CHECK_PNR)/$(1)/final.def $(CHECK_PNR)/$(1)/5_place.def) $(BUILD)/synth/$(1)/synth.v)

IR_REPORTS ?= $(BUILD)/signoff/lane_quad/report.json $(BUILD)/signoff/treehopper/report.json

# Runs an OpenROAD check into its log and shows its verdict, or the log's
# tail when it gave none. $(1) check, $(2) environment, $(3) script
define check_openroad
	mkdir -p $(CHECK_DIR)
	$(2) openroad -exit $(3) > $(CHECK_DIR)/$(1).log 2>&1; status=$$?; \
	if grep -E "^(PASS|FAIL) " $(CHECK_DIR)/$(1).log; then exit $$status; fi; \
	tail -5 $(CHECK_DIR)/$(1).log; exit 1
endef

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
# checks runs them all; make -k goes on past a miss.
.PHONY: checks scan-shift xcheck slvt xcheck-rtl xcheck-netlist \
        $(addprefix scan-shift-,$(LEVELS)) $(addprefix slvt-,$(LEVELS)) \
        utilization-lane_quad channels-treehopper ir-sum flat-timing

checks: scan-shift xcheck slvt utilization-lane_quad channels-treehopper ir-sum flat-timing

# Scan shift through every chain of the laid-out level
scan-shift: $(addprefix scan-shift-,$(LEVELS))
$(addprefix scan-shift-,$(LEVELS)): scan-shift-%:
	scripts/scan_shift.sh $* $(call sim_netlist,$(CHECK_DIR)/scan/$*/files.f,scan_shift_tb)

# Control outputs known after reset, on the RTL and the synthesized netlists
xcheck: xcheck-rtl xcheck-netlist
xcheck-rtl:
	scripts/xcheck.sh rtl $(CHECK_DIR)/xcheck/rtl \
	  $(call sim_rtl,$(CHECK_DIR)/xcheck/rtl/files.f,xcheck_tb)

xcheck-netlist: $(BUILD)/synth/treehopper/synth.v $(BUILD)/synth/lane_quad/synth.v
	NETLISTS="$^" scripts/xcheck.sh netlist $(CHECK_DIR)/xcheck/netlist \
	  $(call sim_netlist,$(CHECK_DIR)/xcheck/netlist/files.f,xcheck_tb)

# SLVT share of each level, the top counted flat with its partitions
slvt: $(addprefix slvt-,$(LEVELS))
slvt-lane_quad:
	tclsh scripts/slvt_share.tcl lane_quad $(SLVT_LIMIT_PCT) $(call check_netlist,lane_quad)

slvt-treehopper:
	tclsh scripts/slvt_share.tcl treehopper $(SLVT_LIMIT_PCT) \
	  $(call check_netlist,treehopper) $(call check_netlist,lane_quad)

# Partition utilization at the floorplan
utilization-lane_quad:
	$(call check_openroad,utilization-lane_quad,DESIGN=lane_quad \
	  DEF=$(CHECK_PNR)/lane_quad/1_floorplan.def TARGET_PCT=$(UTILIZATION_TARGET_PCT) \
	  TOLERANCE_PCT=$(UTILIZATION_TOLERANCE),scripts/floorplan_utilization.tcl)

# Channels between the top's partitions
channels-treehopper:
	$(call check_openroad,channels-treehopper,DESIGN=treehopper \
	  DEF=$(call check_def,treehopper) BLOCK_LEF=$(CHECK_PNR)/lane_quad/views/lane_quad.lef \
	  PARTITION=lane_quad LIMIT_UM=$(CHANNEL_LIMIT_UM),scripts/partition_channels.tcl)

# IR drop of the partition and the top added per rail
ir-sum:
	tclsh scripts/ir_drop_sum.tcl $(IR_DROP_LIMIT_PCT) $(IR_REPORTS)

# Setup and hold across both levels with extracted parasitics
flat-timing:
	scripts/flat_timing.sh

# The AXI4-Lite slave alone: responses of the wrong tag are ignored. At the
# top's pins the core never leaves such a response (verification section
# 4.3), so the fault entry that drops the tag check names this run. The
# recipe is not echoed, since the fault check looks for its verdict line
# in the output and the recipe's text holds that line's words.
.PHONY: check-axi-slave
check-axi-slave:
	@mkdir -p $(CHECK_DIR)/axi_slave
	@$(call sim_unit,rtl/top/axi_slave.sv tests/cases/axi_slave_tb.sv,axi_slave_tb) \
	  > $(CHECK_DIR)/axi_slave/sim.log 2>&1; status=$$?; \
	line=$$(grep -E "^(PASS|FAIL) axi slave tags" $(CHECK_DIR)/axi_slave/sim.log); \
	if [ -z "$$line" ]; then tail -5 $(CHECK_DIR)/axi_slave/sim.log; \
	  echo "FAIL axi slave tags: no result, exit $$status"; exit 1; fi; \
	grep "^axi_slave_tb: miss" $(CHECK_DIR)/axi_slave/sim.log | head -5; \
	echo "$$line"; [ $$status -eq 0 ] && [ "$${line%% *}" = PASS ]

# The top with each reset alone in mid-traffic, and one reader group of the
# other domain's reset copy made 200 ps late by the bench, which forces a
# net inside the design. It also measures the ready and seed latencies of
# the resets. The run passes only when its last line is BENCH PASS.
RESET_SKEW_DIR := $(CHECK_DIR)/reset_skew
DESIGN_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/treehopper.json"))["files"]))')
BENCH_SOURCES  := $(DESIGN_SOURCES) $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/treehopper.json"))["bench"]["files"]))')

.PHONY: bench-reset-skew
bench-reset-skew:
	rm -rf $(RESET_SKEW_DIR)
	mkdir -p $(RESET_SKEW_DIR)
	@$(call sim_unit,rtl/lib/models/*.sv $(DESIGN_SOURCES) tb/treehopper_model_pkg.sv tests/cases/reset_skew_tb.sv,reset_skew_tb) \
	  > $(RESET_SKEW_DIR)/run.log 2>&1; status=$$?; \
	awk '/^Readies, /{figures=1} figures || /BENCH FAIL/' $(RESET_SKEW_DIR)/run.log; \
	[ $$status -eq 0 ] && [ "$$(tail -n 1 $(RESET_SKEW_DIR)/run.log)" = "BENCH PASS" ] || \
	  { grep -q "BENCH" $(RESET_SKEW_DIR)/run.log || tail -5 $(RESET_SKEW_DIR)/run.log; \
	    echo "reset skew bench failed, exit $$status ($(RESET_SKEW_DIR)/run.log)"; exit 1; }

# ---------------------------------------------------------------------------
# Analysis
# ---------------------------------------------------------------------------
# Flat timing of the closed and the ECO design, path by path, from the two
# hand-offs' timing reports, for the ECO's run record
FLAT_BEFORE ?= $(BUILD)/handoff/closed/timing
FLAT_AFTER  ?= $(BUILD)/handoff/eco/timing
.PHONY: flat-timing-compare
flat-timing-compare:
	mkdir -p $(BUILD)/handoff
	python3 scripts/compare_flat_timing.py $(FLAT_BEFORE) $(FLAT_AFTER) | tee $(BUILD)/handoff/flat_timing_compare.txt; \
	exit $${PIPESTATUS[0]}

# Setup slack of the receive enables' legs in a placed top (ENABLE_RUN: its
# layout folder), for the placement record of the enable relay
ENABLE_RUN ?= $(CHECK_PNR)/treehopper
.PHONY: enable-paths
enable-paths:
	RUN_DIR=$(ENABLE_RUN) SDC=constraints/treehopper_func.sdc DESIGN=treehopper \
	  BLOCK_VIEWS=$(CHECK_PNR)/lane_quad/views PNR_THREADS=1 \
	  $(PNR) scripts/enable_paths.tcl > $(ENABLE_RUN)/enable_paths.log 2>&1 \
	  || { tail -5 $(ENABLE_RUN)/enable_paths.log; exit 1; }
	grep "^enable_paths:" $(ENABLE_RUN)/enable_paths.log

# ---------------------------------------------------------------------------
# Listed miss: interface erratum E1
# ---------------------------------------------------------------------------
# test=registers with lane 3's SKP settings written while transmit runs holds
# the transmitter to the settings of its start, which the transmitter does
# not do (erratum E1 of the interface). The target passes while that run
# fails on lane 3's transmit check, and fails once the run passes or stops
# for another reason, so that the erratum is then taken off the lists.
ERRATUM_E1_ARGS ?= +skp_settings_at_start
ERRATUM_E1_DIR  := $(CHECK_DIR)/erratum_e1

.PHONY: bench-erratum-e1
bench-erratum-e1:
	rm -rf $(ERRATUM_E1_DIR)
	mkdir -p $(ERRATUM_E1_DIR)
	-$(call sim_unit,rtl/lib/models/*.sv $(BENCH_SOURCES),treehopper_tb) \
	  +test=registers +period_ns=0.889 $(ERRATUM_E1_ARGS) > $(ERRATUM_E1_DIR)/run.log 2>&1
	@if grep -q "BENCH FAIL registers: lane 3 transmit" $(ERRATUM_E1_DIR)/run.log; then \
	  echo "LISTED MISS erratum E1: $$(grep -m1 'BENCH FAIL' $(ERRATUM_E1_DIR)/run.log)"; \
	else \
	  echo "FAIL erratum E1: the run no longer fails on lane 3's transmit check ($(ERRATUM_E1_DIR)/run.log)"; \
	  exit 1; \
	fi
