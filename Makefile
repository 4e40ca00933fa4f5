# ===========================================================================
# Makefile : Treehopper-PCS builds and checks
# ===========================================================================

SHELL    := /bin/bash
BUILD    := build
LEVELS   := lane_quad treehopper
PLATFORM := $(FLOW_HOME)/platforms/asap7
SIGNOFF  ?= signoff

.DEFAULT_GOAL := synth

# ---------------------------------------------------------------------------
# Design sources
# ---------------------------------------------------------------------------
# Each level's RTL is the file list of its design description.
rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

RTL_lane_quad  := $(call rtl_files,lane_quad)
RTL_treehopper := $(call rtl_files,treehopper)

# ---------------------------------------------------------------------------
# Macros and hardened blocks
# ---------------------------------------------------------------------------
# Synthesis of the top reads the partition as a black box without timing,
# so it does not wait for the partition's layout. Every partition port is
# registered, which the box's default arrival and due times stand for.
MACRO_LIBS_lane_quad   := $(PLATFORM)/lib/NLDM/fakeregfile_128x64.lib
MACRO_LIBS_treehopper  := $(PLATFORM)/lib/NLDM/fakeram_256x128.lib \
                          $(PLATFORM)/lib/NLDM/fakeram_256x64.lib
BLACK_BOXES_lane_quad  :=
BLACK_BOXES_treehopper := lane_quad

# ---------------------------------------------------------------------------
# Synthesis and equivalence
# ---------------------------------------------------------------------------
# equiv-LEVEL: the synthesized netlist; equiv-placed-LEVEL: the netlist of
# the placed database
.PHONY: synth equiv $(addprefix synth-,$(LEVELS)) $(addprefix equiv-,$(LEVELS)) \
        $(addprefix equiv-placed-,$(LEVELS))

synth: $(addprefix synth-,$(LEVELS))
equiv: $(addprefix equiv-,$(LEVELS))

$(addprefix synth-,$(LEVELS)): synth-%: $(BUILD)/synth/%/synth.v
$(addprefix equiv-,$(LEVELS)): equiv-%: $(BUILD)/equiv/%/pass
$(addprefix equiv-placed-,$(LEVELS)): equiv-placed-%: $(BUILD)/equiv/%_placed/pass

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
# check: sources, testbench and coverage, and the mutants of the top, whose
# draw covers the partition's modules too; early: constraints on the
# synthesized netlist
CHECK_ONLY_lane_quad  := lock,design,bench,coverage
CHECK_ONLY_treehopper := lock,design,bench,mutants,coverage

.PHONY: check early $(addprefix check-,$(LEVELS)) $(addprefix early-,$(LEVELS))

check: $(addprefix check-,$(LEVELS))
early: $(addprefix early-,$(LEVELS))

$(addprefix check-,$(LEVELS)): check-%:
	$(SIGNOFF) run signoff/$*.toml --only $(CHECK_ONLY_$*)

$(addprefix early-,$(LEVELS)): early-%: $(BUILD)/synth/%/synth.v
	$(SIGNOFF) run signoff/$*.toml --early $<

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------
# A stamp is rewritten only when the hash of its files changes, so a rule
# that depends on it reruns for new content, not for new dates (a fresh
# checkout or a touched file). A missing file fails the stamp. Each make
# writes the new hash to a temporary file of its own and moves it over the
# stamp only when it differs, so that a stamp is never read half written:
# in release run r5 two makes of make signoff (the ECO design's hand-off
# and its checks) judged one stamp at once, and with one temporary name
# for both, one's file was gone under the other's move.
STAMP_DIR := $(BUILD)/stamps

define content_rule
$(STAMP_DIR)/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@set -o pipefail; tmp=$$$$(mktemp $$@.XXXXXX) && \
	  if sha256sum $(2) | sha256sum > $$$$tmp; then \
	    if cmp -s $$$$tmp $$@; then rm $$$$tmp; else mv $$$$tmp $$@; fi; \
	  else rm -f $$$$tmp; exit 1; fi
endef

.PHONY: FORCE
FORCE:

$(foreach level,$(LEVELS),$(eval $(call content_rule,synth-$(level),\
  tools/synth.tcl constraints/$(level)_func.sdc $(RTL_$(level)) $(MACRO_LIBS_$(level)))))

# ---------------------------------------------------------------------------
# Tools, layout and own checks
# ---------------------------------------------------------------------------
include tools/tools.mk
-include flow/flow.mk
include scripts/checks.mk
include flow/lane_quad_eco/eco.mk

# ---------------------------------------------------------------------------
# Whole runs
# ---------------------------------------------------------------------------
# ci: the continuous-integration steps. signoff: both designs from the
# netlist to GDS, the late change's ECO on the new databases, the sign-off
# command on every configuration, the project's own checks on each design
# and the hand-off of each. Its steps run under make -j: the sign-off runs
# go one at a time, a partition's before its top's, since the top's levels
# check reads it, while layouts, checks and hand-offs go beside them. Each
# step leaves its exit status under $(SIGNOFF_STATUS); a miss fails the
# target once all have run.
.PHONY: ci signoff signoff-lane_quad signoff-treehopper handoff

ci:
	bash scripts/ci.sh

# SIGNOFF_FLAGS=--record writes each run's figures to runs/signoff.csv,
# which later runs are held to; --release applies the release bars and
# compares the figures with that record, so the two go in runs of their
# own.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= 3
SIGNOFF_STATUS := $(BUILD)/signoff/status
SIGNOFF_STEPS  := lane_quad treehopper checks lane_quad_eco treehopper_eco eco-checks \
                  handoff-closed handoff-eco

signoff-lane_quad: synth-lane_quad pnr-route-lane_quad pnr-views
	$(SIGNOFF) run signoff/lane_quad.toml $(SIGNOFF_FLAGS)

signoff-treehopper: synth-treehopper pnr-route-treehopper
	$(SIGNOFF) run signoff/treehopper.toml $(SIGNOFF_FLAGS)

signoff:
	rm -rf $(SIGNOFF_STATUS)
	$(MAKE) -k -j$(SIGNOFF_JOBS) --output-sync=target $(addprefix signoff-step-,$(SIGNOFF_STEPS)); \
	status=0; \
	for step in $(SIGNOFF_STEPS); do \
	  file=$(SIGNOFF_STATUS)/$$step; \
	  if [ ! -f $$file ]; then echo "signoff step $$step: not run"; status=1; \
	  elif [ "$$(cat $$file)" != 0 ]; then echo "signoff step $$step: failed, exit $$(cat $$file)"; status=1; \
	  else echo "signoff step $$step: passed"; fi; \
	done; \
	exit $$status

# Runs one step's command and keeps its exit status, so that the steps
# after it still run: $(1) step, $(2) command
define signoff_step
	mkdir -p $(SIGNOFF_STATUS)
	$(2); echo $$? > $(SIGNOFF_STATUS)/$(1)
endef

.PHONY: $(addprefix signoff-step-,$(SIGNOFF_STEPS))
signoff-step-lane_quad: synth-lane_quad pnr-route-lane_quad pnr-views
	$(call signoff_step,lane_quad,$(SIGNOFF) run signoff/lane_quad.toml $(SIGNOFF_FLAGS))

signoff-step-treehopper: signoff-step-lane_quad synth-treehopper pnr-route-treehopper
	$(call signoff_step,treehopper,$(SIGNOFF) run signoff/treehopper.toml $(SIGNOFF_FLAGS))

signoff-step-checks: signoff-step-treehopper
	$(call signoff_step,checks,$(MAKE) -k checks)

# The reference netlist is made in the step's own recipe, after the patched
# copy's synthesis and compare list that eco-copy makes, so that no two makes
# build those at once.
signoff-step-lane_quad_eco: signoff-step-treehopper eco-copy eco-lane_quad
	$(call signoff_step,lane_quad_eco,$(MAKE) eco-reference && $(SIGNOFF) run signoff/lane_quad_eco.toml $(SIGNOFF_FLAGS))

signoff-step-treehopper_eco: signoff-step-lane_quad_eco eco-treehopper
	$(call signoff_step,treehopper_eco,$(SIGNOFF) run signoff/treehopper_eco.toml $(SIGNOFF_FLAGS))

signoff-step-eco-checks: signoff-step-treehopper_eco
	$(call signoff_step,eco-checks,$(MAKE) -k eco-checks)

signoff-step-handoff-closed: signoff-step-treehopper
	$(call signoff_step,handoff-closed,$(MAKE) handoff-closed)

signoff-step-handoff-eco: signoff-step-treehopper_eco
	$(call signoff_step,handoff-eco,$(MAKE) handoff-eco)

# ---------------------------------------------------------------------------
# Hand-off
# ---------------------------------------------------------------------------
# One folder a design under $(BUILD)/handoff: the closed design, and beside
# it the ECO once either of its layout folders exists. HANDOFF_DESIGNS can
# name them instead. The views are made from each final database, and every
# other input must stand as the layout and sign-off runs left it, or the
# hand-off fails.
HANDOFF         := $(BUILD)/handoff
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_DESIGNS ?= closed $(if $(wildcard $(PNR_DIR)/lane_quad_eco $(PNR_DIR)/treehopper_eco),eco)
HANDOFF_THREADS ?= 3

handoff: $(addprefix handoff-,$(HANDOFF_DESIGNS))

.PHONY: $(addprefix handoff-,$(VIEW_DESIGNS))
$(addprefix handoff-,$(VIEW_DESIGNS)): handoff-%: \
    $$(call view_files,lane_quad$$(VIEW_SUFFIX_$$*),lane_quad) \
    $$(call view_files,treehopper$$(VIEW_SUFFIX_$$*),treehopper) \
    $$(PNR_DIR)/lane_quad$$(VIEW_SUFFIX_$$*)/final.gds $$(PNR_DIR)/treehopper$$(VIEW_SUFFIX_$$*)/final.gds \
    $$(PNR_DIR)/lane_quad$$(VIEW_SUFFIX_$$*)/final.odb $$(PNR_DIR)/treehopper$$(VIEW_SUFFIX_$$*)/final.odb
	OUTPUT=$(HANDOFF)/$* CHECK_THREADS=$(HANDOFF_THREADS) \
	  PARTITION_LAYOUT=$(PNR_DIR)/lane_quad$(VIEW_SUFFIX_$*) TOP_LAYOUT=$(PNR_DIR)/treehopper$(VIEW_SUFFIX_$*) \
	  PARTITION_SIGNOFF=$(HANDOFF_SIGNOFF)/lane_quad$(VIEW_SUFFIX_$*) \
	  TOP_SIGNOFF=$(HANDOFF_SIGNOFF)/treehopper$(VIEW_SUFFIX_$*) \
	  scripts/handoff.sh $*

.PHONY: clean-synth
clean-synth:
	rm -rf $(BUILD)/synth $(BUILD)/equiv
