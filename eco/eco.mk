# ECO flow on a release's routed build. ECO_BASE is that build (its flow/ and pnr/ folders as the flow writes
# them), ECO_DIGEST the digests of its routed netlist and DEF written when the release was made, and the change
# is ECO_PATCHES applied to a copy of rtl/ and tb/. Two kinds of fix are made from it:
#   make eco-full     new cells placed into the routed base (eco/make_patch.py, eco/patch.tcl)
#   make metal-full   a metal-only fix wired from the base's spare cells (eco/metal/spare_patch.py)
ECO := $(BUILD)/eco
ECO_BASE ?= $(BUILD)
ECO_DIGEST ?= eco/base.sha256
ECO_PATCHES ?=
ECO_SRC := $(ECO)/src
ECO_RTL = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv))
ECO_LAYOUT := $(ECO)/layout
METAL_LAYOUT ?= $(ECO)/metal
ECO_THREADS ?= 7
# the synthesis of the changed RTL: the patched copy's by default
ECO_SYNTH_DIR ?= $(ECO)/flow
ECO_SYNTH_TARGET ?= eco-synth
METAL_RTL ?= $(ECO_RTL)
# the highest layer that a metal fix may route on; no base net with wires above it is read
METAL_TOP_LAYER ?= M4
METAL_HELD ?= M5,M6,M7
METAL_NET_PREFIX ?= eco
# the patch that the metal stages wire; a release commits its copy and names it here
METAL_PATCH ?= $(METAL_LAYOUT)/patch.txt

.PHONY: eco-src eco-base-check eco-digest eco-synth eco-patch eco-full eco-equivalence metal-patch metal-full \
  metal-equivalence FORCE
FORCE:

eco-src:
	@test -n "$(ECO_PATCHES)" || { echo "eco: no change, set ECO_PATCHES"; exit 1; }
	rm -rf $(ECO)/src.new && mkdir -p $(ECO)/src.new
	cp -r rtl tb $(ECO)/src.new/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO)/src.new --no-backup-if-mismatch < $$patch || exit 1; done
	mkdir -p $(ECO_SRC)
	rsync -rc --delete $(ECO)/src.new/ $(ECO_SRC)/
	rm -rf $(ECO)/src.new

# the base must be the released build before anything is patched into it
eco-base-check:
	$(PYTHON) eco/base_digest.py --check $(ECO_DIGEST)

ECO_RELEASE ?= $(error name the release and its commit in ECO_RELEASE)
eco-digest:
	$(PYTHON) eco/base_digest.py --write $(ECO_DIGEST) --release "$(ECO_RELEASE)" $(ECO_BASE)/pnr/final.v \
	  $(ECO_BASE)/pnr/final.def

eco-synth: eco-src
	$(MAKE) -C flow synth BUILD=$(ECO) THREADS=$(ECO_THREADS) RTL_FILES="$(ECO_RTL)"

# Stages on the routed base, each from the database before it. A stage is redone when the content of what it
# reads changes.
ECO_INPUTS := $(ECO)/inputs
ECO_STACK := $(addprefix $(BUILD)/stack/,asap7_tech_7m.lef make_tracks.tcl setRC.tcl rcx_patterns.rules)
ECO_COMMON := $(ROOT)/flow/common.tcl $(ROOT)/scripts/clock_report.tcl $(ECO_SYNTH_DIR)/1_synth.sdc $(ECO_STACK)
$(ECO_INPUTS)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS) $(METAL_TOP_LAYER)"; for file in $(ECO_COMMON) $(ECO_INPUT_$*); do \
	  sum=$$(sha256sum < $$file) || exit 1; echo "$${sum%% *}  $${file#$(ROOT)/}"; done; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of eco $* changed"; fi

# $(1) stage name, $(2) script, $(3) database it starts from, $(4) layout folder, $(5) patch
define eco_stage
ECO_INPUT_$(1) = $(ROOT)/$(2) $(3) $(5)
$(ECO_INPUTS)/$(1).sha: $(3)
$(4)/$(1).odb: PNR_DIR := $(4)
$(4)/$(1).odb: $(ECO_INPUTS)/$(1).sha
	$$(call run_layout_script,$(2),eco_$(1),IN_DB=$(3) OUT_DB=$$@ STAGE=eco_$(1) SDC=$(ECO_SYNTH_DIR)/1_synth.sdc \
	  PATCH=$(5) METAL_TOP_LAYER=$(METAL_TOP_LAYER) SCAN_FREE=1)
	test -s $$@ || { echo "eco $(1) wrote no database"; exit 1; }
endef

# new cells: the patch between the two synthesized netlists
eco-patch: eco-synth eco-base-check
	mkdir -p $(ECO_LAYOUT)
	$(PYTHON) eco/make_patch.py --old $(ECO_BASE)/flow/1_synth.v --new $(ECO)/flow/1_synth.v --base $(ECO_BASE)/pnr/final.v \
	  --work $(ECO_LAYOUT)/patch_work --out $(ECO_LAYOUT)/patch.txt
$(eval $(call eco_stage,patch,eco/patch.tcl,$(ECO_BASE)/pnr/final.odb,$(ECO_LAYOUT),$(ECO_LAYOUT)/patch.txt))
$(eval $(call eco_stage,route,eco/route.tcl,$(ECO_LAYOUT)/patch.odb,$(ECO_LAYOUT),$(ECO_LAYOUT)/patch.txt))
$(eval $(call eco_stage,finish,eco/finish.tcl,$(ECO_LAYOUT)/route.odb,$(ECO_LAYOUT),$(ECO_LAYOUT)/patch.txt))
eco-full: eco-patch
	$(MAKE) $(ECO_LAYOUT)/finish.odb

eco-equivalence: RTL_FILES = $(ECO_RTL)
eco-equivalence: SYNTH_DIR := $(ECO)/flow
eco-equivalence: EQ_DIR := $(ECO)/eqcheck
eco-equivalence: $(ECO_LAYOUT)/finish.odb
	$(call run_equivalence,$(ECO_LAYOUT)/final.v)

# metal only: the changed logic mapped onto the spare cells and proved, wired on the layers up to
# METAL_TOP_LAYER with every other net held
METAL_PATCH_ARGS = --old $(ECO_BASE)/flow/1_synth.v --new $(ECO_SYNTH_DIR)/1_synth.v --base $(ECO_BASE)/pnr/final.v \
  --def $(ECO_BASE)/pnr/final.def --held-layers $(METAL_HELD) --net-prefix $(METAL_NET_PREFIX) --work $(METAL_LAYOUT)/patch_work
metal-patch: $(ECO_SYNTH_TARGET) eco-base-check
	mkdir -p $(METAL_LAYOUT)
	$(PYTHON) eco/metal/spare_patch.py $(METAL_PATCH_ARGS) --out $(METAL_LAYOUT)/patch.txt
	cmp $(METAL_LAYOUT)/patch.txt $(METAL_PATCH) || { echo "$(METAL_PATCH) is not current: make metal-patch-commit"; exit 1; }

# writes the committed patch, when METAL_PATCH names one
metal-patch-commit: $(ECO_SYNTH_TARGET) eco-base-check
	$(PYTHON) eco/metal/spare_patch.py $(METAL_PATCH_ARGS) --out $(METAL_PATCH)

$(eval $(call eco_stage,wire,eco/metal/wire.tcl,$(ECO_BASE)/pnr/final.odb,$(METAL_LAYOUT),$(METAL_PATCH)))
$(eval $(call eco_stage,metal_route,eco/metal/route.tcl,$(METAL_LAYOUT)/wire.odb,$(METAL_LAYOUT),$(METAL_PATCH)))
$(eval $(call eco_stage,metal_finish,eco/metal/finish.tcl,$(METAL_LAYOUT)/metal_route.odb,$(METAL_LAYOUT),$(METAL_PATCH)))
METAL_FINAL := $(addprefix $(METAL_LAYOUT)/final.,odb def v spef)
$(METAL_FINAL): $(METAL_LAYOUT)/metal_finish.odb
	test -s $@
metal-layout: metal-patch
	$(MAKE) $(METAL_LAYOUT)/metal_finish.odb

# GDS and hand-off views of the fixed block, made as the flow makes them
METAL_GDS := $(METAL_LAYOUT)/final.gds
$(METAL_GDS): $(METAL_LAYOUT)/final.def $(ROOT)/flow/gds.py
	$(PYTHON_EXE) $(ROOT)/flow/gds.py --def $< --top $(TOP) --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(METAL_GDS_LEFS)) $(addprefix --gds ,$(METAL_GDS_CELLS)) --out $@
METAL_GDS_LEFS = $(BUILD)/stack/asap7_tech_7m.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
METAL_GDS_CELLS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

METAL_VIEWS := $(METAL_LAYOUT)/views
$(METAL_VIEWS)/views_func.sdc: $(ECO_SYNTH_DIR)/1_synth.sdc
	mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	! grep -q set_driving_cell $@
$(METAL_VIEWS)/views_shift.sdc: $(ROOT)/constraints/shift.sdc $(wildcard $(ROOT)/constraints/*.sdc) $(ROOT)/flow/flatten_sdc.py
	mkdir -p $(@D)
	python3 $(ROOT)/flow/flatten_sdc.py $< $@.flat
	grep -v '^[[:space:]]*set_driving_cell' $@.flat > $@
	! grep -q set_driving_cell $@

define metal_view_session
$(METAL_VIEWS)/$(TOP)_$(1)_$(2).lib: PNR_DIR := $(METAL_LAYOUT)
$(METAL_VIEWS)/$(TOP)_$(1)_$(2).lib: $(METAL_FINAL) $(METAL_VIEWS)/views_$(1).sdc $(ROOT)/flow/views.tcl $(ROOT)/flow/common.tcl \
  $(ROOT)/scripts/clock_report.tcl
	$$(call run_layout_script,flow/views.tcl,views_$(1)_$(2),IN_DB=$(METAL_LAYOUT)/final.odb VIEW_MODE=$(1) VIEW_CORNER=$(2) \
	  VIEW_DIR=$(METAL_VIEWS) VIEW_SDC=$(METAL_VIEWS)/views_$(1).sdc VIEW_SPEF=$(METAL_LAYOUT)/final.spef)
	test -s $$@
endef
$(foreach mode,func shift,$(foreach corner,ss tt ff,$(eval $(call metal_view_session,$(mode),$(corner)))))
$(METAL_VIEWS)/$(TOP)_%.spef: $(METAL_LAYOUT)/final.spef
	mkdir -p $(@D)
	cp $< $@
METAL_VIEW_FILES := $(foreach mode,func shift,$(foreach corner,ss tt ff,$(METAL_VIEWS)/$(TOP)_$(mode)_$(corner).lib)) \
  $(addprefix $(METAL_VIEWS)/$(TOP).,lef v) $(foreach mode,func shift,$(METAL_VIEWS)/$(TOP)_$(mode).sdc) \
  $(foreach corner,ss tt ff,$(METAL_VIEWS)/$(TOP)_$(corner).spef)
$(addprefix $(METAL_VIEWS)/$(TOP).,lef v): $(METAL_VIEWS)/$(TOP)_func_ss.lib
	test -s $@
$(METAL_VIEWS)/$(TOP)_%.sdc: $(METAL_VIEWS)/$(TOP)_%_ss.lib
	test -s $@
.PHONY: metal-layout metal-gds metal-views metal-patch-commit
metal-gds: $(METAL_GDS)
metal-views: $(METAL_VIEW_FILES)

metal-full: metal-layout
	$(MAKE) metal-gds metal-views

# The checker finds registers by their synthesized names, so the copy that it reads gives each spare
# flip-flop of the fix the name of the register that it holds.
metal-equivalence: RTL_FILES = $(METAL_RTL)
metal-equivalence: SYNTH_DIR := $(ECO_SYNTH_DIR)
metal-equivalence: EQ_DIR := $(METAL_LAYOUT)/eqcheck
metal-equivalence: EQ_RENAME = $(shell awk '$$1 == "holds" || $$1 == "renamed" {print $$2 "=" $$3}' $(METAL_PATCH))
metal-equivalence: $(METAL_LAYOUT)/metal_finish.odb
	$(call run_equivalence,$(METAL_LAYOUT)/final.v)
