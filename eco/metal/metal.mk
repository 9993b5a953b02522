# Release 1.3 is release 1.2's routed database with a metal-only change: the change of eco/metal/*.patch,
# applied after release 1.2's patches, is wired from the spare cells that release 1.2 placed.
METAL := $(BUILD)/metal
METAL_SRC := $(METAL)/src
METAL_PATCHES := $(ECO_PATCHES) eco/metal/rtl.patch eco/metal/tb.patch
METAL_RTL = $(sort $(wildcard $(METAL_SRC)/rtl/*.sv))
METAL_CONFIG := signoff/$(TOP)_metal.toml

.PHONY: metal-src

metal-src:
	rm -rf $(METAL)/src.new && mkdir -p $(METAL)/src.new
	cp -r rtl tb $(METAL)/src.new/
	for patch in $(METAL_PATCHES); do patch -s -p1 -d $(METAL)/src.new --no-backup-if-mismatch < $$patch || exit 1; done
	mkdir -p $(METAL_SRC)
	rsync -rc --delete $(METAL)/src.new/ $(METAL_SRC)/
	rm -rf $(METAL)/src.new

# the changed RTL through synthesis with the release settings
metal-synth: metal-src
	$(MAKE) -C flow synth BUILD=$(METAL) THREADS=$(BASE_THREADS) RTL_FILES="$(METAL_RTL)"

# The base is release 1.2's routed database as make eco-full builds it, and it must equal the released one.
.PHONY: metal-base-check metal-digest-commit metal-patch metal-patch-commit metal-layout metal-gds metal-views \
  metal-full metal-equivalence
METAL_BASE := $(ECO_LAYOUT)
metal-base-check: eco-full
	$(PYTHON) eco/base_digest.py --check eco/metal/base.sha256

metal-digest-commit: eco-full
	$(PYTHON) eco/base_digest.py --write eco/metal/base.sha256 --release "release 1.2 (commit 7fdca67), built by make eco-full" \
	  $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/final.def

# the patch from release 1.2's synthesis to the changed RTL's, wired from the base's spares; the committed
# copy must be current
METAL_LAYOUT := $(METAL)/layout
METAL_PATCH_ARGS = --old build/eco/flow/1_synth.v --new build/metal/flow/1_synth.v --base build/eco/layout/final.v \
  --def build/eco/layout/final.def --held-layers M5,M6,M7 --work $(METAL_LAYOUT)/patch_work
metal-patch: metal-synth eco-full
	mkdir -p $(METAL_LAYOUT)
	$(PYTHON) eco/metal/spare_patch.py $(METAL_PATCH_ARGS) --out $(METAL_LAYOUT)/patch.txt
	cmp $(METAL_LAYOUT)/patch.txt eco/metal/patch.txt || { echo "eco/metal/patch.txt is not current: make metal-patch-commit"; exit 1; }

metal-patch-commit: metal-synth eco-full
	mkdir -p $(METAL_LAYOUT)
	$(PYTHON) eco/metal/spare_patch.py $(METAL_PATCH_ARGS) --out eco/metal/patch.txt

# metal stages on release 1.2's routed database, each from the database before it
METAL_STAGES := wire route finish
# the highest layer that the rerouted nets may take; the patch reads no base net with wires above it
METAL_TOP_LAYER ?= M4
METAL_INPUTS := $(METAL_LAYOUT)/inputs
METAL_COMMON := $(ROOT)/flow/common.tcl $(ROOT)/scripts/clock_report.tcl $(ECO)/flow/1_synth.sdc $(STACK_FILES_ECO)
$(METAL_INPUTS)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS) top layer $(METAL_TOP_LAYER)"; for file in $(METAL_COMMON) $(ROOT)/eco/metal/$*.tcl $(METAL_INPUT_$*); do \
	  sum=$$(sha256sum < $$file) || exit 1; echo "$${sum%% *}  $${file#$(ROOT)/}"; done; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of metal $* changed"; fi

METAL_INPUT_wire = $(ECO_LAYOUT)/final.odb $(ROOT)/eco/metal/patch.txt
METAL_INPUT_route = $(METAL_LAYOUT)/wire.odb
METAL_INPUT_finish = $(METAL_LAYOUT)/route.odb
METAL_IN_wire = $(ECO_LAYOUT)/final.odb
METAL_IN_route = $(METAL_LAYOUT)/wire.odb
METAL_IN_finish = $(METAL_LAYOUT)/route.odb

define metal_stage
$(METAL_LAYOUT)/$(1).odb: PNR_DIR := $(METAL_LAYOUT)
$(METAL_INPUTS)/$(1).sha: $(METAL_INPUT_$(1))
$(METAL_LAYOUT)/$(1).odb: $(METAL_INPUTS)/$(1).sha
	$$(call run_layout_script,eco/metal/$(1).tcl,metal_$(1),IN_DB=$(METAL_IN_$(1)) OUT_DB=$$@ STAGE=metal_$(1) \
	  SDC=$(ECO)/flow/1_synth.sdc PATCH=$(ROOT)/eco/metal/patch.txt METAL_TOP_LAYER=$(METAL_TOP_LAYER))
	test -s $$@ || { echo "metal $(1) wrote no database"; exit 1; }
endef
$(foreach stage,$(METAL_STAGES),$(eval $(call metal_stage,$(stage))))

METAL_FINAL := $(addprefix $(METAL_LAYOUT)/final.,odb def v spef)
$(METAL_FINAL): $(METAL_LAYOUT)/finish.odb
	test -s $@
metal-layout: metal-base-check metal-patch
	$(MAKE) $(METAL_LAYOUT)/finish.odb

# GDS and hand-off views of the fixed block, made as for release 1.2
metal-gds: $(METAL_LAYOUT)/final.gds
$(METAL_LAYOUT)/final.gds: $(METAL_LAYOUT)/final.def $(ROOT)/flow/gds.py
	$(PYTHON_EXE) $(ROOT)/flow/gds.py --def $< --top $(TOP) --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(ECO_GDS_LEFS)) $(addprefix --gds ,$(ECO_GDS_CELLS)) --out $@

METAL_VIEWS := $(METAL_LAYOUT)/views
$(METAL_VIEWS)/views_func.sdc: $(ECO)/flow/1_synth.sdc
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
metal-views: $(METAL_VIEW_FILES)

metal-full: metal-layout
	$(MAKE) metal-gds metal-views

# the fixed netlist proved equal to the changed RTL. The checker finds its registers by their synthesized
# names, so the copy that it reads gives each spare flip-flop of the fix the name of the register it holds.
metal-equivalence: RTL_FILES = $(METAL_RTL)
metal-equivalence: SYNTH_DIR := $(METAL)/flow
metal-equivalence: EQ_DIR := $(METAL)/eqcheck
metal-equivalence: EQ_RENAME = $(shell awk '$$1 == "holds" {print $$2 "=" $$3}' eco/metal/patch.txt)
metal-equivalence: $(METAL_LAYOUT)/final.v
	$(call run_equivalence,$(METAL_LAYOUT)/final.v)

# The fresh flow: the changed RTL laid out from scratch through placement, with the spare cells, and
# sign-off's early run on it. It shows that the RTL and the flow still place together.
.PHONY: metal-fresh-flow
metal-fresh-flow: PNR_DIR := $(METAL)/pnr
metal-fresh-flow: STACK_DIR := $(METAL)/stack
metal-fresh-flow: metal-synth
	$(MAKE) -C flow place equivalence BUILD=$(METAL) THREADS=$(THREADS) RTL_FILES="$(METAL_RTL)"
	$(MAKE) -C flow stack
	$(call run_layout_script,eco/spares.tcl,fresh_spares,IN_DB=$(METAL)/pnr/place_detail.odb OUT_DB=$(METAL)/pnr/spares.odb \
	  STAGE=fresh_spares SDC=$(METAL)/flow/1_synth.sdc SCAN_FREE=1)
	$(call run_export,$(METAL)/pnr/spares)
	signoff run $(METAL_CONFIG) --early build/metal/pnr/spares.def --out $(METAL)/signoff/early -j $(THREADS)
