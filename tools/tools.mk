SYNTHESIS := gatesyn
ROUTER := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

TOOL_VERSIONS = $(shell $(SYNTHESIS) --version 2>/dev/null | head -1; $(ROUTER) -version 2>/dev/null | head -1)

# libraries at the slow corner, cells first (their ps and fF set the units)
SLOW_LIBS = $(foreach vt,$(SYNTH_VT),$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
              SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
              OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz)) \
            $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# synthesis: $(SYNTH_DIR)/1_synth.v, 1_synth.hier.v, stages/ and reports/synth_*
define run_synthesis
	mkdir -p $(SYNTH_DIR)/reports
	cd $(ROOT) && env TOP=$(TOP) OUT_DIR=$(SYNTH_DIR) PLATFORM_DIR=$(PLATFORM_DIR) STACK_DIR=$(STACK_DIR) \
	  THREADS=$(THREADS) SYNTH_VT="$(SYNTH_VT)" SYNTH_KEEP="$(SYNTH_KEEP)" SYNTH_RESETS="$(SYNTH_RESETS)" \
	  SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_AIM=$(SYNTH_AIM) SYNTH_LEAK_PRICE="$(SYNTH_LEAK_PRICE)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" RTL_FILES="$(RTL_FILES)" SDC=$(ROOT)/constraints/func.sdc \
	  $(SYNTHESIS) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[0-6]|PROOF-001|OUT-012|Warning" $(SYNTH_DIR)/synth.log | grep -v BASE-00 || true
endef

# one layout stage: $(1) the stage, $(2) the database or netlist it starts from
define run_stage
	mkdir -p $(PNR_DIR)/reports $(PNR_DIR)/logs
	cd $(ROOT) && env FLOW_DIR=$(ROOT)/flow STACK_DIR=$(STACK_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	  BUILD_DIR=$(PNR_DIR) REPORT_DIR=$(PNR_DIR)/reports NETLIST=$(SYNTH_DIR)/1_synth.v IN_DB=$(2) \
	  SDC=$(SYNTH_DIR)/1_synth.sdc OUT_DB=$(PNR_DIR)/$(1).odb THREADS=$(THREADS) SCAN_FREE=1 STAGE=$(1) \
	  $(ROUTER) -exit -no_splash -threads $(THREADS) flow/$(1).tcl > $(PNR_DIR)/logs/$(1).log 2>&1 \
	  || { tail -40 $(PNR_DIR)/logs/$(1).log; exit 1; }
	test -s $(PNR_DIR)/$(1).odb || { echo "$(1) wrote no database"; exit 1; }
endef

# netlist and DEF of a database: $(1) the database without .odb
define run_export
	mkdir -p $(PNR_DIR)/logs
	cd $(ROOT) && env FLOW_DIR=$(ROOT)/flow STACK_DIR=$(STACK_DIR) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	  IN_DB=$(1).odb OUT_NETLIST=$(1).v OUT_DEF=$(1).def \
	  $(ROUTER) -exit -no_splash flow/export.tcl > $(PNR_DIR)/logs/export.log 2>&1 \
	  || { tail -40 $(PNR_DIR)/logs/export.log; exit 1; }
	test -s $(1).v && test -s $(1).def
endef

# a layout script that writes no stage database: $(1) script, $(2) log name, $(3) extra env settings (VAR=value ...)
define run_layout_script
	mkdir -p $(PNR_DIR)/reports $(PNR_DIR)/logs
	cd $(ROOT) && env FLOW_DIR=$(ROOT)/flow STACK_DIR=$(STACK_DIR) PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(PNR_DIR) \
	  REPORT_DIR=$(PNR_DIR)/reports THREADS=$(THREADS) $(3) \
	  $(ROUTER) -exit -no_splash -threads $(THREADS) $(1) > $(PNR_DIR)/logs/$(2).log 2>&1 \
	  || { tail -40 $(PNR_DIR)/logs/$(2).log; exit 1; }
endef

# equivalence of a layout netlist with the RTL, scan held off; $(1) the netlist. EQ_RENAME lists OLD=NEW names
# of cells for the netlist's copy.
EQ_DIR = $(BUILD)/eqcheck
define run_equivalence
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	cd $(ROOT) && $(SYNTHESIS) ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
	  --ignore-assertions --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	python3 $(ROOT)/tools/eqcheck_job.py --netlist $(1) --out $(EQ_DIR) --top $(TOP) --stages $(SYNTH_DIR)/stages \
	  --clocks "core_clk ring_clk" --hold scan_en=0 --remove-output scan_out --wall 1800 --threads $(THREADS) $(foreach pin,$(SYNTH_RESETS),--reset $(pin)=0) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	  $(foreach pair,$(EQ_RENAME),--rename '$(pair)')
	cd $$(realpath $(EQ_DIR)) && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  tail -15 eqcheck.log; test $$status -eq 0 || { echo "equivalence: exit $$status (0 is a proof)"; exit 1; }
endef

# sign-off's early run on a placed DEF
define run_early
	cd $(ROOT) && signoff run signoff/$(TOP).toml --early $(1) --out $(BUILD)/signoff/$(TOP).early -j $(THREADS)
endef

# four-state simulation, for scripts that need the simulator: $(call simulate,FILELIST,TOP). Without a thread
# count the simulator takes every core, so THREADS caps both its build and its run.
simulate = $(SIMULATOR) sim -f $(1) --top $(2)$(if $(THREADS), --threads $(THREADS) --build-threads $(THREADS))

# a layout Tcl script run by hand from the project root, for the project's own checks
layout_command = $(ROUTER) -exit -no_splash -threads $(THREADS)

# The router gives a dumped net's activity to every pin on the net, so a workload dump of the netlist's nets
# alone will do, at a third of the size of one that also holds every cell's ports.
vcd_read_options = -nets

# a layout netlist beside the RTL, the registers of the named modules from random values, for the review benches:
# $(call simulate_netlist,FILELIST,TOP,MODULES)
simulate_netlist = $(SIMULATOR) sim -f $(1) --top $(2) --timescale 1ns/1ps -nospecify --threads 1 --two-state=random:1 \
  $(foreach module,$(3),--two-state-module $(module))

# One module's RTL against another text of it, sequential from the resets with registers free: $(1) work
# folder, $(2) top, $(3) reference sources, $(4) sources that are synthesized and compared, $(5) resets as
# NAME=1 words, $(6) clocks, $(7) inputs held as NAME=VALUE words (none by default)
define run_module_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTHESIS) ref --top $(2) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(3) \
	  > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; exit 1; }
	$(SYNTHESIS) --top $(2) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --threads $(THREADS) --same-polarity \
	  --registers keep --stages $(1)/stages -o $(1)/net.v $(4) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	python3 $(ROOT)/tools/eqcheck_job.py --netlist $(1)/net.v --out $(1) --top $(2) --stages $(1)/stages \
	  --clocks "$(6)" --wall 900 --threads $(THREADS) $(foreach pin,$(5),--reset $(pin)) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	  $(foreach pin,$(7),--hold $(pin))
	cd $$(realpath $(1)) && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep Verdict eqcheck.log; test $$status -eq 0 || { echo "equivalence: exit $$status (0 is a proof)"; exit 1; }
endef

# the testbench on a layout netlist, the registers of one module from random values, for the activity of power
# runs: $(call simulate_workload,FILELIST,TOP,MODULE,PLUSARGS)
simulate_workload = $(SIMULATOR) sim -f $(1) --top $(2) --timescale 1ns/1ps -nospecify --threads $(THREADS) \
  --two-state=random:1 --two-state-module $(3) $(4)
