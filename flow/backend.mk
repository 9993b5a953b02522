BACKEND_STAGES := cts route eco finish
BACKEND_SCRIPTS = $(addprefix $(ROOT)/flow/,$(addsuffix .tcl,$(BACKEND_STAGES) views scan_leaf_order))
VIEW_CORNERS := ss tt ff
VIEW_DIR := $(PNR_DIR)/views
PYTHON_EXE ?= python3

.PHONY: $(BACKEND_STAGES) gds views handoff picture

# A stage reads the library procs, its own script, the clock report, the database before it,
# the layout SDC and the stack.
define backend_stage
INPUT_FILES_$(1) = $(ROOT)/flow/common.tcl $(ROOT)/flow/$(1).tcl $(ROOT)/scripts/clock_report.tcl $(2) \
  $(SYNTH_DIR)/1_synth.sdc $$(STACK_FILES)
INPUT_TEXT_$(1) = $$(TOOL_VERSIONS)
$(INPUTS)/$(1).sha: $(2)
$(1): $(PNR_DIR)/$(1).odb
$(PNR_DIR)/$(1).odb: $(INPUTS)/$(1).sha
	$$(call run_stage,$(1),$(2))
endef
backend_previous := $(PNR_DIR)/$(LAST_STAGE).odb

# the ECO stage times the route with sign-off's parasitics when ECO_SPEF_DIR names their folder
# (for example build/signoff/arganil_idft/parasitics after a sign-off run)
ifdef ECO_SPEF_DIR
export ECO_SPEF_DIR
SIGNOFF_SPEF = $(wildcard $(ECO_SPEF_DIR)/SS.spef $(ECO_SPEF_DIR)/FF.spef)
endif
$(foreach stage,$(BACKEND_STAGES),$(eval $(call backend_stage,$(stage),$(backend_previous)))$(eval backend_previous := $(PNR_DIR)/$(stage).odb))
INPUT_FILES_eco += $(SIGNOFF_SPEF)
INPUT_FILES_cts += $(ROOT)/flow/scan_leaf_order.tcl $(ROOT)/flow/scan_cells.tcl

# the finish stage writes the sign-off database, DEF, netlist and parasitics beside its own
FINAL_FILES := $(addprefix $(PNR_DIR)/final.,odb def v spef)
$(FINAL_FILES): $(PNR_DIR)/finish.odb
	test -s $@

# GDS: the routed DEF with the kit's cell layouts; the SRAMs have none and stay empty
GDS_LEFS := $(STACK_DIR)/asap7_tech_7m.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds: $(PNR_DIR)/final.gds
$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def $(ROOT)/flow/gds.py $(GDS_LEFS) $(GDS_CELLS)
	$(PYTHON_EXE) $(ROOT)/flow/gds.py --def $< --top $(TOP) --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --out $@

# Hand-off views, one session for each mode and corner, from each mode's SDC less its driving cells
VIEW_MODES := func shift
$(VIEW_DIR)/views_func.sdc: $(SYNTH_DIR)/1_synth.sdc
	mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	! grep -q set_driving_cell $@
$(VIEW_DIR)/views_shift.sdc: $(ROOT)/constraints/shift.sdc $(wildcard $(ROOT)/constraints/*.sdc) $(ROOT)/flow/flatten_sdc.py
	mkdir -p $(@D)
	python3 $(ROOT)/flow/flatten_sdc.py $< $@.flat
	grep -v '^[[:space:]]*set_driving_cell' $@.flat > $@
	! grep -q set_driving_cell $@

define view_session
$(VIEW_DIR)/$(TOP)_$(1)_$(2).lib: $(PNR_DIR)/final.odb $(PNR_DIR)/final.spef $(PNR_DIR)/final.v $(VIEW_DIR)/views_$(1).sdc \
  $(ROOT)/flow/views.tcl $(ROOT)/flow/common.tcl $(ROOT)/scripts/clock_report.tcl $$(STACK_FILES)
	$$(if $$(value run_layout_script),,$$(error tools/tools.mk has no run_layout_script macro))
	$$(call run_layout_script,flow/views.tcl,views_$(1)_$(2),IN_DB=$(PNR_DIR)/final.odb VIEW_MODE=$(1) VIEW_CORNER=$(2) \
	  VIEW_DIR=$(VIEW_DIR) VIEW_SDC=$(VIEW_DIR)/views_$(1).sdc VIEW_SPEF=$(PNR_DIR)/final.spef)
	test -s $$@
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_session,$(mode),$(corner)))))

# ASAP7 has one set of extraction rules, so the parasitics of every corner are the finish stage's one extraction
$(VIEW_DIR)/$(TOP)_%.spef: $(PNR_DIR)/final.spef
	mkdir -p $(@D)
	cp $< $@

# the functional slow session also writes the abstract and netlist, and each mode's slow session its SDC
VIEW_MODELS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(mode)_$(corner).lib))
VIEW_FILES := $(VIEW_MODELS) $(addprefix $(VIEW_DIR)/$(TOP).,lef v) $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(TOP)_$(mode).sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).spef)
$(addprefix $(VIEW_DIR)/$(TOP).,lef v): $(VIEW_DIR)/$(TOP)_func_ss.lib
	test -s $@
$(VIEW_DIR)/$(TOP)_%.sdc: $(VIEW_DIR)/$(TOP)_%_ss.lib
	test -s $@
# The 1,105.92 MHz grade's functional SDC, written by a session of its own at that period. Its Liberty
# models are not used: the models do not depend on the period.
GRADE_1105_DIR := $(VIEW_DIR)/grade_1105
$(VIEW_DIR)/$(TOP)_func_1105.sdc: $(PNR_DIR)/final.odb $(PNR_DIR)/final.spef $(VIEW_DIR)/views_func.sdc \
  $(ROOT)/flow/views.tcl $(ROOT)/flow/common.tcl $(STACK_FILES)
	mkdir -p $(GRADE_1105_DIR)
	$(call run_layout_script,flow/views.tcl,views_func_1105,CORE_PERIOD=904 IN_DB=$(PNR_DIR)/final.odb VIEW_MODE=func \
	  VIEW_CORNER=ss VIEW_DIR=$(GRADE_1105_DIR) VIEW_SDC=$(VIEW_DIR)/views_func.sdc VIEW_SPEF=$(PNR_DIR)/final.spef)
	grep -Eq 'create_clock .*-period 904(\.0*)? ' $(GRADE_1105_DIR)/$(TOP)_func.sdc
	cp $(GRADE_1105_DIR)/$(TOP)_func.sdc $@
VIEW_FILES += $(VIEW_DIR)/$(TOP)_func_1105.sdc
views: $(VIEW_FILES)
handoff: $(PNR_DIR)/final.gds $(VIEW_FILES)

# README picture of the routed design: M3 and M4 show the channels, the macro row and the band
picture: $(PNR_DIR)/layout.png
$(PNR_DIR)/layout.png: $(PNR_DIR)/final.def $(ROOT)/scripts/layout_picture.py $(GDS_LEFS)
	$(PYTHON_EXE) $(ROOT)/scripts/layout_picture.py $< $@ $(addprefix --lef ,$(GDS_LEFS)) --layers M3 M4

# Hold cells by the path they sit on: the finished database with its extraction, and the same start
# and end pairs on the routed database that the ECO stage started from
HOLD_DIR := $(BUILD)/checks/hold
HOLD_TIMING = SDC=$(SYNTH_DIR)/1_synth.sdc SCAN_FREE=1
.PHONY: hold_report
hold_report: $(PNR_DIR)/final.odb $(PNR_DIR)/final.spef $(ROOT)/scripts/hold_paths.tcl $(ROOT)/scripts/hold_table.py
	mkdir -p $(HOLD_DIR)
	$(call run_layout_script,scripts/hold_paths.tcl,hold_place_detail,IN_DB=$(PNR_DIR)/place_detail.odb HOLD_LIST=$(HOLD_DIR)/place_detail.names)
	$(call run_layout_script,scripts/hold_paths.tcl,hold_cts,IN_DB=$(PNR_DIR)/cts.odb HOLD_LIST=$(HOLD_DIR)/cts.names)
	$(call run_layout_script,scripts/hold_paths.tcl,hold_route_names,IN_DB=$(PNR_DIR)/route.odb HOLD_LIST=$(HOLD_DIR)/route.names)
	$(call run_layout_script,scripts/hold_paths.tcl,hold_final,$(HOLD_TIMING) IN_DB=$(PNR_DIR)/final.odb \
	  HOLD_SPEF=$(PNR_DIR)/final.spef HOLD_OUT=$(HOLD_DIR)/final_cells.csv)
	$(call run_layout_script,scripts/hold_paths.tcl,hold_route,$(HOLD_TIMING) IN_DB=$(PNR_DIR)/route.odb \
	  HOLD_SPEF=$(PNR_DIR)/eco_before.spef HOLD_OUT=$(HOLD_DIR)/route_pairs.csv HOLD_PAIRS=$(HOLD_DIR)/final_cells.csv)
	$(PYTHON_EXE) $(ROOT)/scripts/hold_table.py $(HOLD_DIR)/final_cells.csv --before $(HOLD_DIR)/route_pairs.csv \
	  $(foreach stage,place_detail cts route,--stage $(stage)=$(HOLD_DIR)/$(stage).names) > $(HOLD_DIR)/hold_classes.txt
	cat $(HOLD_DIR)/hold_classes.txt
