UNIT_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BUILD ?= $(UNIT_DIR)/../../build/unit
SEED ?= 1

.PHONY: run clean

run: $(BUILD)/Vepc_datapath_tb
	$(BUILD)/Vepc_datapath_tb +seed=$(SEED)

$(BUILD)/Vepc_datapath_tb: $(UNIT_DIR)/datapath.f $(shell sed 's|^|$(UNIT_DIR)/|' $(UNIT_DIR)/datapath.f)
	verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-TIMESCALEMOD \
	  --top-module epc_datapath_tb -Mdir $(BUILD) -F $(UNIT_DIR)/datapath.f

clean:
	rm -rf $(BUILD)
