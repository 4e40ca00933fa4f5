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
# each job runs in the real build folder with its inputs in in/.
EQUIV_CLOCKS_lane_quad        := 'clk'
EQUIV_RESET_lane_quad         := rst_n: 0
EQUIV_CONSTANTS_lane_quad     := scan_en: 0
EQUIV_CONTROL_RULE_lane_quad  := on
EQUIV_CLOCKS_treehopper       := 'clk', 'aclk'
EQUIV_RESET_treehopper        := rst_n: 0, aresetn: 0
EQUIV_CONSTANTS_treehopper    := scan_en: 0, test_mode: 0
EQUIV_CONTROL_RULE_treehopper := off

$(BUILD)/equiv/%/pass: $(BUILD)/synth/%/synth.v tools/equiv.yaml
	mkdir -p $(BUILD)/equiv
	set -e; \
	dir=$$(realpath $(BUILD)/equiv)/$*; \
	rm -rf $$dir; \
	mkdir -p $$dir/in; \
	$(GATESYN) ref --top $* $$(sed 's/^/--lib /' $(BUILD)/synth/$*/libs.txt) \
	  $(addprefix --blackbox ,$(BLACK_BOXES_$*)) --findings $$dir/in/findings.txt \
	  -o $$dir/in/ref.v $(RTL_$*) > $$dir/ref.log 2>&1; \
	cp $< $$dir/in/synth.v; \
	cp -r $(BUILD)/synth/$*/stages $$dir/in/stages; \
	sed -e "s|@TOP@|$*|" \
	    -e "s|@LIBS@|$$(sed "s/.*/'&'/" $(BUILD)/synth/$*/libs.txt | paste -sd, -)|" \
	    -e "s|@CLOCKS@|$(EQUIV_CLOCKS_$*)|" \
	    -e "s|@RESET@|$(EQUIV_RESET_$*)|" \
	    -e "s|@CONSTANTS@|$(EQUIV_CONSTANTS_$*)|" \
	    -e "s|@CONTROL_RULE@|$(EQUIV_CONTROL_RULE_$*)|" \
	    tools/equiv.yaml > $$dir/job.yaml; \
	cd $$dir; \
	status=0; \
	$(EQCHECK) --config job.yaml > equiv.log 2>&1 || status=$$?; \
	grep -h "Verdict" equiv.log; \
	exit $$status
	touch $@
