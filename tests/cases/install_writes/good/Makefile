FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
BUILD := build

$(BUILD)/stack/asap7_tech_7m.lef: $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
	mkdir -p $(BUILD)/stack
	python3 derive.py --platform $(PLATFORM_DIR) --out $(BUILD)/stack > $(BUILD)/stack.log

models:
	cp $(CELL_MODELS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $(BUILD)/models/
	sed -i 's/module /module copy_/' $(BUILD)/models/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

stamp:
	cd $(PLATFORM_DIR) && ls lef > /dev/null; touch $(BUILD)/stamp
	cd $(BUILD) && touch stamp
