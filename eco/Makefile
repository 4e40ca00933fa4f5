# ===========================================================================
# Makefile : late change built and checked on a patched copy
# ===========================================================================
# Run from the repository's root: make -f eco/Makefile [all|designs|bench|synth|cost|compare|spec]

SHELL    := /bin/bash
ECO      := eco
BASE     ?= HEAD
PLATFORM := $(FLOW_HOME)/platforms/asap7
PATCHED  := build/eco
FROZEN   := build/eco/frozen

# SIDE=frozen builds the unpatched copy for the comparison
SIDE     ?= patched
BUILD    := $(if $(filter frozen,$(SIDE)),$(FROZEN),$(PATCHED))
SRC      := $(BUILD)/src
READY    := $(SRC)/.ready

# Make pins itself to two cores, and every recipe inherits the pinning
ECO_CPUS ?= 0,1
PINNED   := $(shell taskset -cp $(ECO_CPUS) $$PPID > /dev/null && echo yes)
$(if $(PINNED),,$(error cannot pin make to cores $(ECO_CPUS)))

.DEFAULT_GOAL := all
.PHONY: all src designs bench synth cost compare spec clean FORCE

all: designs bench spec cost compare

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------
# The frozen sources come from the commit BASE rather than the work tree,
# so edits in progress elsewhere never reach the copy. The patches must
# apply without fuzz.
# The file lists come from the design descriptions at BASE too, so that a
# description being edited in the work tree never names a file the copy
# lacks.
design_files = $(shell git show $(BASE):designs/$(1).json | python3 -c 'import json, sys; d = json.load(sys.stdin); print(" ".join(d["files"] + (d["bench"]["files"] if sys.argv[1] == "bench" else [])))' $(2))

# The copy is taken again whenever the trees of rtl/ and tb/ at BASE change
BASE_TREES := $(shell git rev-parse $(BASE):rtl $(BASE):tb)

$(FROZEN)/trees.txt: FORCE
	mkdir -p $(@D)
	@echo $(BASE_TREES) | cmp -s - $@ || echo $(BASE_TREES) > $@

$(FROZEN)/src/.ready: $(FROZEN)/trees.txt
	rm -rf $(FROZEN)/src
	mkdir -p $(FROZEN)/src
	git archive $(BASE) rtl tb | tar -x -C $(FROZEN)/src
	touch $@

$(PATCHED)/src/.ready: $(ECO)/rtl.patch $(ECO)/tb.patch $(FROZEN)/src/.ready
	rm -rf $(PATCHED)/src
	mkdir -p $(PATCHED)/src
	cp -r $(FROZEN)/src/rtl $(FROZEN)/src/tb $(PATCHED)/src/
	patch -p1 -d $(PATCHED)/src --batch --fuzz=0 --no-backup-if-mismatch < $(ECO)/rtl.patch
	patch -p1 -d $(PATCHED)/src --batch --fuzz=0 --no-backup-if-mismatch < $(ECO)/tb.patch
	touch $@

src: $(READY)

# ---------------------------------------------------------------------------
# Design descriptions of the patched copy
# ---------------------------------------------------------------------------
# The sign-off configurations of the ECO read these: the descriptions at
# BASE with every source in the copy and the run eco added to the bench.
DESIGNS := $(PATCHED)/designs

designs: $(DESIGNS)/lane_quad_eco.json $(DESIGNS)/treehopper_eco.json

$(DESIGNS)/%_eco.json: $(PATCHED)/src/.ready FORCE
	mkdir -p $(@D)
	git show $(BASE):designs/$*.json | python3 -c 'import json, sys; \
	  d = json.load(sys.stdin); copy = lambda f: sys.argv[1] + "/" + f; \
	  d["files"] = [copy(f) for f in d["files"]]; d["bench"]["files"] = [copy(f) for f in d["bench"]["files"]]; \
	  d["model"] = copy(d["model"]); d["bench"]["plusargs"] += ["+test=eco"] * ("+test=eco" not in d["bench"]["plusargs"]); \
	  json.dump(d, sys.stdout, indent=2); print()' $(PATCHED)/src > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ---------------------------------------------------------------------------
# Testbench
# ---------------------------------------------------------------------------
# Every run of the design description, and the run eco
BENCH_DIR   := $(BUILD)/bench
BENCH_FILES := $(addprefix $(SRC)/,$(call design_files,treehopper,bench))
BENCH_RUNS  := $(shell git show $(BASE):designs/lane_quad.json | python3 -c 'import json, sys; runs = [a.split("=", 1)[1] for a in json.load(sys.stdin)["bench"]["plusargs"]]; print(" ".join(runs + ["eco"] * ("eco" not in runs)))')
PERIOD_NS   := 0.889

$(BENCH_DIR)/obj/treehopper_tb: $(READY)
	rm -rf $(BENCH_DIR)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -j 2 --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1" \
	  --top-module treehopper_tb -Mdir $(BENCH_DIR)/obj -o treehopper_tb \
	  $(SRC)/rtl/lib/models/*.sv $(BENCH_FILES) > $(BUILD)/bench_build.log 2>&1 \
	  || { grep -A3 "^%Error" $(BUILD)/bench_build.log | head -20; exit 1; }

# A run passes on BENCH PASS with no failure, $error or assertion message
bench: $(BENCH_DIR)/obj/treehopper_tb
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$$run.log; \
	  status=0; \
	  start=$$(date +%s); \
	  timeout 300 $< +test=$$run +period_ns=$(PERIOD_NS) > $$log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL\|^%Error\|Assertion failed" $$log; then \
	    verdict=pass; \
	  else \
	    verdict=FAIL; \
	    failed=$$((failed + 1)); \
	  fi; \
	  printf "%-10s %-4s %3d s\n" $$run $$verdict $$(( $$(date +%s) - start )); \
	done; \
	echo "$$failed of $(words $(BENCH_RUNS)) runs failed"; \
	test $$failed -eq 0

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# The team's synthesis rule builds $(BUILD)/synth/lane_quad from the copy
# under $(BUILD)/src. The frozen netlist is built by the same rule from the
# unpatched copy, so the two counts differ only by the change.
RTL_lane_quad         := $(addprefix $(SRC)/,$(call design_files,lane_quad,rtl))
MACRO_LIBS_lane_quad  := $(PLATFORM)/lib/NLDM/fakeregfile_128x64.lib
BLACK_BOXES_lane_quad :=

$(RTL_lane_quad): $(READY)
	@true

# The rule reruns when the content of its inputs changes
STAMP_DIR := $(BUILD)/stamps

$(STAMP_DIR)/synth-lane_quad.sha: FORCE | $(READY)
	@mkdir -p $(@D)
	@sha256sum tools/synth.tcl designs/lane_quad.json constraints/lane_quad_func.sdc \
	  $(RTL_lane_quad) $(MACRO_LIBS_lane_quad) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

include tools/tools.mk

synth: $(PATCHED)/synth/lane_quad/synth.v $(FROZEN)/synth/lane_quad/synth.v

ifneq ($(SIDE),frozen)
$(FROZEN)/synth/lane_quad/synth.v: $(FROZEN)/src/.ready
	$(MAKE) -f $(ECO)/Makefile SIDE=frozen $@
endif

# ---------------------------------------------------------------------------
# Cell cost
# ---------------------------------------------------------------------------
COST := $(PATCHED)/cost.txt

cost: $(COST)

$(COST): $(PATCHED)/synth/lane_quad/synth.v $(FROZEN)/synth/lane_quad/synth.v $(ECO)/cost.sh
	bash $(ECO)/cost.sh $(FROZEN)/synth/lane_quad $(PATCHED)/synth/lane_quad > $@
	cat $@

# ---------------------------------------------------------------------------
# Netlist difference
# ---------------------------------------------------------------------------
# Nets and registers of the RTL that the change touches, for the layout
COMPARE := $(PATCHED)/compare/compare.txt

compare: $(COMPARE)

$(COMPARE): $(PATCHED)/src/.ready $(FROZEN)/src/.ready $(ECO)/compare.tcl
	mkdir -p $(@D)
	FROZEN_SRC=$(FROZEN)/src PATCHED_SRC=$(PATCHED)/src OUT=$(@D) \
	  FILES="$(call design_files,lane_quad,rtl)" \
	  yosys -q -l $(@D)/compare.log -c $(ECO)/compare.tcl
	cat $@

# ---------------------------------------------------------------------------
# Specification
# ---------------------------------------------------------------------------
# The interface text of the change, applied to a copy of the document
spec: $(PATCHED)/doc/interface.rst

$(PATCHED)/doc/interface.rst: $(ECO)/interface.rst.patch
	rm -rf $(@D)
	mkdir -p $(@D)
	git show $(BASE):doc/interface.rst > $@
	patch --batch --fuzz=0 --no-backup-if-mismatch $@ < $<

clean:
	rm -rf $(PATCHED)
