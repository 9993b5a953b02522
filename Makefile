SHELL := /bin/bash
ROOT := $(abspath .)
TOP := arganil_idft
# release 3.0: one layout from rtl/ at the 1,228.8 MHz grade (813.8 ps), signed off at both grades
CONFIG := signoff/$(TOP).toml
CONFIG_1105 := signoff/$(TOP)_1105.toml
# CI judges the bench, coverage and mutants at 904 ps, where none of them is pending
CI_CONFIG := $(CONFIG_1105)
THREADS ?= 4
# jobs of the sign-off command, which may differ from the layout's pinned thread count
SIGNOFF_JOBS ?= $(THREADS)
PYTHON ?= python3
PYTHON_EXE ?= python3
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD := $(ROOT)/build
SYNTH := $(BUILD)/flow
# the routed block that the checks and views read, and the placed one of make check
FRESH := $(BUILD)/pnr
PNR := $(FRESH)
STACK_DIR := $(BUILD)/stack
STACK_LEF := $(STACK_DIR)/asap7_tech_7m.lef
export FLOW_HOME

include flow/settings.mk
include tools/tools.mk

KIT_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef

.PHONY: tools-present check test unit-test bench-check bench bench-carriers bench-lanes bench-lanes-short bench-worst-mix flow-check placed-checks \
  routed-checks reset-check reset-check-1105 signoff full vectors len_rom model-figures synth-lanes place-lanes clean picture handoff-checks views-commit

tools-present:
	@for tool in $(SYNTHESIS) $(ROUTER) $(SIMULATOR) $(EQUIVALENCE) signoff verilator yosys; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done

# continuous integration
check: test unit-test v1-check reset-check reset-check-1105 bench-check bench-lanes-short flow-check placed-checks

test:
	$(PYTHON) -m pytest -q tests

unit-test:
	bash tests/unit/datapath/run.sh
	bash tests/unit/ring/run.sh
	bash tests/unit/core/run.sh
	bash tests/unit/twiddle/run.sh
	bash tests/unit/errors/run.sh
	bash tests/unit/halt/run.sh
	bash tests/unit/scan/run.sh
	$(PYTHON) tests/unit/review/check_clock_gates.py doc/microarchitecture.rst --rtl rtl

# the review of release 2.0's RTL, in lockstep with release 1.3's (not in make check, for its run time)
.PHONY: review-bench v1-check ring-equivalence ring-valid-pins
review-bench:
	bash tests/unit/review/run.sh

# The ring node against release 2.1's, cycle for cycle from the resets of both sides, and against its own
# netlist. The checker gets release 2.1's text as the reference and the netlist of rtl/ as the candidate.
RELEASE_21_COMMIT := 64aa322
RING_EQ := $(BUILD)/ring_equivalence
RING_RESETS := ring_rst=1 core_rst=1
ring-equivalence:
	mkdir -p $(RING_EQ)/release_2.1_rtl
	git show $(RELEASE_21_COMMIT):rtl/ring_node.sv > $(RING_EQ)/release_2.1_rtl/ring_node.sv
	$(call run_module_equivalence,$(RING_EQ)/release_2.1,ring_node,rtl/sync_2ff.sv $(RING_EQ)/release_2.1_rtl/ring_node.sv,\
	  rtl/sync_2ff.sv rtl/ring_node.sv,$(RING_RESETS),ring_clk core_clk)
	$(call run_module_equivalence,$(RING_EQ)/rtl,ring_node,rtl/sync_2ff.sv rtl/ring_node.sv,\
	  rtl/sync_2ff.sv rtl/ring_node.sv,$(RING_RESETS),ring_clk core_clk)

# The drain against release 2.1's, cycle for cycle from its reset in mission mode, with its output registers
# behind their new clock gates (in test mode a gate passes every edge)
OUT_EQ := $(BUILD)/out_equivalence
OUT_SOURCES = rtl/clk_gate.sv rtl/len_rom.sv rtl/bank_placement.sv
.PHONY: out-equivalence
out-equivalence:
	mkdir -p $(OUT_EQ)/release_2.1_rtl
	git show $(RELEASE_21_COMMIT):rtl/out_unit.sv > $(OUT_EQ)/release_2.1_rtl/out_unit.sv
	$(call run_module_equivalence,$(OUT_EQ)/release_2.1,out_unit,$(OUT_SOURCES) $(OUT_EQ)/release_2.1_rtl/out_unit.sv,\
	  $(OUT_SOURCES) rtl/out_unit.sv,rst=1,clk,test_enable=0)

# ring_in_valid on one input of the last gate before each ring register whose next state it moves one way only
RING_VALID_REGISTERS := hold_valid* out_valid_q* tail_next* ring_state?[12]?* cpl_status* cpl_data*
ring-valid-pins:
	$(PYTHON) scripts/port_reconvergence.py $(SYNTH)/1_synth.v --port ring_in_valid \
	  $(foreach name,$(RING_VALID_REGISTERS),--register 'u_ring_node.$(name)') $(addprefix --lib ,$(SLOW_LIBS))

# release 3.0's four changed units and the block against release 2.1's RTL, cycle for cycle, then the same runs
# on copies with one fault in each changed unit, which must fail (not in make check)
.PHONY: review-30
review-30:
	REVIEW_BUILD=$(BUILD)/review30 SIMULATE="$(call simulate,{filelist},{top})" bash tests/unit/review/run_release30.sh

# Fault V1 alone: the table write after a core reset in mid-window, with the window probe, and the same with
# the second core reset of the erratum. RTL_DIR takes another release's RTL.
RTL_DIR ?= rtl
v1-check:
	REVIEW_BUILD=$(BUILD)/v1 RTL_DIR=$(RTL_DIR) PARTS=review REVIEW_RUNS="table_cut table_cut_reset" CASES=cuts \
	  JOBS=$(THREADS) bash tests/unit/review/run.sh

# The review bench's table_cut replayed at the ports of a layout netlist (the routed one by default), on the
# cut schedule that release 2.0's RTL records; it passes only with every output beat equal to the model's.
.PHONY: table-cut-netlist
NETLIST ?= $(PNR)/final.v
table-cut-netlist:
	$(PYTHON) tests/unit/review/gate_cut.py $(NETLIST) --out $(BUILD)/checks/table_cut_netlist \
	  --simulator "$(call simulate,{filelist},{top})"

# the routed netlist under the review benches, in lockstep with the RTL (not in make check)
REVIEW_NETLIST ?= $(PNR)/final.v
.PHONY: review-netlist
review-netlist:
	REVIEW_BUILD=$(BUILD)/review_netlist NETLIST=$(REVIEW_NETLIST) JOBS=$(THREADS) \
	  SIMULATE="$(call simulate_netlist,{filelist},{top},arganil_idft_new arganil_idft_net)" \
	  bash tests/unit/review/run_netlist.sh

# four-state reset check of the RTL at the core period of DESIGN_JSON (design.json, 813.8 ps, by default)
reset-check:
	$(MAKE) -f scripts/reset_xcheck/Makefile reset_xcheck THREADS=$(THREADS)

reset-check-1105:
	$(MAKE) -f scripts/reset_xcheck/Makefile reset_xcheck THREADS=$(THREADS) DESIGN_JSON=design_1105.json

# the same check on a layout netlist (NETLIST, the routed one by default) with the kit's cell models
.PHONY: reset-check-netlist
reset-check-netlist:
	$(MAKE) -f scripts/reset_xcheck/Makefile reset_xcheck_netlist THREADS=$(THREADS) NETLIST=$(NETLIST)

bench-check:
	signoff run $(CI_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci

# the bench at one lane count (2 ships); the workload run is checked against the cycle model
LANES ?= 2
BENCH_TESTS ?=
BENCH_DIR = $(BUILD)/bench/L$(LANES)
# another case root, whose logs are named after it
BENCH_CASES ?=
BENCH_FIGURE_ARGS ?=
# sources compiled with the bench, such as scripts/symbol_probe.sv
BENCH_EXTRA ?=
BENCH_WORKLOAD_LOG = $(BENCH_DIR)/workload$(if $(BENCH_CASES),_$(notdir $(BENCH_CASES))).log
bench:
	$(PYTHON) scripts/run_bench.py --design design.json --lanes $(LANES) --out $(BENCH_DIR) --jobs $(THREADS) \
	  $(if $(BENCH_TESTS),--tests $(BENCH_TESTS)) $(if $(BENCH_CASES),--cases $(BENCH_CASES)) $(addprefix --extra ,$(BENCH_EXTRA))
	@if [ -z "$(BENCH_TESTS)" ] || echo ",$(BENCH_TESTS)," | grep -q ",workload,"; then \
	  $(PYTHON) scripts/bench_figures.py $(BENCH_WORKLOAD_LOG) --lanes $(LANES) \
	  $(if $(BENCH_CASES),--cases $(BENCH_CASES)) $(BENCH_FIGURE_ARGS); fi

# the worst mix of the model at three and four lanes, which tests/cases does not hold
WORST_MIX_CASES := tests/cases/worst_mix_lanes34
bench-worst-mix:
	$(MAKE) bench LANES=3 BENCH_TESTS=workload BENCH_CASES=$(WORST_MIX_CASES) BENCH_FIGURE_ARGS=--worst-mix
	$(MAKE) bench LANES=4 BENCH_TESTS=workload BENCH_CASES=$(WORST_MIX_CASES) BENCH_FIGURE_ARGS=--worst-mix

# symbol cycles of the carrier cases, which the bench prints for no run: the 1,092 twelve-point allocations at
# full rate, played by the workload run in place of the symbol mixes, and both cases stalled in the l4 run
CARRIER_CASES := $(BUILD)/carrier_cases
bench-carriers:
	rm -rf $(CARRIER_CASES) && mkdir -p $(CARRIER_CASES)
	for name in lone3240 lone3072 twiddle_table.hex; do ln -s $(ROOT)/tests/cases/$$name $(CARRIER_CASES)/$$name; done
	for name in symbol_worst symbol_worst2 symbol_worst3; do ln -s $(ROOT)/tests/cases/l4_small $(CARRIER_CASES)/$$name; done
	$(PYTHON) scripts/run_bench.py --design design.json --lanes $(LANES) --out $(BUILD)/bench/carriers_L$(LANES) \
	  --jobs $(THREADS) --tests workload --cases $(CARRIER_CASES) --extra scripts/symbol_probe.sv
	$(PYTHON) scripts/run_bench.py --design design.json --lanes $(LANES) --out $(BUILD)/bench/carriers_L$(LANES) \
	  --jobs $(THREADS) --tests l4 --extra scripts/symbol_probe.sv
	grep -h 'probe: case \(symbol_worst\|l4_\)' $(BUILD)/bench/carriers_L$(LANES)/*.log

bench-lanes:
	$(MAKE) bench LANES=2
	$(MAKE) bench LANES=3
	$(MAKE) bench LANES=4
	$(MAKE) bench-worst-mix

bench-lanes-short:
	$(MAKE) bench LANES=3 BENCH_TESTS=workload,lengths
	$(MAKE) bench LANES=4 BENCH_TESTS=workload,lengths
	$(MAKE) bench-worst-mix

flow-check:
	$(MAKE) -C flow place equivalence early THREADS=$(THREADS)

# release 1.3's committed abstract, whose pins this release keeps
RELEASE_13_LEF := $(BUILD)/checks/release_1.3.lef
$(RELEASE_13_LEF):
	mkdir -p $(@D)
	git show $(RELEASE_13_COMMIT):views/$(TOP).lef > $@.new
	mv $@.new $@

# the placed design, with its spare cells
PLACED_STAGE := spares
PLACED := $(FRESH)/$(PLACED_STAGE)
placed-checks: $(RELEASE_13_LEF)
	$(PYTHON) scripts/check_floorplan.py $(PLACED).def --start-def $(FRESH)/scan_swap.def \
	  --lef $(STACK_LEF) $(addprefix --lef ,$(KIT_LEFS)) --flow-dir flow --rtl-dir rtl
	$(PYTHON) scripts/grid_share.py $(PLACED).def --tech-lef $(STACK_LEF)
	$(PYTHON) scripts/slvt_share.py $(PLACED).def
	$(PYTHON) scripts/cell_count.py $(PLACED).def
	$(PYTHON) scripts/check_pins.py $(PLACED).def $(RELEASE_13_LEF)
	$(PYTHON) scripts/scan_shift.py $(PLACED).v --chains 16 --spare-prefix spare_ --out $(BUILD)/checks/scan_shift \
	  --simulator "$(call simulate,{filelist},{top})"

# the layout from rtl/, its GDS and its views
.PHONY: synth
synth:
	$(MAKE) -C flow synth THREADS=$(THREADS)

full:
	$(MAKE) -C flow finish gds views THREADS=$(THREADS)

routed-checks: $(RELEASE_13_LEF) full
	$(MAKE) -C flow equivalence_routed THREADS=$(THREADS)
	$(PYTHON) scripts/grid_share.py $(PNR)/final.def --tech-lef $(STACK_LEF)
	$(PYTHON) scripts/slvt_share.py $(PNR)/final.def
	$(PYTHON) scripts/cell_count.py $(PNR)/final.def
	mkdir -p $(BUILD)/checks
	$(PYTHON) scripts/cell_classes.py $(PNR)/final.def --hier $(SYNTH)/1_synth.hier.v --top $(TOP) \
	  --out $(BUILD)/checks/cell_classes.md
	$(PYTHON) scripts/gds_layers.py $(PNR)/final.gds
	$(PYTHON) scripts/tie_layers.py $(PNR)/final.def --tech-lef $(STACK_LEF)
	$(PYTHON) scripts/spare_distance.py $(PNR)/final.def --hier $(SYNTH)/1_synth.hier.v --top $(TOP) \
	  --out $(BUILD)/checks/spare_distance.rst
	$(PYTHON) scripts/check_pins.py $(PNR)/final.def $(RELEASE_13_LEF)
	$(PYTHON) scripts/scan_shift.py $(PNR)/final.v --chains 16 --spare-prefix spare_ --out $(BUILD)/checks/scan_shift_final \
	  --simulator "$(call simulate,{filelist},{top})"
	$(MAKE) reset-check-netlist NETLIST=$(PNR)/final.v THREADS=$(THREADS)

# The project's checks of the views run after the sign-off command, so that a failure of theirs is seen
# beside its verdict and not in place of it; either failure fails the target.
signoff: full reset-check routed-checks
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
	$(MAKE) handoff-checks THREADS=$(THREADS)

# the 1,105.92 MHz grade on the same build
.PHONY: signoff-1105
signoff-1105: full reset-check-1105
	signoff run $(CONFIG_1105) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# The windows of the DRC deck that draws judged (DRC_DRAWS lists NAME=FOLDER of each draw's drc folder).
.PHONY: drc-coverage
DRC_DRAWS ?= default=$(BUILD)/signoff/$(TOP)/drc
drc-coverage:
	$(PYTHON_EXE) scripts/drc_coverage.py $(PNR)/final.def $(addprefix --macro-lef ,$(MACRO_LEFS)) \
	  $(foreach draw,$(DRC_DRAWS),--drc $(draw))

# Hand-off views checked against the routed block. VIEWS_BUILD names the build in the generated tables.
VIEWS := $(PNR)/views
VIEWS_BUILD ?= build of commit $(shell git rev-parse --short HEAD)
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
.PHONY: abstract-check timing-model-check
handoff-checks: abstract-check timing-model-check

abstract-check:
	$(MAKE) -C flow views THREADS=$(THREADS)
	mkdir -p $(BUILD)/checks
	$(PYTHON) scripts/check_abstract.py $(VIEWS)/$(TOP).lef --def $(PNR)/final.def --macro-lef $(MACRO_LEFS) \
	  --pin-map $(BUILD)/checks/pin_map.rst --source "the $(VIEWS_BUILD)"

timing-model-check: abstract-check
	$(PYTHON) scripts/check_timing_model.py --views $(VIEWS) --database $(PNR)/final.odb --spef $(PNR)/final.spef \
	  --runner "env STACK_DIR=$(BUILD)/stack PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) $(layout_command)" \
	  --build "$(VIEWS_BUILD)" --budget-load 4 --out $(BUILD)/checks/timing_model

# generated files
VIEWS_COMMITTED := $(TOP).lef $(foreach mode,func shift,$(foreach corner,ss tt ff,$(TOP)_$(mode)_$(corner).lib)) \
  $(TOP)_func.sdc $(TOP)_func_1105.sdc $(TOP)_shift.sdc
# The timing models are copied also when they differ from the block by more than the check allows, so that
# the committed table shows the difference; the check's failure is printed.
views-commit: abstract-check
	$(MAKE) timing-model-check THREADS=$(THREADS) || echo "views-commit: timing-model-check failed, see its lines above"
	mkdir -p views
	cp $(addprefix $(VIEWS)/,$(VIEWS_COMMITTED)) views/
	cp $(BUILD)/checks/pin_map.rst views/pin_map.rst
	cp $(BUILD)/checks/timing_model/table.rst views/timing_model.rst
	cp $(BUILD)/checks/timing_model/budgets.rst views/budgets.rst

vectors:
	$(PYTHON) -m model.gen_vectors

len_rom:
	$(PYTHON) -m model.gen_len_rom

model-figures:
	$(PYTHON) -m model.cycles --lanes $(LANES)

# synthesis at a lane count and its equivalence proof, in a build folder of its own; the proof's reference
# takes the lane count from a define file read ahead of the RTL
LANES_DIR = $(BUILD)/synth_L$(LANES)
LANES_FLOW = $(MAKE) -C flow BUILD=$(LANES_DIR) THREADS=$(THREADS) SYNTH_PARAMETERS="TWIDDLE_LANES=$(LANES)" \
  RTL_FILES="$(LANES_DIR)/lanes.sv $(sort $(wildcard $(ROOT)/rtl/*.sv))"
synth-lanes:
	mkdir -p $(LANES_DIR)
	echo '`define ARGANIL_TWIDDLE_LANES $(LANES)' > $(LANES_DIR)/lanes.sv
	$(LANES_FLOW) synth equivalence_synth

place-lanes: synth-lanes
	$(LANES_FLOW) place
	$(PYTHON) scripts/cell_count.py $(LANES_DIR)/pnr/place_detail.def

clean:
	rm -rf $(BUILD)/*

# README picture of a placed or routed DEF, and the routed metal for the run record
PICTURE_DEF ?= $(PNR)/final.def
PICTURE_GDS ?= $(PNR)/final.gds
PICTURE_RUN ?= $(error name the build in PICTURE_RUN, e.g. PICTURE_RUN="build of e9bcd0f (run signoff-1)")
picture:
	$(PYTHON) scripts/layout_picture.py $(PICTURE_DEF) doc/layout.png --hier $(SYNTH)/1_synth.hier.v --top $(TOP) \
	  --lef $(STACK_LEF) $(addprefix --lef ,$(KIT_LEFS)) --caption "$(TOP), $(PICTURE_RUN)" \
	  --gds $(PICTURE_GDS) --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt --routed-png runs/layout-routed.png

# Release 1.3 built from its own commit. Its routed DEF is the start of the frozen check of the pins, pin
# order, outline and ports of this release (signoff/arganil_idft_pins.toml).
RELEASE_13 := $(BUILD)/release_1.3
RELEASE_13_COMMIT := 7751de8
.PHONY: release-1.3 pins-frozen
release-1.3:
	mkdir -p $(RELEASE_13)/src
	git archive $(RELEASE_13_COMMIT) | tar -x -C $(RELEASE_13)/src
	$(MAKE) -C $(RELEASE_13)/src metal-full THREADS=7

pins-frozen: release-1.3
	signoff run signoff/$(TOP)_pins.toml --only frozen -j $(THREADS) --out $(BUILD)/signoff/pins

# Static IR drop of the 1,228.8 MHz grade on a routed build, beside sign-off's run at 6 mW per SRAM. The
# SRAMs draw the specification's power scaled to the grade's period, the cells the workload's power on the
# routed netlist at that period, and each rail is fed at the power.sources points of the sign-off configuration.
# IR_MACRO_SCALE multiplies the SRAM power, for a run that must fail.
IR_PNR ?= $(FRESH)
IR_DIR ?= $(BUILD)/ir_grade
IR_CONFIG ?= $(CONFIG)
IR_CORE_PERIOD ?= 813.8
IR_MACRO_SCALE ?= 1
# the corner at which the specification states the IR bar (SS, 0.63 V)
IR_CORNER := ss
IR_CORNER_TAG := SS
IR_ACTIVITY := $(BUILD)/ir_activity
IR_VCD := $(IR_ACTIVITY)/workload.vcd
.PHONY: ir-grade

$(IR_VCD): $(IR_PNR)/final.v tb/arganil_idft_tb.sv scripts/ir_activity.sv
	rm -rf $(IR_ACTIVITY) && mkdir -p $(IR_ACTIVITY)
	$(PYTHON) tests/unit/review/netlist_models.py $(IR_PNR)/final.v --wrappers $(IR_ACTIVITY)/vt_wrappers.v \
	  --cell-models $(PLATFORM_DIR)/verilog/stdcell > $(IR_ACTIVITY)/cell_models.f
	{ echo tb/arganil_idft_tb.sv; echo scripts/ir_activity.sv; cat $(IR_ACTIVITY)/cell_models.f; \
	  echo $(IR_ACTIVITY)/vt_wrappers.v; echo tb/models/fakeram_256x128.sv; echo tb/models/fakeram_256x64.sv; \
	  echo $(IR_PNR)/final.v; } > $(IR_ACTIVITY)/files.f
	$(call simulate_workload,$(IR_ACTIVITY)/files.f,$(TOP)_tb,$(TOP),+test=workload \
	  +period_ns=$(shell $(PYTHON) -c 'print($(IR_CORE_PERIOD) / 1000)') +vcd=$@.part) > $(IR_ACTIVITY)/workload.log 2>&1 \
	  || { tail -20 $(IR_ACTIVITY)/workload.log; exit 1; }
	sha256sum < $(IR_PNR)/final.v > $(IR_ACTIVITY)/netlist.sha256
	mv $@.part $@

ir-grade: $(IR_VCD)
	test "$$(sha256sum < $(IR_PNR)/final.v)" = "$$(cat $(IR_ACTIVITY)/netlist.sha256)" \
	  || { echo "$(IR_VCD) is the activity of another netlist than $(IR_PNR)/final.v"; exit 1; }
	rm -rf $(IR_DIR) && mkdir -p $(IR_DIR)
	$(PYTHON) scripts/ir_grade.py inputs --config $(IR_CONFIG) --period-ps $(IR_CORE_PERIOD) \
	  --liberty $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_$(IR_CORNER_TAG)_nldm_220123.lib --macro-scale $(IR_MACRO_SCALE) --out $(IR_DIR)
	env FLOW_DIR=$(ROOT)/flow STACK_DIR=$(STACK_DIR) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) OUT_DIR=$(IR_DIR) CORNER=$(IR_CORNER) \
	  IN_DB=$(IR_PNR)/final.odb SPEF=$(IR_PNR)/final.spef SDC=constraints/func.sdc CORE_PERIOD=$(IR_CORE_PERIOD) \
	  VCD=$(IR_VCD) VCD_SCOPE=$(TOP)_tb/dut VCD_OPTIONS="$(vcd_read_options)" $(layout_command) scripts/ir_grade.tcl > $(IR_DIR)/ir.log 2>&1 \
	  || { tail -20 $(IR_DIR)/ir.log; exit 1; }
	$(PYTHON) scripts/ir_grade.py judge --dir $(IR_DIR) --workload-log $(IR_ACTIVITY)/workload.log
