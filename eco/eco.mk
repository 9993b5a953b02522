# Release 1.2 is release 1.1's routed database with the change of eco/*.patch patched in. rtl/, tb/ and the
# flow stay as release 1.1 has them, so the flow rebuilds that database, and the patches go to a copy.
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_RTL = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv))
ECO_CONFIG := signoff/$(TOP)_eco.toml

.PHONY: eco-src

# the copy is rewritten only where its content changes
eco-src:
	rm -rf $(ECO)/src.new && mkdir -p $(ECO)/src.new
	cp -r rtl tb $(ECO)/src.new/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO)/src.new --no-backup-if-mismatch < $$patch || exit 1; done
	mkdir -p $(ECO_SRC)
	rsync -rc --delete $(ECO)/src.new/ $(ECO_SRC)/
	rm -rf $(ECO)/src.new

# The base is release 1.1's routed database, built at that release's thread count, and it must equal the
# released one before anything is patched into it.
BASE_THREADS := 7
.PHONY: base base-check eco-synth eco-patch eco-layout eco-gds eco-views eco-full eco-patch-commit base-digest-commit
base:
	$(MAKE) -C flow finish THREADS=$(BASE_THREADS)

base-check: base
	$(PYTHON) eco/base_digest.py --check eco/base.sha256

# regenerates the committed digests; only for a base that is shown to be the release
base-digest-commit: base
	$(PYTHON) eco/base_digest.py --write eco/base.sha256 $(BUILD)/pnr/final.v $(BUILD)/pnr/final.def

# the patched RTL through synthesis with the release settings
eco-synth: eco-src
	$(MAKE) -C flow synth BUILD=$(ECO) THREADS=$(BASE_THREADS) RTL_FILES="$(ECO_RTL)"

# the patch between the two synthesized netlists; the committed copy must be current
ECO_LAYOUT := $(ECO)/layout
eco-patch: eco-synth base
	mkdir -p $(ECO_LAYOUT)
	$(PYTHON) eco/make_patch.py --old build/flow/1_synth.v --new build/eco/flow/1_synth.v --base build/pnr/final.v \
	  --work $(ECO_LAYOUT)/patch_work --out $(ECO_LAYOUT)/patch.txt
	cmp $(ECO_LAYOUT)/patch.txt eco/patch.txt || { echo "eco/patch.txt is not current: make eco-patch-commit"; exit 1; }

eco-patch-commit: eco-synth base
	$(PYTHON) eco/make_patch.py --old build/flow/1_synth.v --new build/eco/flow/1_synth.v --base build/pnr/final.v \
	  --work $(ECO_LAYOUT)/patch_work --out eco/patch.txt

# ECO stages on the routed base, each from the database before it; a stage is redone when the content of
# what it reads changes
ECO_STAGES := patch spares route finish
ECO_INPUTS := $(ECO_LAYOUT)/inputs
STACK_DIR := $(BUILD)/stack
STACK_FILES_ECO := $(addprefix $(STACK_DIR)/,asap7_tech_7m.lef make_tracks.tcl setRC.tcl rcx_patterns.rules)
ECO_COMMON := $(ROOT)/flow/common.tcl $(ROOT)/scripts/clock_report.tcl $(ECO)/flow/1_synth.sdc $(STACK_FILES_ECO)
$(ECO_INPUTS)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS)"; for file in $(ECO_COMMON) $(ROOT)/eco/$*.tcl $(ECO_INPUT_$*); do \
	  sum=$$(sha256sum < $$file) || exit 1; echo "$${sum%% *}  $${file#$(ROOT)/}"; done; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of eco $* changed"; fi
.PHONY: FORCE
FORCE:

ECO_INPUT_patch = $(BUILD)/pnr/final.odb $(ECO_LAYOUT)/patch.txt
ECO_INPUT_spares = $(ECO_LAYOUT)/patch.odb
ECO_INPUT_route = $(ECO_LAYOUT)/spares.odb
ECO_INPUT_finish = $(ECO_LAYOUT)/route.odb
ECO_IN_patch = $(BUILD)/pnr/final.odb
ECO_IN_spares = $(ECO_LAYOUT)/patch.odb
ECO_IN_route = $(ECO_LAYOUT)/spares.odb
ECO_IN_finish = $(ECO_LAYOUT)/route.odb

define eco_stage
$(ECO_LAYOUT)/$(1).odb: PNR_DIR := $(ECO_LAYOUT)
$(ECO_INPUTS)/$(1).sha: $(ECO_INPUT_$(1))
$(ECO_LAYOUT)/$(1).odb: $(ECO_INPUTS)/$(1).sha
	$$(call run_layout_script,eco/$(1).tcl,eco_$(1),IN_DB=$(ECO_IN_$(1)) OUT_DB=$$@ STAGE=eco_$(1) \
	  SDC=$(ECO)/flow/1_synth.sdc PATCH=$(ECO_LAYOUT)/patch.txt SCAN_FREE=1)
	test -s $$@ || { echo "eco $(1) wrote no database"; exit 1; }
endef
$(foreach stage,$(ECO_STAGES),$(eval $(call eco_stage,$(stage))))

ECO_FINAL := $(addprefix $(ECO_LAYOUT)/final.,odb def v spef)
$(ECO_FINAL): $(ECO_LAYOUT)/finish.odb
	test -s $@
eco-layout: base-check eco-patch
	$(MAKE) $(ECO_LAYOUT)/finish.odb

# GDS and hand-off views of the patched block, made as the flow makes release 1.1's
ECO_GDS_LEFS := $(STACK_DIR)/asap7_tech_7m.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
ECO_GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
eco-gds: $(ECO_LAYOUT)/final.gds
$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.def $(ROOT)/flow/gds.py
	$(PYTHON_EXE) $(ROOT)/flow/gds.py --def $< --top $(TOP) --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(ECO_GDS_LEFS)) $(addprefix --gds ,$(ECO_GDS_CELLS)) --out $@

ECO_VIEWS := $(ECO_LAYOUT)/views
$(ECO_VIEWS)/views_func.sdc: $(ECO)/flow/1_synth.sdc
	mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	! grep -q set_driving_cell $@
$(ECO_VIEWS)/views_shift.sdc: $(ROOT)/constraints/shift.sdc $(wildcard $(ROOT)/constraints/*.sdc) $(ROOT)/flow/flatten_sdc.py
	mkdir -p $(@D)
	python3 $(ROOT)/flow/flatten_sdc.py $< $@.flat
	grep -v '^[[:space:]]*set_driving_cell' $@.flat > $@
	! grep -q set_driving_cell $@

define eco_view_session
$(ECO_VIEWS)/$(TOP)_$(1)_$(2).lib: PNR_DIR := $(ECO_LAYOUT)
$(ECO_VIEWS)/$(TOP)_$(1)_$(2).lib: $(ECO_FINAL) $(ECO_VIEWS)/views_$(1).sdc $(ROOT)/flow/views.tcl $(ROOT)/flow/common.tcl \
  $(ROOT)/scripts/clock_report.tcl
	$$(call run_layout_script,flow/views.tcl,views_$(1)_$(2),IN_DB=$(ECO_LAYOUT)/final.odb VIEW_MODE=$(1) VIEW_CORNER=$(2) \
	  VIEW_DIR=$(ECO_VIEWS) VIEW_SDC=$(ECO_VIEWS)/views_$(1).sdc VIEW_SPEF=$(ECO_LAYOUT)/final.spef)
	test -s $$@
endef
$(foreach mode,func shift,$(foreach corner,ss tt ff,$(eval $(call eco_view_session,$(mode),$(corner)))))
$(ECO_VIEWS)/$(TOP)_%.spef: $(ECO_LAYOUT)/final.spef
	mkdir -p $(@D)
	cp $< $@
ECO_VIEW_FILES := $(foreach mode,func shift,$(foreach corner,ss tt ff,$(ECO_VIEWS)/$(TOP)_$(mode)_$(corner).lib)) \
  $(addprefix $(ECO_VIEWS)/$(TOP).,lef v) $(foreach mode,func shift,$(ECO_VIEWS)/$(TOP)_$(mode).sdc) \
  $(foreach corner,ss tt ff,$(ECO_VIEWS)/$(TOP)_$(corner).spef)
$(addprefix $(ECO_VIEWS)/$(TOP).,lef v): $(ECO_VIEWS)/$(TOP)_func_ss.lib
	test -s $@
$(ECO_VIEWS)/$(TOP)_%.sdc: $(ECO_VIEWS)/$(TOP)_%_ss.lib
	test -s $@
eco-views: $(ECO_VIEW_FILES)

eco-full: eco-layout
	$(MAKE) eco-gds eco-views

# the patched netlist proved equal to the patched RTL, with the flow's synthesis libraries and resets
SYNTH_VT := LVT RVT SLVT
SYNTH_RESETS := core_rst_n ring_rst_n
.PHONY: eco-equivalence
eco-equivalence: RTL_FILES = $(ECO_RTL)
eco-equivalence: SYNTH_DIR := $(ECO)/flow
eco-equivalence: EQ_DIR := $(ECO)/eqcheck
eco-equivalence: $(ECO_LAYOUT)/final.v
	$(call run_equivalence,$(ECO_LAYOUT)/final.v)

# The fresh flow: the patched RTL laid out from scratch through placement, with the spare cells that the
# ECO adds, and sign-off's early run on it. It shows that the RTL and the flow still place together.
.PHONY: fresh-flow
fresh-flow: PNR_DIR := $(ECO)/pnr
fresh-flow: STACK_DIR := $(ECO)/stack
fresh-flow: eco-synth
	$(MAKE) -C flow place equivalence BUILD=$(ECO) THREADS=$(THREADS) RTL_FILES="$(ECO_RTL)"
	$(MAKE) -C flow stack
	$(call run_layout_script,eco/spares.tcl,fresh_spares,IN_DB=$(ECO)/pnr/place_detail.odb OUT_DB=$(ECO)/pnr/spares.odb \
	  STAGE=fresh_spares SDC=$(ECO)/flow/1_synth.sdc SCAN_FREE=1)
	$(call run_export,$(ECO)/pnr/spares)
	signoff run $(ECO_CONFIG) --early build/eco/pnr/spares.def --out $(ECO)/signoff/early -j $(THREADS)
