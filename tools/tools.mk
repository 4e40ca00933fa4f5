# ===========================================================================
# tools.mk : synthesis and equivalence commands
# ===========================================================================

GATESYN ?= gatesyn
EQCHECK ?= eqcheck

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
.SECONDEXPANSION:
$(BUILD)/synth/%/synth.v: $(STAMP_DIR)/synth-%.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl $* $(@D) constraints/$*_func.sdc \
	  "$(MACRO_LIBS_$*)" "$(BLACK_BOXES_$*)" $(RTL_$*) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-04[0-2]" $(@D)/synth.log
	cat $(@D)/vt.rpt

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------
# eqcheck refuses a path through a link and inputs in its working folder, so
# each job runs in the real build folder with its inputs in in/. Only exit 0
# passes; a fault may also end as 2, no answer, once the budget is spent.
EQUIV_CLOCKS_lane_quad        := 'clk'
EQUIV_RESET_lane_quad         := rst_n: 0
EQUIV_CONSTANTS_lane_quad     := scan_en: 0
EQUIV_CONTROL_RULE_lane_quad  := on
EQUIV_CLOCKS_treehopper       := 'clk', 'aclk'
EQUIV_RESET_treehopper        := rst_n: 0, aresetn: 0
EQUIV_CONSTANTS_treehopper    := scan_en: 0, test_mode: 0
EQUIV_CONTROL_RULE_treehopper := off
EQUIV_BUDGET_S                := 900
comma                         := ,
EQUIV_THREADS                 := 4

# Layout sizes and buffers with every flavour, so a placed netlist is read
# with all of them.
EQUIV_PLACED_LIBS := $(foreach vt,RVT LVT SLVT,\
                       $(PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                       $(PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                       $(PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                       $(PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                       $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                     $(MACRO_LIBS_lane_quad) $(MACRO_LIBS_treehopper)

# One job: the flat reference of the RTL, the netlist in in/netlist.v, the
# synthesis stages as hints. $(1) level, $(2) job folder, $(3) further
# reference options. The recipe before it leaves in/netlist.v and libs.txt.
# A target may name other stages (EQUIV_STAGES) and a second set beside them
# (EQUIV_MORE_STAGES), as an ECO does.
define equiv_job
	set -e; \
	dir=$$(realpath $(BUILD)/equiv)/$(2); \
	$(GATESYN) ref --top $(1) $$(sed 's/^/--lib /' $$dir/libs.txt) \
	  $(addprefix --blackbox ,$(BLACK_BOXES_$(1))) $(3) --findings $$dir/in/findings.txt \
	  -o $$dir/in/ref.v $(RTL_$(1)) > $$dir/ref.log 2>&1 || { tail -20 $$dir/ref.log; exit 1; }; \
	cp -r $(or $(EQUIV_STAGES),$(BUILD)/synth/$(1)/stages) $$dir/in/stages; \
	$(if $(EQUIV_MORE_STAGES),cp -r $(EQUIV_MORE_STAGES) $$dir/in/more_stages;) \
	sed -e "s|@TOP@|$(1)|" \
	    -e "s|@HINTS@|'in/stages'$(if $(EQUIV_MORE_STAGES),$(comma) 'in/more_stages')|" \
	    -e "s|@LIBS@|$$(sed "s/.*/'&'/" $$dir/libs.txt | paste -sd, -)|" \
	    -e "s|@CLOCKS@|$(EQUIV_CLOCKS_$(1))|" \
	    -e "s|@RESET@|$(EQUIV_RESET_$(1))|" \
	    -e "s|@CONSTANTS@|$(EQUIV_CONSTANTS_$(1))|" \
	    -e "s|@CONTROL_RULE@|$(EQUIV_CONTROL_RULE_$(1))|" \
	    -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" \
	    -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	    tools/equiv.yaml > $$dir/job.yaml; \
	cd $$dir; \
	status=0; \
	$(EQCHECK) --config job.yaml > equiv.log 2>&1 || status=$$?; \
	grep -h "Verdict" equiv.log || tail -20 equiv.log; \
	exit $$status
endef

# Synthesized netlist
$(BUILD)/equiv/%/pass: $(BUILD)/synth/%/synth.v tools/equiv.yaml
	mkdir -p $(BUILD)/equiv
	dir=$$(realpath $(BUILD)/equiv)/$*; \
	rm -rf $$dir; \
	mkdir -p $$dir/in; \
	cp $(BUILD)/synth/$*/libs.txt $$dir/libs.txt; \
	cp $< $$dir/in/netlist.v
	$(call equiv_job,$*,$*)
	touch $@

# Placed netlist, the last of the flow through placement. Layout stitches
# the chains into scan_out, which the RTL ties low, so that port is taken
# off the reference and off the check's copy of the netlist.
$(BUILD)/equiv/%_placed/pass: $$(PNR_DIR)/%/5_place.odb $(BUILD)/synth/%/synth.v \
                              tools/equiv.yaml tools/placed_netlist.tcl
	mkdir -p $(BUILD)/equiv
	dir=$$(realpath $(BUILD)/equiv)/$*_placed; \
	rm -rf $$dir; \
	mkdir -p $$dir/in; \
	printf '%s\n' $(EQUIV_PLACED_LIBS) > $$dir/libs.txt; \
	ODB=$< NETLIST=$$dir/placed.v CHECK_NETLIST=$$dir/in/netlist.v CUT_PORTS='scan_out*' \
	  laypnr -exit tools/placed_netlist.tcl > $$dir/netlist.log 2>&1 \
	  || { tail -20 $$dir/netlist.log; exit 1; }
	$(call equiv_job,$*,$*_placed,--remove-port scan_out)
	touch $@
