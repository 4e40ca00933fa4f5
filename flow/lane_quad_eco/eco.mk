# ===========================================================================
# eco.mk : late change laid out on the closed lane quad
# ===========================================================================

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
$(ECO_LAYOUT)/7_eco.odb: flow/lane_quad_eco/7_eco.tcl flow/lane_quad_eco/eco_logic.tcl \
                         $(ECO_CLOSED)/9_finish.odb $(ECO_CLOSED)/scan_chains.txt $(PNR_COMMON)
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
.PHONY: eco-lane_quad eco-abstract-lane_quad eco-placement-lane_quad eco-scan-shift-lane_quad

eco-abstract-lane_quad: $(ECO_LAYOUT)/views/lane_quad.lef | $(ECO_CLOSED)/views/lane_quad.lef
	diff <(grep -v "generated-by" $(ECO_CLOSED)/views/lane_quad.lef) \
	     <(grep -v "generated-by" $(ECO_LAYOUT)/views/lane_quad.lef) > $(ECO_LAYOUT)/abstract.diff \
	  && echo "PASS abstract: equal to the closed partition's" \
	  || { head -20 $(ECO_LAYOUT)/abstract.diff; echo "FAIL abstract: differs from the closed partition's"; exit 1; }

eco-placement-lane_quad: $(ECO_LAYOUT)/final.def | $(ECO_CLOSED)/final.def
	python3 scripts/placement_kept.py $(ECO_CLOSED)/final.def $(ECO_LAYOUT)/final.def $(ECO_KEPT_PCT)

eco-scan-shift-lane_quad: $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/scan_chains.txt
	LAYOUT=$(ECO_LAYOUT)/final.def WORK=$(CHECK_DIR)/scan/lane_quad_eco \
	  scripts/scan_shift.sh lane_quad $(call sim_netlist,$(CHECK_DIR)/scan/lane_quad_eco/files.f,scan_shift_tb)

# eco-lane_quad: the ECO layout to GDS with its views, and the checks above
eco-lane_quad: $(ECO_LAYOUT)/final.gds $(ECO_VIEWS) eco-abstract-lane_quad eco-placement-lane_quad
