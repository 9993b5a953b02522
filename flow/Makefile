ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

BUILD ?= $(ROOT)/build
STACK_DIR := $(BUILD)/stack
SYNTH_DIR := $(BUILD)/flow
PNR_DIR := $(BUILD)/pnr
INPUTS := $(BUILD)/flow/inputs
THREADS ?= 4

TOP ?= arganil_idft
RTL_FILES := $(sort $(wildcard $(ROOT)/rtl/*.sv))
UNITS := bfly_wfta5 tw_lane tw_gen bfp compute_loop buf_banks addr_gen sched in_unit out_unit ring_node
SYNTH_KEEP := $(filter $(UNITS),$(basename $(notdir $(RTL_FILES))))
include $(ROOT)/flow/settings.mk
SYNTH_EFFORT ?= medium
# share of the clock period that synthesis aims at, the rest left for the wires of placement
SYNTH_AIM ?= 1
SYNTH_LEAK_PRICE ?=
SYNTH_PARAMETERS ?=

# layout stages in order; each starts from the one before
STAGES := floorplan pdn scan_swap place scan_stitch place_detail spares
LAST_STAGE := spares

include $(ROOT)/tools/tools.mk

.PHONY: all stack synth place equivalence equivalence_synth equivalence_routed early clean_synth clean_pnr $(STAGES) FORCE
all: place

# Each stage has a list of its inputs' hashes, rewritten only when one changes, so a stage is
# redone when the content of what it reads changes and not when a file is merely touched.
# Paths are listed from the project root, so a build copied from another clone is reused.
$(INPUTS)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ echo "$(INPUT_TEXT_$*)"; for file in $(INPUT_FILES_$*); do \
	  sum=$$(sha256sum < $$file) || exit 1; echo "$${sum%% *}  $${file#$(ROOT)/}"; done; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi

# seven-layer stack
STACK_FILES := $(addprefix $(STACK_DIR)/,asap7_tech_7m.lef make_tracks.tcl setRC.tcl rcx_patterns.rules)
INPUT_FILES_stack := $(ROOT)/flow/stack/derive_stack.py $(ROOT)/flow/stack/check_stack.py \
  $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/openRoad/make_tracks.tcl \
  $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules
stack: $(STACK_DIR)/asap7_tech_7m.lef
$(STACK_DIR)/asap7_tech_7m.lef: $(INPUTS)/stack.sha
	python3 $(ROOT)/flow/stack/derive_stack.py --platform $(PLATFORM_DIR) --out $(STACK_DIR)
	python3 $(ROOT)/flow/stack/check_stack.py $(STACK_DIR) --platform $(PLATFORM_DIR)

# synthesis
INPUT_FILES_synth = $(RTL_FILES) $(ROOT)/tools/synth.tcl $(wildcard $(ROOT)/constraints/*.sdc) /opt/signoff/sdc.tcl \
  $(STACK_DIR)/asap7_tech_7m.lef $(STACK_DIR)/setRC.tcl $(ROOT)/flow/flatten_sdc.py $(ROOT)/flow/unit_report.py
INPUT_TEXT_synth = $(TOP) $(SYNTH_PARAMETERS) $(SYNTH_VT) $(SYNTH_EFFORT) $(SYNTH_AIM) $(SYNTH_LEAK_PRICE) $(SYNTH_KEEP) $(SYNTH_RESETS) $(TOOL_VERSIONS)
$(INPUTS)/synth.sha: $(STACK_DIR)/asap7_tech_7m.lef
synth: $(SYNTH_DIR)/1_synth.v
$(SYNTH_DIR)/1_synth.v: $(INPUTS)/synth.sha
	@test -n "$(RTL_FILES)" || { echo "no RTL in $(ROOT)/rtl"; exit 1; }
	$(run_synthesis)
	python3 $(ROOT)/flow/flatten_sdc.py $(ROOT)/constraints/func.sdc $(SYNTH_DIR)/1_synth.sdc
	python3 $(ROOT)/flow/unit_report.py $(SYNTH_DIR)/1_synth.hier.v --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) \
	  > $(SYNTH_DIR)/reports/synth_units.txt
	cat $(SYNTH_DIR)/reports/synth_units.txt

# Layout stages. Every stage reads the common scripts (flow/*.tcl that are no stage), its own script, the
# database before it, and the RTL, in which the scan scripts find the synchronisers.
STAGE_SCRIPTS := $(addprefix $(ROOT)/flow/,$(addsuffix .tcl,$(STAGES)))
FLOW_COMMON = $(filter-out $(STAGE_SCRIPTS) $(BACKEND_SCRIPTS) $(ROOT)/flow/export.tcl,$(wildcard $(ROOT)/flow/*.tcl))

define layout_stage
INPUT_FILES_$(1) = $$(FLOW_COMMON) $(ROOT)/flow/$(1).tcl $(2) $(SYNTH_DIR)/1_synth.sdc $$(STACK_FILES) $$(RTL_FILES)
INPUT_TEXT_$(1) = $$(TOOL_VERSIONS)
$(INPUTS)/$(1).sha: $(2)
$(1): $(PNR_DIR)/$(1).odb
$(PNR_DIR)/$(1).odb: $(INPUTS)/$(1).sha
	$$(call run_stage,$(1),$(2))
endef
previous := $(SYNTH_DIR)/1_synth.v
$(foreach stage,$(STAGES),$(eval $(call layout_stage,$(stage),$(previous)))$(eval previous := $(PNR_DIR)/$(stage).odb))
# the floorplan places every pin as the committed abstract has it
INPUT_FILES_floorplan += $(ROOT)/views/$(TOP).lef

# netlist and DEF of the last placed database
INPUT_FILES_export = $(ROOT)/flow/export.tcl $(ROOT)/flow/common.tcl $(PNR_DIR)/$(LAST_STAGE).odb
INPUT_TEXT_export = $(TOOL_VERSIONS)
$(INPUTS)/export.sha: $(PNR_DIR)/$(LAST_STAGE).odb
$(PNR_DIR)/$(LAST_STAGE).def: $(INPUTS)/export.sha
	$(call run_export,$(PNR_DIR)/$(LAST_STAGE))
place: $(PNR_DIR)/$(LAST_STAGE).def

equivalence: $(PNR_DIR)/$(LAST_STAGE).def
	$(call run_equivalence,$(PNR_DIR)/$(LAST_STAGE).v)

equivalence_synth: $(SYNTH_DIR)/1_synth.v
	$(call run_equivalence,$(SYNTH_DIR)/1_synth.v)

# the routed netlist, after the chains are restitched at the clock tree
equivalence_routed: $(PNR_DIR)/final.v
	$(call run_equivalence,$(PNR_DIR)/final.v)

early: $(PNR_DIR)/$(LAST_STAGE).def
	$(call run_early,build/pnr/$(LAST_STAGE).def)

clean_synth:
	rm -rf $(SYNTH_DIR)
clean_pnr:
	rm -f $(foreach stage,$(STAGES),$(PNR_DIR)/$(stage).odb $(INPUTS)/$(stage).sha) $(PNR_DIR)/$(LAST_STAGE).def $(PNR_DIR)/$(LAST_STAGE).v

# clock tree, routing, finishing and views
-include $(ROOT)/flow/backend.mk
