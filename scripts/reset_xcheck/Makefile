ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
include $(ROOT)/tools/tools.mk

XCHECK_DIR ?= $(ROOT)/build/ring/reset_xcheck
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
DESIGN_JSON ?= design.json
RTL_LIST = $(shell cd $(ROOT) && python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
XCHECK_FILES = $(addprefix $(ROOT)/,$(RTL_LIST)) $(ROOT)/tb/models/fakeram_256x128.sv \
               $(ROOT)/tb/models/fakeram_256x64.sv $(CELL_MODELS) $(ROOT)/scripts/reset_xcheck/reset_xcheck_tb.sv

.PHONY: reset_xcheck
reset_xcheck:
	@test -n "$(RTL_LIST)" || { echo "reset_xcheck: no RTL files in $(DESIGN_JSON)"; exit 1; }
	@for file in $(XCHECK_FILES); do \
	  test -f $$file || { echo "reset_xcheck: missing $$file"; exit 1; }; \
	done
	rm -rf $(XCHECK_DIR)
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(XCHECK_FILES) > $(XCHECK_DIR)/files.f
	cd $(XCHECK_DIR) && timeout 900 $(call simulate,files.f,reset_xcheck_tb) > sim.log 2>&1; \
	  status=$$?; grep -E "XCHECK|rror" sim.log | head -20; \
	  test $$status -eq 0 && grep -q "^XCHECK PASS" sim.log \
	  || { echo "reset_xcheck: FAIL (exit $$status, see $(XCHECK_DIR)/sim.log)"; exit 1; }
