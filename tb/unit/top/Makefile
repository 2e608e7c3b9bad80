ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/top/smoke

TOP_FILES := $(ROOT)/rtl/common/reset_sync.sv $(ROOT)/rtl/common/sync_bits.sv \
	$(ROOT)/rtl/top/gearing_sync.sv $(ROOT)/rtl/top/bridge_top.sv
PACKAGES := $(ROOT)/rtl/common/bridge_pkg.sv $(wildcard $(ROOT)/rtl/*/*_pkg.sv)
CORE_FILES := $(filter-out $(TOP_FILES) $(PACKAGES),$(wildcard $(ROOT)/rtl/*/*.sv))

# CORE replaces the rtl core, for example with a stub during bring-up
CORE ?= $(sort $(PACKAGES)) $(CORE_FILES)
BENCH := top_smoke.sv
CELLS ?= $(ROOT)/sim/cells

.PHONY: all icarus verilator clean

all: icarus verilator

icarus:
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/top_smoke.vvp -s top_smoke -y $(CELLS) -Y .sv $(CORE) $(TOP_FILES) $(BENCH)
	vvp -n $(BUILD)/top_smoke.vvp | tee $(BUILD)/icarus.log
	grep -q "^[0-9]* passed, 0 failed$$" $(BUILD)/icarus.log

verilator:
	mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-PROCASSINIT --top-module top_smoke \
		-y $(CELLS) -Mdir $(BUILD)/verilator -o top_smoke $(CORE) $(TOP_FILES) $(BENCH)
	$(BUILD)/verilator/top_smoke | tee $(BUILD)/verilator.log
	grep -q "^[0-9]* passed, 0 failed$$" $(BUILD)/verilator.log

clean:
	rm -rf $(BUILD)
