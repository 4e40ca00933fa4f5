# ===========================================================================
# flow.mk : layout stages of both levels
# ===========================================================================

include tools/pnr.mk

PNR_DIR     ?= $(BUILD)/pnr
PNR_THREADS ?= 8
PNR_COMMON  := flow/common/settings.tcl flow/common/procs.tcl
PNR_VIEWS   := slow typical fast

NETLIST_lane_quad  ?= $(BUILD)/synth/lane_quad/synth.v
NETLIST_treehopper ?= $(BUILD)/synth/treehopper/synth.v
PNR_SDC_lane_quad  := constraints/lane_quad_func.sdc
PNR_SDC_treehopper := constraints/treehopper_func.sdc

LANE_QUAD_PNR_VIEWS := $(PNR_DIR)/lane_quad/views
PNR_BLOCKS_lane_quad  :=
PNR_BLOCKS_treehopper := $(LANE_QUAD_PNR_VIEWS)/lane_quad.lef \
                         $(foreach view,$(PNR_VIEWS),$(LANE_QUAD_PNR_VIEWS)/lane_quad_$(view).lib)

pnr_env = DESIGN=$(1) RUN_DIR=$(PNR_DIR)/$(1) NETLIST=$(NETLIST_$(1)) \
          SDC=$(PNR_SDC_$(1)) PNR_THREADS=$(PNR_THREADS) BLOCK_VIEWS=$(LANE_QUAD_PNR_VIEWS)

# Runs one script of a level into its log; the log's tail shows a failure.
# $(1) level, $(2) script, $(3) log name, $(4) extra environment
define pnr_run
	mkdir -p $(PNR_DIR)/$(1)
	$(call pnr_env,$(1)) $(4) $(PNR) flow/$(1)/$(2).tcl > $(PNR_DIR)/$(1)/$(3).log 2>&1 \
	  || { tail -20 $(PNR_DIR)/$(1)/$(3).log; exit 1; }
endef

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------
# Each stage reads the database of the one before, so a change restarts the
# flow from the stage that changed.
# $(1) level, $(2) stage, $(3) previous stage or nothing
define pnr_stage_rule
$(PNR_DIR)/$(1)/$(2).odb: flow/$(1)/$(2).tcl $(if $(3),$(PNR_DIR)/$(1)/$(3).odb,$(NETLIST_$(1)) $(PNR_BLOCKS_$(1))) $(PNR_SDC_$(1)) $(PNR_COMMON)
	$$(call pnr_run,$(1),$(2),$(2))
endef

PNR_PLACE_ORDER := 1_floorplan:- 2_pins:1_floorplan 3_power:2_pins 4_scan:3_power 5_place:4_scan
PNR_ROUTE_ORDER := 6_cts:5_place 7_groute:6_cts 8_droute:7_groute 9_finish:8_droute
PNR_ORDER_lane_quad  := $(PNR_PLACE_ORDER) $(PNR_ROUTE_ORDER)
PNR_ORDER_treehopper := $(PNR_PLACE_ORDER)
pnr_pair = $(subst :, ,$(1))
$(foreach level,lane_quad treehopper,\
  $(foreach pair,$(PNR_ORDER_$(level)),\
    $(eval $(call pnr_stage_rule,$(level),$(word 1,$(call pnr_pair,$(pair))),$(filter-out -,$(word 2,$(call pnr_pair,$(pair))))))))

# The last stage writes the final database, DEF and netlist beside its own.
$(PNR_DIR)/lane_quad/final.def: $(PNR_DIR)/lane_quad/9_finish.odb

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------
# KLayout streams the final DEF with the platform's layer map and merges the
# cells' layouts. The deskew SRAM has no layout in the kit.
GDS_ALLOW_EMPTY := fakeregfile_.*
PNR_GDS_LEFS    := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(PLATFORM)/lef/fakeregfile_128x64.lef
PNR_GDS_CELLS   := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(PNR_DIR)/lane_quad/final.gds: $(PNR_DIR)/lane_quad/final.def flow/common/stream_gds.py
	klayout -zz -rd def_file=$< -rd gds_file=$@ -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lef_files="$(PNR_GDS_LEFS)" -rd cell_files="$(PNR_GDS_CELLS)" \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -r flow/common/stream_gds.py \
	  > $(PNR_DIR)/lane_quad/stream_gds.log 2>&1 || { tail -20 $(PNR_DIR)/lane_quad/stream_gds.log; exit 1; }

# ---------------------------------------------------------------------------
# Partition views
# ---------------------------------------------------------------------------
# Both come from the routed design. Each timing view is written in a session
# of its own corner.
$(LANE_QUAD_PNR_VIEWS)/lane_quad.lef: flow/lane_quad/10_abstract.tcl $(PNR_DIR)/lane_quad/9_finish.odb $(PNR_COMMON)
	$(call pnr_run,lane_quad,10_abstract,10_abstract)

$(LANE_QUAD_PNR_VIEWS)/lane_quad_%.lib: flow/lane_quad/11_timing_view.tcl $(PNR_DIR)/lane_quad/9_finish.odb $(PNR_SDC_lane_quad) $(PNR_COMMON)
	$(call pnr_run,lane_quad,11_timing_view,11_timing_view_$*,VIEW=$*)

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
# pnr-LEVEL: through placement; pnr-route-lane_quad: the partition through
# routing to its final DEF and GDS; pnr-views: the partition's abstract and
# timing views; pnr-check-LEVEL: floorplan and scan targets; pnr-early-LEVEL:
# the sign-off command's early checks on the placed DEF; pnr-picture-LEVEL:
# a picture of the placed level; pnr-picture-final-lane_quad: one of the
# routed partition.
.PHONY: pnr pnr-views pnr-route-lane_quad $(addprefix pnr-,lane_quad treehopper) \
        $(addprefix pnr-check-,lane_quad treehopper) \
        $(addprefix pnr-early-,lane_quad treehopper) \
        $(addprefix pnr-picture-,lane_quad treehopper) pnr-picture-final-lane_quad

PNR_IMAGE_WIDTH_lane_quad  := 500
PNR_IMAGE_WIDTH_treehopper := 1200

pnr: pnr-lane_quad pnr-treehopper
pnr-lane_quad: $(PNR_DIR)/lane_quad/5_place.odb
pnr-treehopper: $(PNR_DIR)/treehopper/5_place.odb
pnr-route-lane_quad: $(PNR_DIR)/lane_quad/final.gds
pnr-views: $(PNR_BLOCKS_treehopper)

$(addprefix pnr-check-,lane_quad treehopper): pnr-check-%: $(PNR_DIR)/%/5_place.odb
	DESIGN=$* RUN_DIR=$(PNR_DIR)/$* NETLIST=$(NETLIST_$*) BLOCK_VIEWS=$(LANE_QUAD_PNR_VIEWS) \
	  openroad -exit scripts/check_$*.tcl

$(addprefix pnr-early-,lane_quad treehopper): pnr-early-%: $(PNR_DIR)/%/5_place.odb
	$(SIGNOFF) run signoff/$*.toml --early $(PNR_DIR)/$*/5_place.def

$(addprefix pnr-picture-,lane_quad treehopper): pnr-picture-%: $(PNR_DIR)/%/5_place.odb
	mkdir -p doc/images
	DEF=$(PNR_DIR)/$*/5_place.def IMAGE=doc/images/$*_placed.png IMAGE_WIDTH=$(PNR_IMAGE_WIDTH_$*) \
	  EXTRA_LEFS="$(if $(filter treehopper,$*),$(LANE_QUAD_PNR_VIEWS)/lane_quad.lef)" \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/common/picture.tcl > $(PNR_DIR)/$*/picture.log 2>&1

pnr-picture-final-lane_quad: $(PNR_DIR)/lane_quad/final.def
	mkdir -p doc/images
	DEF=$< IMAGE=$(PNR_DIR)/lane_quad/routed.png IMAGE_WIDTH=600 NETS=1 LAYERS="M5 M6" \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/common/picture.tcl > $(PNR_DIR)/lane_quad/picture_final.log 2>&1
	convert $(PNR_DIR)/lane_quad/routed.png -colors 16 PNG8:doc/images/lane_quad_routed.png

.PHONY: clean-pnr
clean-pnr:
	rm -rf $(PNR_DIR)
