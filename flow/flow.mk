# ===========================================================================
# flow.mk : layout stages of both levels
# ===========================================================================

include tools/pnr.mk

PNR_DIR     ?= $(BUILD)/pnr
PNR_THREADS ?= 8
PNR_COMMON  := flow/common/settings.tcl flow/common/procs.tcl $(PNR_HOOKS)
PNR_VIEWS   := slow typical fast

NETLIST_lane_quad  ?= $(BUILD)/synth/lane_quad/synth.v
NETLIST_treehopper ?= $(BUILD)/synth/treehopper/synth.v
PNR_SDC_lane_quad  := constraints/lane_quad_func.sdc
PNR_SDC_treehopper := constraints/treehopper_func.sdc

LANE_QUAD_PNR_VIEWS := $(PNR_DIR)/lane_quad/views
PNR_BLOCKS_lane_quad  :=
PNR_BLOCKS_treehopper := $(LANE_QUAD_PNR_VIEWS)/lane_quad.lef \
                         $(foreach view,$(PNR_VIEWS),$(LANE_QUAD_PNR_VIEWS)/lane_quad_$(view).lib)

# A level runs in its own layout folder unless another is given, as for
# the views of an ECO's layout. $(1) level, $(2) folder, $(3) partition views
pnr_folder = $(PNR_DIR)/$(or $(2),$(1))
pnr_env = DESIGN=$(1) RUN_DIR=$(call pnr_folder,$(1),$(2)) NETLIST=$(NETLIST_$(1)) \
          SDC=$(PNR_SDC_$(1)) PNR_THREADS=$(PNR_THREADS) BLOCK_VIEWS=$(or $(3),$(LANE_QUAD_PNR_VIEWS))

# A level's own script of a stage, else the one both levels share.
stage_script = $(or $(wildcard flow/$(1)/$(2).tcl),flow/common/$(2).tcl)

# Runs one script of a level into its log; the log's tail shows a failure.
# $(1) level, $(2) script, $(3) log name, $(4) extra environment, $(5)
# layout folder, $(6) partition views
define pnr_run
	mkdir -p $(call pnr_folder,$(1),$(5))
	$(call pnr_env,$(1),$(5),$(6)) $(4) $(PNR) $(call stage_script,$(1),$(2)) \
	  > $(call pnr_folder,$(1),$(5))/$(3).log 2>&1 \
	  || { tail -20 $(call pnr_folder,$(1),$(5))/$(3).log; exit 1; }
endef

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------
# Each stage reads the database of the one before, so a change restarts the
# flow from the stage that changed.
# $(1) level, $(2) stage, $(3) previous stage or nothing
define pnr_stage_rule
$(PNR_DIR)/$(1)/$(2).odb: $(call stage_script,$(1),$(2)) $(if $(3),$(PNR_DIR)/$(1)/$(3).odb,$(NETLIST_$(1)) $(PNR_BLOCKS_$(1))) $(PNR_SDC_$(1)) $(PNR_COMMON)
	$$(call pnr_run,$(1),$(2),$(2))
endef

PNR_PLACE_ORDER := 1_floorplan:- 2_pins:1_floorplan 3_power:2_pins 4_scan:3_power 5_place:4_scan
PNR_ROUTE_ORDER := 6_cts:5_place 7_groute:6_cts 8_droute:7_groute 9_finish:8_droute
PNR_ORDER_lane_quad  := $(PNR_PLACE_ORDER) $(PNR_ROUTE_ORDER)
PNR_ORDER_treehopper := $(PNR_PLACE_ORDER) $(PNR_ROUTE_ORDER)
pnr_pair = $(subst :, ,$(1))
$(foreach level,lane_quad treehopper,\
  $(foreach pair,$(PNR_ORDER_$(level)),\
    $(eval $(call pnr_stage_rule,$(level),$(word 1,$(call pnr_pair,$(pair))),$(filter-out -,$(word 2,$(call pnr_pair,$(pair))))))))

# The last stage writes the final database, DEF and netlist beside its own.
# The empty recipes have make take them as remade with that stage.
$(foreach level,lane_quad treehopper,\
  $(eval $(PNR_DIR)/$(level)/final.def $(PNR_DIR)/$(level)/final.odb: $(PNR_DIR)/$(level)/9_finish.odb ;))

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------
# KLayout streams the final DEF with the platform's layer map and merges the
# cells' layouts. The kit has no layout of its SRAMs, which stay empty. The
# top merges the routed partition's GDS in place of its abstract. LEF paths
# are given in full, since KLayout reads them from the DEF's folder.
PNR_GDS_LEFS  := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(PLATFORM)/lef/fakeregfile_128x64.lef
PNR_GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

GDS_ALLOW_EMPTY_lane_quad  := fakeregfile_.*
GDS_ALLOW_EMPTY_treehopper := fake(ram|regfile)_.*
GDS_LEFS_lane_quad         :=
GDS_LEFS_treehopper        := $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeram_256x64.lef \
                              $(LANE_QUAD_PNR_VIEWS)/lane_quad.lef
GDS_BLOCKS_lane_quad       :=
GDS_BLOCKS_treehopper      := $(PNR_DIR)/lane_quad/final.gds

define gds_rule
$(PNR_DIR)/$(1)/final.gds: $(PNR_DIR)/$(1)/final.def flow/common/stream_gds.py $(GDS_BLOCKS_$(1))
	klayout -zz -rd def_file=$$< -rd gds_file=$$@ -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lef_files="$(abspath $(PNR_GDS_LEFS) $(GDS_LEFS_$(1)))" -rd cell_files="$(PNR_GDS_CELLS)" \
	  -rd block_files="$(GDS_BLOCKS_$(1))" -rd allow_empty='$(GDS_ALLOW_EMPTY_$(1))' \
	  -r flow/common/stream_gds.py > $(PNR_DIR)/$(1)/stream_gds.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/$(1)/stream_gds.log; exit 1; }
endef
$(foreach level,lane_quad treehopper,$(eval $(call gds_rule,$(level))))

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
# Each level's abstract and timing views come from the final database of a
# layout folder, into its views/ folder. The closed design's folders are
# named by level, and an ECO's by level and a suffix (lane_quad_eco). The
# top's views read the partition views of the same design. Each timing
# view is written in a session of its own corner.
VIEW_DESIGNS       := closed eco
VIEW_SUFFIX_closed :=
VIEW_SUFFIX_eco    := _eco

# $(1) layout folder, $(2) level
view_files = $(PNR_DIR)/$(1)/views/$(2).lef $(foreach view,$(PNR_VIEWS),$(PNR_DIR)/$(1)/views/$(2)_$(view).lib)

# $(1) layout folder, $(2) level, $(3) partition's layout folder
define view_rules
$(PNR_DIR)/$(1)/views/$(2).lef: flow/$(2)/10_abstract.tcl $(PNR_DIR)/$(1)/final.odb $(PNR_COMMON) \
                                $(if $(3),$(call view_files,$(3),lane_quad))
	$$(call pnr_run,$(2),10_abstract,10_abstract,,$(1),$(if $(3),$(PNR_DIR)/$(3)/views))

$(PNR_DIR)/$(1)/views/$(2)_%.lib: flow/$(2)/11_timing_view.tcl $(PNR_DIR)/$(1)/final.odb $(PNR_SDC_$(2)) \
                                  $(PNR_COMMON) $(if $(3),$(call view_files,$(3),lane_quad))
	$$(call pnr_run,$(2),11_timing_view,11_timing_view_$$*,VIEW=$$*,$(1),$(if $(3),$(PNR_DIR)/$(3)/views))

.PHONY: pnr-views-$(1)
pnr-views-$(1): $(call view_files,$(1),$(2))
endef
$(foreach design,$(VIEW_DESIGNS),\
  $(eval $(call view_rules,lane_quad$(VIEW_SUFFIX_$(design)),lane_quad,))\
  $(eval $(call view_rules,treehopper$(VIEW_SUFFIX_$(design)),treehopper,lane_quad$(VIEW_SUFFIX_$(design)))))

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
# pnr-LEVEL: through placement; pnr-route-LEVEL: through routing to the
# final DEF and GDS; pnr-views: the partition's abstract and timing views;
# pnr-views-FOLDER: the views of one layout folder (lane_quad, treehopper,
# lane_quad_eco, treehopper_eco);
# pnr-check-LEVEL: floorplan and scan targets; pnr-early-LEVEL: the sign-off
# command's early checks on the placed DEF; pnr-picture-LEVEL and
# pnr-picture-final-LEVEL: pictures of the placed and the routed level;
# pnr-bumps: the top's IR feed points for sign-off.
.PHONY: pnr pnr-views $(addprefix pnr-,lane_quad treehopper) \
        $(addprefix pnr-route-,lane_quad treehopper) \
        $(addprefix pnr-check-,lane_quad treehopper) \
        $(addprefix pnr-early-,lane_quad treehopper) \
        $(addprefix pnr-picture-,lane_quad treehopper) \
        $(addprefix pnr-picture-final-,lane_quad treehopper)

PNR_IMAGE_WIDTH_lane_quad  := 500
PNR_IMAGE_WIDTH_treehopper := 1200
PNR_FINAL_WIDTH_lane_quad  := 600
PNR_FINAL_WIDTH_treehopper := 1600
PNR_FINAL_LAYERS_lane_quad  := M5 M6
PNR_FINAL_LAYERS_treehopper := M4 M5 M6 M7
PNR_EXTRA_LEFS_lane_quad    :=
PNR_EXTRA_LEFS_treehopper   := $(LANE_QUAD_PNR_VIEWS)/lane_quad.lef

pnr: pnr-lane_quad pnr-treehopper
pnr-lane_quad: $(PNR_DIR)/lane_quad/5_place.odb
pnr-treehopper: $(PNR_DIR)/treehopper/5_place.odb
pnr-route-lane_quad: $(PNR_DIR)/lane_quad/final.gds
pnr-route-treehopper: $(PNR_DIR)/treehopper/final.gds
pnr-views: $(PNR_BLOCKS_treehopper)

# The placed DEF holds the chains as the scan stage stitched them; the tree
# stage stitches them again and writes scan_chains.txt anew.
$(addprefix pnr-check-,lane_quad treehopper): pnr-check-%: $(PNR_DIR)/%/5_place.odb
	DESIGN=$* RUN_DIR=$(PNR_DIR)/$* NETLIST=$(NETLIST_$*) BLOCK_VIEWS=$(LANE_QUAD_PNR_VIEWS) \
	  CHAINS=$(PNR_DIR)/$*/4_scan.chains.txt \
	  openroad -exit scripts/check_$*.tcl

# pnr-check-rails-case: the row-rail check of pnr-check-lane_quad on a copy
# of the placed DEF with its first M1 rail deleted, which must fail it and
# no other check.
RAILS_CASE := $(PNR_DIR)/rails_case
.PHONY: pnr-check-rails-case
pnr-check-rails-case: $(PNR_DIR)/lane_quad/5_place.odb
	rm -rf $(RAILS_CASE)
	mkdir -p $(RAILS_CASE)
	sed '0,/NEW M1 [0-9]* + SHAPE FOLLOWPIN/{//d}' $(PNR_DIR)/lane_quad/5_place.def > $(RAILS_CASE)/no_rail.def
	! cmp -s $(PNR_DIR)/lane_quad/5_place.def $(RAILS_CASE)/no_rail.def
	DEF=$(RAILS_CASE)/no_rail.def CHAINS=$(PNR_DIR)/lane_quad/4_scan.chains.txt \
	  DESIGN=lane_quad RUN_DIR=$(PNR_DIR)/lane_quad NETLIST=$(NETLIST_lane_quad) \
	  BLOCK_VIEWS=$(LANE_QUAD_PNR_VIEWS) openroad -exit scripts/check_lane_quad.tcl > $(RAILS_CASE)/check.log 2>&1; \
	  status=$$?; grep "^PASS \|^FAIL " $(RAILS_CASE)/check.log | grep -v "^PASS " ; \
	  test $$status -ne 0 && grep -q "^FAIL supply:row_rails: " $(RAILS_CASE)/check.log \
	  && ! grep "^FAIL " $(RAILS_CASE)/check.log | grep -qv "^FAIL supply:row_rails: " \
	  && echo "PASS rails case: the row-rail check fails on a DEF with one M1 rail deleted, and no other check does" \
	  || { echo "FAIL rails case: the checks of a DEF with one M1 rail deleted did not fail on the row rails alone (exit $$status)"; exit 1; }

$(addprefix pnr-early-,lane_quad treehopper): pnr-early-%: $(PNR_DIR)/%/5_place.odb
	$(SIGNOFF) run signoff/$*.toml --early $(PNR_DIR)/$*/5_place.def

$(addprefix pnr-picture-,lane_quad treehopper): pnr-picture-%: $(PNR_DIR)/%/5_place.odb
	mkdir -p doc/images
	DEF=$(PNR_DIR)/$*/5_place.def IMAGE=doc/images/$*_placed.png IMAGE_WIDTH=$(PNR_IMAGE_WIDTH_$*) \
	  EXTRA_LEFS="$(PNR_EXTRA_LEFS_$*)" \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/common/picture.tcl > $(PNR_DIR)/$*/picture.log 2>&1

# The top's IR feed points lie on its M9 stripes under the bump pads, so
# the sign-off table is written again from the grid whenever it moves.
.PHONY: pnr-bumps
pnr-bumps: $(PNR_DIR)/treehopper/3_power.odb
	BLOCK_LEF=$(LANE_QUAD_PNR_VIEWS)/lane_quad.lef DEF=$(PNR_DIR)/treehopper/3_power.def \
	  OUTPUT=signoff/treehopper_bumps.toml openroad -exit flow/treehopper/bump_sources.tcl \
	  > $(PNR_DIR)/treehopper/bump_sources.log 2>&1 || { tail -5 $(PNR_DIR)/treehopper/bump_sources.log; exit 1; }
	grep "^bumps:" $(PNR_DIR)/treehopper/bump_sources.log

# The routed picture is drawn with its wires and cut to 16 colours.
$(addprefix pnr-picture-final-,lane_quad treehopper): pnr-picture-final-%: $(PNR_DIR)/%/final.def
	mkdir -p doc/images
	DEF=$< IMAGE=$(PNR_DIR)/$*/routed.png IMAGE_WIDTH=$(PNR_FINAL_WIDTH_$*) NETS=1 \
	  LAYERS="$(PNR_FINAL_LAYERS_$*)" EXTRA_LEFS="$(PNR_EXTRA_LEFS_$*)" \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/common/picture.tcl > $(PNR_DIR)/$*/picture_final.log 2>&1
	convert $(PNR_DIR)/$*/routed.png -colors 16 PNG8:doc/images/$*_routed.png

# pnr-insertion-FOLDER: the clock insertion delays of a top's timing views
# (scripts/insertion_delay.py), with the latest clk register at SS held to
# the release 1.1 target.
INSERTION_TARGETS := clk=400
.PHONY: $(addprefix pnr-insertion-,treehopper treehopper_eco)
$(addprefix pnr-insertion-,treehopper treehopper_eco): pnr-insertion-%: $(call view_files,%,treehopper)
	python3 scripts/insertion_delay.py $(PNR_DIR)/$*/views/treehopper_slow.lib $(INSERTION_TARGETS)
	python3 scripts/insertion_delay.py $(PNR_DIR)/$*/views/treehopper_typical.lib
	python3 scripts/insertion_delay.py $(PNR_DIR)/$*/views/treehopper_fast.lib

# pnr-parallel-runs: the longest runs of the top's strip buses beside each
# other and beside other nets, from a routed DEF (the top's final one unless
# PARALLEL_DEF names another). The DEF is not built here: a missing one
# fails the script.
PARALLEL_DEF ?= $(PNR_DIR)/treehopper/final.def
.PHONY: pnr-parallel-runs
pnr-parallel-runs:
	python3 scripts/parallel_runs.py $(PARALLEL_DEF)

# ---------------------------------------------------------------------------
# Noise cures counted
# ---------------------------------------------------------------------------
# pnr-cures-lane_quad: the partition again from its scan stage through the
# routed repair with the router's noise cures kept (NOISE_CURES=1), in a
# folder of its own, so that the closed flow's folders stay as they are.
# The routed repair is entered whether or not timing and limits are met
# (ROUTED_REPAIR=1), so that its count of added cells is always printed.
# CURES_FROM names the layout folder whose scan stage it starts from.
CURES_FROM ?= $(PNR_DIR)/lane_quad
CURES_DIR  := lane_quad_cures

.PHONY: pnr-cures-lane_quad
pnr-cures-lane_quad: $(CURES_FROM)/4_scan.odb
	rm -rf $(PNR_DIR)/$(CURES_DIR)
	mkdir -p $(PNR_DIR)/$(CURES_DIR)
	cp $(CURES_FROM)/4_scan.odb $(CURES_FROM)/4_scan.def $(CURES_FROM)/4_scan.chains.txt $(PNR_DIR)/$(CURES_DIR)/
	$(call pnr_run,lane_quad,5_place,5_place,NOISE_CURES=1,$(CURES_DIR))
	$(call pnr_run,lane_quad,6_cts,6_cts,NOISE_CURES=1,$(CURES_DIR))
	$(call pnr_run,lane_quad,7_groute,7_groute,NOISE_CURES=1,$(CURES_DIR))
	$(call pnr_run,lane_quad,8_droute,8_droute,NOISE_CURES=1,$(CURES_DIR))
	$(call pnr_run,lane_quad,9_finish,9_finish,NOISE_CURES=1 ROUTED_REPAIR=1,$(CURES_DIR))
	grep "^routed repair:" $(PNR_DIR)/$(CURES_DIR)/9_finish.log

.PHONY: clean-pnr
clean-pnr:
	rm -rf $(PNR_DIR)
