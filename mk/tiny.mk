# tiny_alu fixture: RTL to a routed database with SPEF for SS, TT and FF

TINY_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TINY_CASE   := $(TINY_ROOT)/tests/cases/tiny
TINY_BUILD  := $(TINY_ROOT)/build/tiny
TINY_CORES  ?= 4
TINY_FLOW   := $(TINY_BUILD)/flow
TINY_RESULT := $(TINY_FLOW)/results/asap7/tiny/base
TINY_ORFS    = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(TINY_CASE)/flow/config.mk WORK_HOME=$(TINY_FLOW) \
    NUM_CORES=$(TINY_CORES)

TINY_CORNER_NAMES := SS TT FF
TINY_SYNTH   := $(TINY_RESULT)/1_2_yosys.v
TINY_ROUTED  := $(TINY_RESULT)/5_3_fillcell.odb
TINY_OUTPUTS := $(TINY_BUILD)/tiny_alu.odb $(TINY_BUILD)/tiny_alu.v \
    $(foreach corner,$(TINY_CORNER_NAMES),$(TINY_BUILD)/spef/$(corner).spef)

# Content stamps
# The checkout is laid anew with new dates, so each step depends on a stamp named by
# the SHA-256 of its own inputs' content. The stamp exists as long as that content is
# unchanged, whatever the files' dates, and a new stamp is newer than the step's output.
tiny_digest = $(shell sha256sum $(1) | cut -d' ' -f1 | sha256sum | cut -c1-16)
TINY_SYNTH_STAMP := $(TINY_BUILD)/synth-$(call tiny_digest,$(sort $(wildcard $(TINY_CASE)/rtl/*.v \
    $(TINY_CASE)/sdc/*.sdc)) $(TINY_CASE)/flow/config.mk)
TINY_ROUTE_STAMP := $(TINY_BUILD)/route-$(call tiny_digest,$(TINY_CASE)/flow/config.mk $(TINY_CASE)/flow/flow.tcl \
    $(TINY_CASE)/flow/post_cts.tcl $(TINY_CASE)/flow/pre_global_route.tcl)
TINY_FINAL_STAMP := $(TINY_BUILD)/final-$(call tiny_digest,$(TINY_CASE)/flow/final.tcl)

.PHONY: tiny tiny-clean
tiny: $(TINY_OUTPUTS)

$(TINY_SYNTH_STAMP) $(TINY_ROUTE_STAMP) $(TINY_FINAL_STAMP):
	mkdir -p $(TINY_BUILD)
	rm -f $(TINY_BUILD)/$(firstword $(subst -, ,$(notdir $@)))-*
	touch $@

# synthesis, in a new flow folder
$(TINY_SYNTH): $(TINY_SYNTH_STAMP)
	rm -rf $(TINY_FLOW) $(TINY_BUILD)/inputs-*
	$(TINY_ORFS) $@

# floorplan to fill, in one session (flow.tcl)
$(TINY_ROUTED): $(TINY_SYNTH) $(TINY_ROUTE_STAMP)
	rm -f $@
	$(TINY_ORFS) run RUN_SCRIPT=$(TINY_CASE)/flow/flow.tcl RUN_LOG_NAME_STEM=flow > /dev/null \
	    || { tail -40 $(TINY_FLOW)/logs/asap7/tiny/base/flow.log; exit 1; }
	test -f $@

$(TINY_OUTPUTS) &: $(TINY_ROUTED) $(TINY_FINAL_STAMP)
	mkdir -p $(TINY_BUILD)/spef
	TINY_FILLED=$< TINY_ODB=$(TINY_BUILD)/tiny_alu.odb TINY_NETLIST=$(TINY_BUILD)/tiny_alu.v \
	    TINY_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules TINY_CORNERS="$(TINY_CORNER_NAMES)" \
	    TINY_SPEF_DIR=$(TINY_BUILD)/spef \
	    openroad -no_splash -no_init -exit $(TINY_CASE)/flow/final.tcl > $(TINY_BUILD)/final.log 2>&1 \
	    || { tail -20 $(TINY_BUILD)/final.log; exit 1; }

tiny-clean:
	rm -rf $(TINY_BUILD)
