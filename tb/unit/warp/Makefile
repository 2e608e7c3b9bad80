ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/warp
export TMPDIR := /tmp

PACKAGE := $(ROOT)/rtl/common/bridge_pkg.sv
SETUP := $(ROOT)/rtl/warp/row_setup_pkg.sv $(ROOT)/rtl/warp/focal_reciprocal.sv $(ROOT)/rtl/warp/frame_operands.sv \
         $(ROOT)/rtl/warp/row_setup.sv
LANE := $(ROOT)/rtl/warp/split_accumulator.sv $(ROOT)/rtl/warp/reproj_lane.sv
BENCH := $(ROOT)/tb/unit/warp/warp_model_pkg.sv $(ROOT)/tb/unit/warp/tb_warp.sv
SEED ?= 1
LINES ?= 400
JOBS ?= 3

.PHONY: all lint program bench row-guard four-state range synth timing clean

all: lint program range bench row-guard four-state

lint:
	verilator --lint-only -Wall lint.vlt $(PACKAGE) $(SETUP) --top-module row_setup
	verilator --lint-only -Wall lint.vlt $(PACKAGE) $(LANE) --top-module reproj_lane -GLANE=0
	verilator --lint-only -Wall lint.vlt $(PACKAGE) $(LANE) --top-module reproj_lane -GLANE=1

program:
	python3 $(ROOT)/model/upgrade_schedule.py --check

range:
	mkdir -p $(BUILD)
	verilator --binary --top-module tb_recip_range -Mdir $(BUILD)/range -o range \
	  $(PACKAGE) $(ROOT)/tb/unit/warp/warp_model_pkg.sv tb_recip_range.sv
	$(BUILD)/range/range | tee $(BUILD)/range.log
	grep -q '^PASS' $(BUILD)/range.log

bench:
	mkdir -p $(BUILD)
	verilator --binary -j $(JOBS) --timing --timescale 1ns/1ps -Wno-fatal --top-module tb_warp \
	  -Mdir $(BUILD)/bench -o bench -CFLAGS "-O1 -I$(ROOT)/model" +define+REFERENCE_MODEL \
	  lint.vlt $(PACKAGE) $(SETUP) $(LANE) $(BENCH) reference_dpi.cpp $(ROOT)/model/bridge_model.cpp
	$(BUILD)/bench/bench +lines=$(LINES) +verilator+seed+$(SEED) | tee $(BUILD)/bench.log
	grep -q '^PASS' $(BUILD)/bench.log

# a frame start inside a row of its own eye must be reported
row-guard: bench
	$(BUILD)/bench/bench +lines=0 +own_frame_start > $(BUILD)/row_guard.log 2>&1 || true
	grep -q 'left frame start during a row of the same eye' $(BUILD)/row_guard.log
	! grep -q '^PASS' $(BUILD)/row_guard.log

four-state:
	mkdir -p $(BUILD)
	rm -f $(BUILD)/four_state.vvp
	iverilog -g2012 -o $(BUILD)/four_state.vvp $(PACKAGE) $(SETUP) $(LANE) $(BENCH) 2>&1 \
	  | grep -v 'sorry: constant selects' || true
	test -f $(BUILD)/four_state.vvp
	vvp -n $(BUILD)/four_state.vvp +lines=20 | tee $(BUILD)/four_state.log
	grep -q '^PASS' $(BUILD)/four_state.log

synth:
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/row_setup_yosys.log -p "read_slang $(PACKAGE) $(SETUP) --top row_setup; \
	  synth_ecp5 -nowidelut -top row_setup -json $(BUILD)/row_setup.json; stat"
	yosys -q -l $(BUILD)/reproj_lane_yosys.log -p "read_slang $(PACKAGE) $(LANE) --top reproj_lane -G LANE=1; \
	  synth_ecp5 -nowidelut -top reproj_lane -json $(BUILD)/reproj_lane.json; stat"

timing: synth
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $(BUILD)/row_setup.json \
	  --out-of-context --freq 96 --placer static --seed 1 \
	  --report $(BUILD)/row_setup_report.json --log $(BUILD)/row_setup_pnr.log
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $(BUILD)/reproj_lane.json \
	  --out-of-context --freq 96 --placer static --seed 1 \
	  --report $(BUILD)/reproj_lane_report.json --log $(BUILD)/reproj_lane_pnr.log

clean:
	rm -rf $(BUILD)
