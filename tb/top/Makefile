ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
HERE := $(ROOT)/tb/top
BUILD := $(ROOT)/build/tb
VERILATOR ?= verilator
JOBS ?= 4

TB_SOURCES := $(HERE)/host_link_source.sv $(HERE)/panel_link_sink.sv $(HERE)/tb_bridge.sv
CPP_SOURCES := $(addprefix $(HERE)/,harness.cpp checks.cpp host_link.cpp panel_checker.cpp registers.cpp signature.cpp emulator.cpp stub.cpp) \
               $(ROOT)/model/bridge_model.cpp
CPP_HEADERS := $(HERE)/harness.h $(ROOT)/model/bridge_model.h

# packages first, then the rest of the design and the cell models
PACKAGES := $(ROOT)/rtl/common/bridge_pkg.sv \
            $(sort $(filter-out %/bridge_pkg.sv,$(wildcard $(ROOT)/rtl/*/*_pkg.sv)))
RTL_SOURCES := $(PACKAGES) $(sort $(filter-out $(PACKAGES),$(wildcard $(ROOT)/rtl/*/*.sv))) \
               $(sort $(wildcard $(ROOT)/sim/cells/*.sv))

# the input delay model steps by zero at tap 0, so zero delays stay scheduled in that build
VERILATOR_FLAGS := --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-ZERODLY --top-module tb_bridge -j $(JOBS) \
                   -CFLAGS "-O2 -std=c++17 -I$(HERE) -I$(ROOT)/model"

BRIDGE := $(BUILD)/bridge/tb_bridge
LOOPBACK := $(BUILD)/loopback/tb_bridge

.PHONY: all loopback cases long_cases loopback_cases lint clean

all: $(BRIDGE)

loopback: $(LOOPBACK)

$(BRIDGE): $(TB_SOURCES) $(RTL_SOURCES) $(CPP_SOURCES) $(CPP_HEADERS)
	mkdir -p $(BUILD)/bridge
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(BUILD)/bridge -o tb_bridge \
	  $(RTL_SOURCES) $(TB_SOURCES) $(CPP_SOURCES)

$(LOOPBACK): $(TB_SOURCES) $(HERE)/spi_register_stub.sv $(CPP_SOURCES) $(CPP_HEADERS)
	mkdir -p $(BUILD)/loopback
	$(VERILATOR) $(VERILATOR_FLAGS) --no-sched-zero-delay -DLOOPBACK --Mdir $(BUILD)/loopback -o tb_bridge \
	  $(HERE)/spi_register_stub.sv $(TB_SOURCES) $(CPP_SOURCES)

cases: $(BRIDGE)
	$(HERE)/run_cases.sh $(BRIDGE) $(ROOT)/tests/cases/cases.list $(BUILD)/bridge/logs

long_cases: $(BRIDGE)
	$(HERE)/run_cases.sh $(BRIDGE) $(ROOT)/tests/cases/long.list $(BUILD)/bridge/long_logs

loopback_cases: $(LOOPBACK)
	$(HERE)/run_cases.sh $(LOOPBACK) $(ROOT)/tests/cases/loopback.list $(BUILD)/loopback/logs

lint:
	$(VERILATOR) --lint-only -Wall --timing --no-sched-zero-delay --timescale 1ps/1ps -DLOOPBACK --top-module tb_bridge \
	  $(HERE)/spi_register_stub.sv $(TB_SOURCES)

clean:
	rm -rf $(BUILD)/bridge $(BUILD)/loopback
