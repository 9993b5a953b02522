FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
BUILD := build

$(PLATFORM_DIR)/lib/NLDM/patched.lib: $(BUILD)/patched.lib
	cp $< $@

models:
	cp $(BUILD)/vt_wrappers.v $(CELL_MODELS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

tracks:
	sed -i 's/M9/M7/' $(PLATFORM_DIR)/openRoad/make_tracks.tcl

define write_log
	echo done > $(FLOW_HOME)/logs/$(1).log
endef

touch-platform:
	cd $(PLATFORM_DIR) && touch lef/stamp
