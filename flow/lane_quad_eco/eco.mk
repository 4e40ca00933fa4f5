# ===========================================================================
# eco.mk : late change laid out on the closed lane quad
# ===========================================================================

ECO_REFERENCE := $(BUILD)/eco/reference/lane_quad.v

include tools/eco.mk

ECO_CLOSED  := $(PNR_DIR)/lane_quad
ECO_LAYOUT  := $(PNR_DIR)/lane_quad_eco
ECO_THREADS ?= 4
ECO_KEPT_PCT := 95

eco_env = DESIGN=lane_quad RUN_DIR=$(ECO_LAYOUT) CLOSED_DIR=$(ECO_CLOSED) \
          SDC=$(PNR_SDC_lane_quad) PNR_THREADS=$(ECO_THREADS) BLOCK_VIEWS=$(ECO_LAYOUT)/views

# Runs one script on the ECO's layout folder into its log.
# $(1) script, $(2) log name, $(3) extra environment
define eco_run
	mkdir -p $(ECO_LAYOUT)
	$(eco_env) $(3) $(PNR) $(1) > $(ECO_LAYOUT)/$(2).log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT)/$(2).log; exit 1; }
endef

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------
# The edits enter the closed database at global route, and the flow's own
# finish stage repairs, fills and writes the final database.
# The closed chain record comes with the closed database's tree stage.
$(ECO_LAYOUT)/7_eco.odb: flow/lane_quad_eco/7_eco.tcl flow/lane_quad_eco/eco_logic.tcl \
                         $(ECO_CLOSED)/9_finish.odb $(PNR_COMMON)
	$(call eco_run,flow/lane_quad_eco/7_eco.tcl,7_eco)

$(ECO_LAYOUT)/8_droute.odb: flow/lane_quad_eco/8_droute.tcl $(ECO_LAYOUT)/7_eco.odb $(PNR_COMMON)
	$(call eco_run,flow/lane_quad_eco/8_droute.tcl,8_droute)

$(ECO_LAYOUT)/9_finish.odb: flow/common/9_finish.tcl $(ECO_LAYOUT)/8_droute.odb $(PNR_SDC_lane_quad) $(PNR_COMMON)
	$(call eco_run,flow/common/9_finish.tcl,9_finish)

$(ECO_LAYOUT)/scan_chains.txt: $(ECO_LAYOUT)/7_eco.odb ;
$(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.odb $(ECO_LAYOUT)/final.v: $(ECO_LAYOUT)/9_finish.odb ;

# ---------------------------------------------------------------------------
# GDS and views
# ---------------------------------------------------------------------------
GDS_ALLOW_EMPTY_lane_quad_eco := $(GDS_ALLOW_EMPTY_lane_quad)
GDS_LEFS_lane_quad_eco        := $(GDS_LEFS_lane_quad)
GDS_BLOCKS_lane_quad_eco      := $(GDS_BLOCKS_lane_quad)
$(eval $(call gds_rule,lane_quad_eco))

# The partition's own view scripts, one session a timing view. Where the
# layout rules already give the views of every layout folder, theirs stand.
ECO_VIEWS := $(ECO_LAYOUT)/views/lane_quad.lef $(foreach view,$(PNR_VIEWS),$(ECO_LAYOUT)/views/lane_quad_$(view).lib)

$(ECO_VIEWS): PNR_THREADS := $(ECO_THREADS)

ifeq ($(filter eco,$(VIEW_DESIGNS)),)
$(ECO_LAYOUT)/views/lane_quad.lef: flow/lane_quad/10_abstract.tcl $(ECO_LAYOUT)/9_finish.odb $(PNR_COMMON)
	$(call eco_run,flow/lane_quad/10_abstract.tcl,10_abstract)

$(ECO_LAYOUT)/views/lane_quad_%.lib: flow/lane_quad/11_timing_view.tcl $(ECO_LAYOUT)/9_finish.odb \
                                     $(PNR_SDC_lane_quad) $(PNR_COMMON)
	$(call eco_run,flow/lane_quad/11_timing_view.tcl,11_timing_view_$*,VIEW=$*)
endif

# ---------------------------------------------------------------------------
# Checks of the change
# ---------------------------------------------------------------------------
# The abstract must equal the closed one, since the top keeps its outline
# and pins; only the lines that name the writing tool may differ.
.PHONY: eco-lane_quad eco-abstract-lane_quad eco-placement-lane_quad eco-placement-cases eco-scan-shift-lane_quad

eco-abstract-lane_quad: $(ECO_LAYOUT)/views/lane_quad.lef | $(ECO_CLOSED)/views/lane_quad.lef
	diff <(grep -v "generated-by" $(ECO_CLOSED)/views/lane_quad.lef) \
	     <(grep -v "generated-by" $(ECO_LAYOUT)/views/lane_quad.lef) > $(ECO_LAYOUT)/abstract.diff \
	  && echo "PASS abstract: equal to the closed partition's" \
	  || { head -20 $(ECO_LAYOUT)/abstract.diff; echo "FAIL abstract: differs from the closed partition's"; exit 1; }

eco-placement-lane_quad: $(ECO_LAYOUT)/final.def | $(ECO_CLOSED)/final.def
	python3 scripts/placement_kept.py $(ECO_CLOSED)/final.def $(ECO_LAYOUT)/final.def $(ECO_KEPT_PCT)

# The share must read 100% for a layout against itself and fail for one
# with two of its twenty cells moved.
PLACEMENT_CASES := $(BUILD)/eco_cases
eco-placement-cases:
	python3 scripts/placement_cases.py $(PLACEMENT_CASES)
	python3 scripts/placement_kept.py $(PLACEMENT_CASES)/start.def $(PLACEMENT_CASES)/start.def $(ECO_KEPT_PCT)
	! python3 scripts/placement_kept.py $(PLACEMENT_CASES)/start.def $(PLACEMENT_CASES)/moved.def $(ECO_KEPT_PCT)

eco-scan-shift-lane_quad: $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/scan_chains.txt
	LAYOUT=$(ECO_LAYOUT)/final.def WORK=$(CHECK_DIR)/scan/lane_quad_eco \
	  scripts/scan_shift.sh lane_quad $(call sim_netlist,$(CHECK_DIR)/scan/lane_quad_eco/files.f,scan_shift_tb)

# The ECO partition's picture: kept, resized, added and removed cells
.PHONY: eco-picture
eco-picture: $(ECO_LAYOUT)/final.def | $(ECO_CLOSED)/final.def
	python3 scripts/eco_picture.py $(ECO_CLOSED)/final.def $(ECO_LAYOUT)/final.def doc/images/lane_quad_eco.png

# eco-lane_quad: the ECO layout to GDS with its views, and the checks above
eco-lane_quad: $(ECO_LAYOUT)/final.gds $(ECO_VIEWS) eco-abstract-lane_quad eco-placement-lane_quad

# ---------------------------------------------------------------------------
# Reference netlist
# ---------------------------------------------------------------------------
# The closed synthesis with the cones that the change touches taken from the
# patched copy's synthesis. The sign-off command proves the final netlist
# equal to it, and the equivalence check proves it equal to the patched RTL.
ECO_CLOSED_SYNTH  := $(BUILD)/synth/lane_quad
ECO_PATCHED_SYNTH := $(BUILD)/eco/synth/lane_quad
ECO_COMPARE       := $(BUILD)/eco/compare/compare.txt

$(eval $(call content_rule,reference-lane_quad_eco,eco/reference.py $(ECO_CLOSED_SYNTH)/synth.v \
  $(ECO_CLOSED_SYNTH)/libs.txt $(ECO_PATCHED_SYNTH)/synth.v $(ECO_COMPARE)))

$(STAMP_DIR)/reference-lane_quad_eco.sha: | $(ECO_CLOSED_SYNTH)/synth.v $(ECO_PATCHED_SYNTH)/synth.v $(ECO_COMPARE)

$(ECO_PATCHED_SYNTH)/synth.v $(ECO_COMPARE) &:
	$(MAKE) -f eco/Makefile synth compare

$(ECO_REFERENCE): $(STAMP_DIR)/reference-lane_quad_eco.sha
	mkdir -p $(@D)
	python3 eco/reference.py $(ECO_CLOSED_SYNTH)/synth.v $(ECO_PATCHED_SYNTH)/synth.v $(ECO_COMPARE) \
	  $(ECO_CLOSED_SYNTH)/libs.txt $@.new
	mv $@.new $@

# The script must stop on a compare list that names a register which
# neither netlist holds.
.PHONY: eco-reference eco-reference-case
eco-reference: $(ECO_REFERENCE)

ECO_CASES := $(BUILD)/eco_cases

eco-reference-case: | $(ECO_CLOSED_SYNTH)/synth.v $(ECO_PATCHED_SYNTH)/synth.v
	mkdir -p $(ECO_CASES)
	! python3 eco/reference.py $(ECO_CLOSED_SYNTH)/synth.v $(ECO_PATCHED_SYNTH)/synth.v \
	  tests/cases/eco_compare_absent.txt $(ECO_CLOSED_SYNTH)/libs.txt $(ECO_CASES)/reference.v \
	  2> $(ECO_CASES)/reference.log
	cat $(ECO_CASES)/reference.log
	grep -qF "g_lane[0].u_rx.skp_total is neither a register" $(ECO_CASES)/reference.log
	test ! -e $(ECO_CASES)/reference.v

# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------
# The partition keeps its abstract, so the top keeps its closed layout. It
# is timed again with the partition's new views, and its GDS is merged
# again with the partition's new GDS.
TOP_CLOSED := $(PNR_DIR)/treehopper
TOP_ECO    := $(PNR_DIR)/treehopper_eco

# The closed top's finish stage writes these beside its database.
$(TOP_ECO)/final.def $(TOP_ECO)/final.odb $(TOP_ECO)/final.v $(TOP_ECO)/scan_chains.txt: $(TOP_ECO)/%: \
    $(TOP_CLOSED)/9_finish.odb
	mkdir -p $(@D)
	cp $(TOP_CLOSED)/$* $@

$(TOP_ECO)/9_retime.pass: flow/treehopper_eco/9_retime.tcl $(TOP_CLOSED)/final.odb $(ECO_VIEWS) \
                          $(PNR_SDC_treehopper) $(PNR_COMMON)
	mkdir -p $(@D)
	DESIGN=treehopper RUN_DIR=$(TOP_ECO) CLOSED_DIR=$(TOP_CLOSED) SDC=$(PNR_SDC_treehopper) \
	  PNR_THREADS=$(ECO_THREADS) BLOCK_VIEWS=$(ECO_LAYOUT)/views \
	  $(PNR) flow/treehopper_eco/9_retime.tcl > $(TOP_ECO)/9_retime.log 2>&1 \
	  || { tail -20 $(TOP_ECO)/9_retime.log; exit 1; }
	grep "^timing:\|^retime:" $(TOP_ECO)/9_retime.log
	touch $@

GDS_ALLOW_EMPTY_treehopper_eco := $(GDS_ALLOW_EMPTY_treehopper)
GDS_LEFS_treehopper_eco        := $(filter-out $(LANE_QUAD_PNR_VIEWS)/lane_quad.lef,$(GDS_LEFS_treehopper)) \
                                  $(ECO_LAYOUT)/views/lane_quad.lef
GDS_BLOCKS_treehopper_eco      := $(ECO_LAYOUT)/final.gds
$(eval $(call gds_rule,treehopper_eco))

# ---------------------------------------------------------------------------
# Whole ECO design
# ---------------------------------------------------------------------------
# eco-copy: the patched copy's sources, design descriptions and synthesis;
# eco-treehopper: the top's GDS and timing; eco-checks: the equivalence
# check and the project's own checks on the ECO design; eco: both levels
# from the closed databases, the sign-off command on each, and eco-checks.
# A miss fails the target once all have run.
.PHONY: eco eco-copy eco-treehopper eco-checks signoff-lane_quad_eco signoff-treehopper_eco \
        eco-scan-shift-treehopper eco-flat-timing eco-ir-sum eco-slvt eco-xcheck

eco-copy:
	$(MAKE) -f eco/Makefile designs synth compare

eco-treehopper: $(TOP_ECO)/final.gds $(TOP_ECO)/9_retime.pass

signoff-lane_quad_eco: eco-copy eco-lane_quad
	$(MAKE) $(ECO_REFERENCE)
	$(SIGNOFF) run signoff/lane_quad_eco.toml $(SIGNOFF_FLAGS)

signoff-treehopper_eco: eco-copy eco-treehopper
	$(SIGNOFF) run signoff/treehopper_eco.toml $(SIGNOFF_FLAGS)

eco-scan-shift-treehopper: $(TOP_ECO)/final.def $(TOP_ECO)/scan_chains.txt $(ECO_LAYOUT)/final.def \
                           $(ECO_LAYOUT)/scan_chains.txt
	LAYOUT=$(TOP_ECO)/final.def PARTITION_LAYOUT=$(ECO_LAYOUT)/final.def WORK=$(CHECK_DIR)/scan/treehopper_eco \
	  scripts/scan_shift.sh treehopper $(call sim_netlist,$(CHECK_DIR)/scan/treehopper_eco/files.f,scan_shift_tb)

eco-flat-timing:
	TOP_DIR=$(BUILD)/signoff/treehopper_eco PARTITION_DIR=$(BUILD)/signoff/lane_quad_eco \
	  WORK=$(CHECK_DIR)/flat_eco scripts/flat_timing.sh

eco-ir-sum:
	tclsh scripts/ir_drop_sum.tcl $(IR_DROP_LIMIT_PCT) \
	  $(BUILD)/signoff/lane_quad_eco/report.json $(BUILD)/signoff/treehopper_eco/report.json

eco-slvt: $(ECO_LAYOUT)/final.def $(TOP_ECO)/final.def
	tclsh scripts/slvt_share.tcl lane_quad $(SLVT_LIMIT_PCT) $(ECO_LAYOUT)/final.def
	tclsh scripts/slvt_share.tcl treehopper $(SLVT_LIMIT_PCT) $(TOP_ECO)/final.def $(ECO_LAYOUT)/final.def

# Four-state reset on the patched RTL and on the top's netlist with the
# patched partition's
ECO_TOP_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                  $(ECO_COPY)/designs/treehopper_eco.json)

$(ECO_COPY)/designs/treehopper_eco.json:
	$(MAKE) -f eco/Makefile designs

eco-xcheck: $(ECO_COPY)/designs/treehopper_eco.json
	RTL_FILES="$(ECO_TOP_FILES)" scripts/xcheck.sh rtl $(CHECK_DIR)/xcheck/rtl_eco \
	  $(call sim_rtl,$(CHECK_DIR)/xcheck/rtl_eco/files.f,xcheck_tb)
	NETLISTS="$(BUILD)/synth/treehopper/synth.v $(ECO_COPY)/synth/lane_quad/synth.v" \
	  scripts/xcheck.sh netlist $(CHECK_DIR)/xcheck/netlist_eco \
	  $(call sim_netlist,$(CHECK_DIR)/xcheck/netlist_eco/files.f,xcheck_tb)

# The closed synthesis case (equiv-lane_quad_eco_closed-case) takes some 35
# minutes before the checker names the differing point, so it is run on its
# own when either synthesis changes and kept out of eco-checks.
eco-checks: equiv-lane_quad_eco equiv-lane_quad_eco_reference eco-reference-case eco-xcheck eco-placement-cases eco-scan-shift-lane_quad eco-scan-shift-treehopper eco-flat-timing eco-ir-sum eco-slvt

eco:
	status=0; \
	$(MAKE) signoff-lane_quad_eco || status=1; \
	$(MAKE) signoff-treehopper_eco || status=1; \
	$(MAKE) -k eco-checks || status=1; \
	exit $$status
