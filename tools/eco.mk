# ===========================================================================
# eco.mk : eqcheck of the ECO layout's netlist against the patched RTL
# ===========================================================================

# The reference is the patched copy that eco/Makefile builds. The netlist is
# the ECO's final database, written by laypnr with scan_out taken off, as for
# the placed partition. It is the closed netlist with the change edited in,
# so the hints are the stages of both syntheses: with the patched copy's
# alone the search ran out of its 900 s, and with the closed design's alone
# out of 1,800 s. With both it passed in about four minutes under a budget
# of 2,400 s, and ran out under 900 s, which eqcheck shares out among its
# phases.
ECO_COPY := build/eco

$(BUILD)/equiv/lane_quad_eco/pass: RTL_lane_quad := $(addprefix $(ECO_COPY)/src/,$(RTL_lane_quad))
$(BUILD)/equiv/lane_quad_eco/pass: EQUIV_STAGES := $(ECO_COPY)/synth/lane_quad/stages
$(BUILD)/equiv/lane_quad_eco/pass: EQUIV_MORE_STAGES := $(BUILD)/synth/lane_quad/stages
$(BUILD)/equiv/lane_quad_eco/pass: EQUIV_BUDGET_S := 2400
$(BUILD)/equiv/lane_quad_eco/pass: $(PNR_DIR)/lane_quad_eco/final.odb $(ECO_COPY)/synth/lane_quad/synth.v \
                                   tools/equiv.yaml tools/placed_netlist.tcl | $(BUILD)/synth/lane_quad/synth.v
	mkdir -p $(BUILD)/equiv
	dir=$$(realpath $(BUILD)/equiv)/lane_quad_eco; \
	rm -rf $$dir; \
	mkdir -p $$dir/in; \
	printf '%s\n' $(EQUIV_PLACED_LIBS) > $$dir/libs.txt; \
	ODB=$< NETLIST=$$dir/final.v CHECK_NETLIST=$$dir/in/netlist.v CUT_PORTS='scan_out*' \
	  laypnr -exit tools/placed_netlist.tcl > $$dir/netlist.log 2>&1 \
	  || { tail -20 $$dir/netlist.log; exit 1; }
	$(call equiv_job,lane_quad,lane_quad_eco,--remove-port scan_out)
	touch $@

.PHONY: equiv-lane_quad_eco
equiv-lane_quad_eco: $(BUILD)/equiv/lane_quad_eco/pass

# ---------------------------------------------------------------------------
# Reference netlist against the patched RTL
# ---------------------------------------------------------------------------
# The reference is the closed synthesis with the touched cones of the
# patched one, so it takes the stages of both as hints too. The closed
# synthesis alone lacks the change, and the same job must find it NOT
# EQUIVALENT (exit 1): no answer (exit 2) does not count.
ECO_EQUIV_JOBS := $(BUILD)/equiv/lane_quad_eco_reference/pass $(BUILD)/equiv/lane_quad_eco_closed/pass

# The settings are private, so that the closed synthesis, a prerequisite,
# keeps its own RTL.
$(ECO_EQUIV_JOBS): private RTL_lane_quad := $(addprefix $(ECO_COPY)/src/,$(RTL_lane_quad))
$(ECO_EQUIV_JOBS): private EQUIV_STAGES := $(ECO_COPY)/synth/lane_quad/stages
$(ECO_EQUIV_JOBS): private EQUIV_MORE_STAGES := $(BUILD)/synth/lane_quad/stages
$(ECO_EQUIV_JOBS): private EQUIV_BUDGET_S := 2400

$(BUILD)/equiv/lane_quad_eco_reference/pass: private NETLIST := $(ECO_REFERENCE)
$(BUILD)/equiv/lane_quad_eco_reference/pass: $(ECO_REFERENCE)
$(BUILD)/equiv/lane_quad_eco_closed/pass: private NETLIST := $(BUILD)/synth/lane_quad/synth.v

$(ECO_EQUIV_JOBS): $(BUILD)/equiv/%/pass: $(BUILD)/synth/lane_quad/synth.v $(ECO_COPY)/synth/lane_quad/synth.v \
                                          tools/equiv.yaml
	mkdir -p $(BUILD)/equiv
	dir=$$(realpath $(BUILD)/equiv)/$*; \
	rm -rf $$dir; \
	mkdir -p $$dir/in; \
	cp $(BUILD)/synth/lane_quad/libs.txt $$dir/libs.txt; \
	cp $(NETLIST) $$dir/in/netlist.v
	$(call equiv_job,lane_quad,$*)
	touch $@

.PHONY: equiv-lane_quad_eco_reference equiv-lane_quad_eco_closed-case
equiv-lane_quad_eco_reference: $(BUILD)/equiv/lane_quad_eco_reference/pass

equiv-lane_quad_eco_closed-case:
	! $(MAKE) $(BUILD)/equiv/lane_quad_eco_closed/pass
	grep -q "Verdict: NOT.EQUIVALENT (exit 1)" $(BUILD)/equiv/lane_quad_eco_closed/equiv.log
