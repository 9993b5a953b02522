ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
THREADS ?= 4
include $(ROOT)/tools/tools.mk

DESIGN_JSON ?= design.json
GRADE := $(basename $(notdir $(DESIGN_JSON)))
XCHECK_DIR ?= $(ROOT)/build/reset_xcheck/rtl_$(GRADE)
NETLIST_XCHECK_DIR ?= $(ROOT)/build/reset_xcheck/netlist_$(GRADE)
XCHECK_TB := $(ROOT)/scripts/reset_xcheck/reset_xcheck_tb.sv
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RTL_RUN_SECONDS ?= 900
NETLIST_RUN_SECONDS ?= 1800

# core period of the grade, in ns
CORE_PERIOD_NS = $(shell cd $(ROOT) && python3 -c 'import json; \
  print(next(c["period_ns"] for c in json.load(open("$(DESIGN_JSON)"))["clocks"] if c["port"] == "core_clk"))')
RTL_LIST = $(shell cd $(ROOT) && python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
XCHECK_FILES = $(addprefix $(ROOT)/,$(RTL_LIST)) $(ROOT)/tb/models/fakeram_256x128.sv \
               $(ROOT)/tb/models/fakeram_256x64.sv $(CELL_MODELS) $(XCHECK_TB)

# $(1) build folder, $(2) seconds allowed
define run_xcheck
	cd $(1) && timeout $(2) $(call simulate,files.f,reset_xcheck_tb) +core_period_ns=$(CORE_PERIOD_NS) > sim.log 2>&1; \
	  status=$$?; grep -E "XCHECK|ERROR|FATAL|[Ee]rror" sim.log | head -20; \
	  test $$status -eq 0 && grep -q "^XCHECK PASS" sim.log \
	  || { echo "reset_xcheck: FAIL (exit $$status, see $(1)/sim.log)"; exit 1; }
endef

.PHONY: reset_xcheck reset_xcheck_netlist
reset_xcheck:
	@test -n "$(CORE_PERIOD_NS)" || { echo "reset_xcheck: no core_clk period in $(DESIGN_JSON)"; exit 1; }
	@test -n "$(RTL_LIST)" || { echo "reset_xcheck: no RTL files in $(DESIGN_JSON)"; exit 1; }
	@for file in $(XCHECK_FILES); do \
	  test -f $$file || { echo "reset_xcheck: missing $$file"; exit 1; }; \
	done
	rm -rf $(XCHECK_DIR)
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(XCHECK_FILES) > $(XCHECK_DIR)/files.f
	$(call run_xcheck,$(XCHECK_DIR),$(RTL_RUN_SECONDS))

# the same testbench on a layout netlist, with the kit's cell models and the SRAM models
reset_xcheck_netlist:
	@test -n "$(NETLIST)" || { echo "reset_xcheck: name the netlist, NETLIST=build/pnr/final.v"; exit 1; }
	@test -f "$(NETLIST)" || { echo "reset_xcheck: missing $(NETLIST)"; exit 1; }
	@test -n "$(CORE_PERIOD_NS)" || { echo "reset_xcheck: no core_clk period in $(DESIGN_JSON)"; exit 1; }
	rm -rf $(NETLIST_XCHECK_DIR)
	mkdir -p $(NETLIST_XCHECK_DIR)
	python3 $(ROOT)/scripts/reset_xcheck/netlist_files.py $(abspath $(NETLIST)) --out $(NETLIST_XCHECK_DIR) --testbench $(XCHECK_TB)
	$(call run_xcheck,$(NETLIST_XCHECK_DIR),$(NETLIST_RUN_SECONDS))
