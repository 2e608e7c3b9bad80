SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:

BUILD := build/flow
DEVICE := --85k --package CABGA756 --speed 8
LPF := constraints/bridge.lpf
CELLS_BB := $(shell yosys-config --datdir)/ecp5/cells_bb.v
YOSYS_VERSION := $(shell yosys -V)
NEXTPNR_VERSION := $(shell nextpnr-ecp5 --version 2>&1)

PACKAGES := rtl/common/bridge_pkg.sv $(sort $(filter-out rtl/common/bridge_pkg.sv,$(wildcard rtl/*/*_pkg.sv)))
RTL := $(PACKAGES) $(sort $(filter-out $(PACKAGES),$(wildcard rtl/*/*.sv)))

SEED ?= 1
OTHER_SEEDS := 2 3 4
# analytical placer with each eye held in its own half (flow/floorplan.py),
# and router1: router2 stalled at 2,300 to 7,300 overused wires and then
# diverged on every placement tried
FLOORPLAN := flow/floorplan.py
PNR_FLAGS := --placer heap --pre-place $(FLOORPLAN)

.PHONY: all lint synth pack cross-eye pnr pnr-seeds floorplan-check bit placement congestion heatmap ooc pinplan pinplan-check model model-tests sim top-smoke clean FORCE

all: lint synth pack

# stamps hold a hash of the inputs and settings, and are rewritten only when it
# changes, so each stage reruns on content and not on dates
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(SETTINGS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# lint, and the generated steps of the row program against their schedule
# flops carry an initial value beside their reset for the four-state runs,
# which PROCASSINIT reports everywhere
lint:
	verilator --lint-only -Wall -Wno-PROCASSINIT --timing --timescale 1ns/1ps -y sim/cells \
		--top-module bridge_top $(RTL)
	python3 model/upgrade_schedule.py --check

# synthesis
$(BUILD)/bridge_top.json.sha256: SETTINGS = $(YOSYS_VERSION) synth_ecp5 -nowidelut
$(BUILD)/bridge_top.json.sha256: $(RTL) $(CELLS_BB) FORCE
	$(stamp)

$(BUILD)/bridge_top.json: $(BUILD)/bridge_top.json.sha256
	TMPDIR=/tmp yosys -q -l $(BUILD)/synth.log -p "read_slang -v $(CELLS_BB) $(RTL) --top bridge_top; \
		synth_ecp5 -nowidelut -top bridge_top -json $@; tee -q -o $(BUILD)/utilization.txt stat"

synth: $(BUILD)/bridge_top.json
	@grep -E '^ +[0-9]+ +(cells|[A-Z][A-Z0-9_]+)$$' $(BUILD)/utilization.txt

# every net that holds cells of both eyes, each with its reason; the check
# must first fail on a netlist with one merged per-eye flop and on one with
# an address decode whose cone takes an eye's flop
cross-eye: $(BUILD)/bridge_top.json
	@if python3 flow/cross_eye_nets.py flow/cross_eye_reasons.tsv tests/cases/cross_eye_merged.json > /dev/null; then \
		echo "FAIL: cross_eye_nets.py passes a netlist with a merged per-eye flop"; exit 1; fi
	@if python3 flow/cross_eye_nets.py flow/cross_eye_reasons.tsv tests/cases/cross_eye_cone.json > /dev/null; then \
		echo "FAIL: cross_eye_nets.py passes a decode whose cone takes an eye's flop"; exit 1; fi
	python3 flow/cross_eye_nets.py flow/cross_eye_reasons.tsv $< | tee $(BUILD)/cross_eye.txt

# packing
$(BUILD)/packed.json.sha256: SETTINGS = $(NEXTPNR_VERSION) $(DEVICE) pack
$(BUILD)/packed.json.sha256: $(BUILD)/bridge_top.json $(LPF) FORCE
	$(stamp)

$(BUILD)/packed.json: $(BUILD)/packed.json.sha256
	nextpnr-ecp5 $(DEVICE) --json $(BUILD)/bridge_top.json --lpf $(LPF) --pack-only --write $@ \
		--log $(BUILD)/pack.log > /dev/null 2>&1

pack: $(BUILD)/packed.json
	@sed -n '/^Info: Device utilisation:/,/^$$/p' $(BUILD)/pack.log

# place and route, one directory per seed. nextpnr exits non-zero on a timing
# failure but still writes its report, which timing_summary.py judges
$(BUILD)/seed%/routed.json.sha256: SETTINGS = $(NEXTPNR_VERSION) $(DEVICE) $(PNR_FLAGS) seed $*
$(BUILD)/seed%/routed.json.sha256: $(BUILD)/bridge_top.json $(LPF) $(FLOORPLAN) FORCE
	$(stamp)

# a seed that has not routed in three hours is stopped and reported unreadable;
# the committed seed of release 2.0 needs 2 h 7 min (run record Release 2.0)
$(BUILD)/seed%/routed.json: $(BUILD)/seed%/routed.json.sha256
	rm -f $@ $(@D)/report.json $(@D)/bridge_top.config $(@D)/routed.sdf
	timeout 3h nextpnr-ecp5 $(DEVICE) --json $(BUILD)/bridge_top.json --lpf $(LPF) $(PNR_FLAGS) --seed $* \
		--write $@ --textcfg $(@D)/bridge_top.config --report $(@D)/report.json --detailed-timing-report \
		--sdf $(@D)/routed.sdf --log $(@D)/pnr.log > /dev/null 2>&1 || echo "nextpnr seed $* exited with $$?"

pnr: $(BUILD)/seed$(SEED)/routed.json
	python3 flow/timing_summary.py $(BUILD)/seed$(SEED) | tee $(BUILD)/seed$(SEED)/summary.txt
	python3 flow/check_crossings.py $(BUILD)/seed$(SEED)/pnr.log | tee $(BUILD)/seed$(SEED)/crossings.txt

# the four seeds run side by side, one nextpnr each
SEED_RUNS := $(foreach seed,$(SEED) $(OTHER_SEEDS),$(BUILD)/seed$(seed)/routed.json)

# The committed seed must pass and one other seed with it. A seed stopped by
# its time limit has no routed netlist, so its crossings are reported as not
# checked, and every seed that routed must keep its crossings within bounds.
pnr-seeds: $(BUILD)/bridge_top.json
	$(MAKE) -j4 $(SEED_RUNS)
	python3 flow/timing_summary.py $(dir $(SEED_RUNS)) | tee $(BUILD)/seeds.txt
	python3 flow/check_crossings.py $(BUILD)/seed$(SEED)/pnr.log
	for seed in $(OTHER_SEEDS); do \
		if [ -f $(BUILD)/seed$$seed/routed.json ]; then python3 flow/check_crossings.py $(BUILD)/seed$$seed/pnr.log || exit 1; \
		else echo "seed $$seed: not routed, crossings not checked"; fi; \
	done

# every cell that the floorplan constrains, placed inside its region on the
# committed seed; not a gate of pnr-seeds, because nextpnr leaves a few dozen
# cells outside their regions on every placement tried (README, known issues)
floorplan-check: $(BUILD)/seed$(SEED)/routed.json
	python3 flow/check_regions.py $(FLOORPLAN) $<

placement: $(BUILD)/seed$(SEED)/routed.json
	python3 flow/placement_png.py --scale 2 $< runs/placement.png

# the placements of the four seeds without routing, the same as those of
# pnr-seeds, and their wire demand by unit and region (RUDY)
$(BUILD)/place%/placed.json.sha256: SETTINGS = $(NEXTPNR_VERSION) $(DEVICE) $(PNR_FLAGS) seed $* place
$(BUILD)/place%/placed.json.sha256: $(BUILD)/bridge_top.json $(LPF) $(FLOORPLAN) FORCE
	$(stamp)

$(BUILD)/place%/placed.json: $(BUILD)/place%/placed.json.sha256
	nextpnr-ecp5 $(DEVICE) --json $(BUILD)/bridge_top.json --lpf $(LPF) $(PNR_FLAGS) --seed $* --no-route \
		--write $@ --log $(@D)/pnr.log > /dev/null 2>&1 || { echo "nextpnr placement of seed $* exited with $$?"; exit 1; }

PLACEMENTS := $(foreach seed,$(SEED) $(OTHER_SEEDS),$(BUILD)/place$(seed)/placed.json)

congestion: $(BUILD)/bridge_top.json
	$(MAKE) -j4 $(PLACEMENTS)
	python3 flow/congestion_map.py $(FLOORPLAN) $(PLACEMENTS) | tee $(BUILD)/congestion.txt

# router2's overused wires by tile and by net after every iteration, with
# the placement, for reading where a slow seed stalls (flow/router_heatmap.py).
# router2 does not close this design (PNR_FLAGS), so each seed stops at
# HEAT_TIME, and the read needs iteration HEAT_ITERATION in every log.
HEAT_NETLIST ?= $(BUILD)/bridge_top.json
HEAT_DIR ?= $(BUILD)/heat
HEAT_SEEDS ?= $(SEED) $(OTHER_SEEDS)
HEAT_TIME ?= 40m
HEAT_ITERATION ?= 10
HEAT_RUNS := $(foreach seed,$(HEAT_SEEDS),$(HEAT_DIR)/seed$(seed)/pnr.log)

$(HEAT_DIR)/seed%/pnr.log: $(HEAT_NETLIST) $(LPF) $(FLOORPLAN)
	rm -rf $(@D)
	mkdir -p $(@D)
	PLACEMENT_DUMP=$(@D)/placement.json timeout $(HEAT_TIME) nextpnr-ecp5 $(DEVICE) --json $(HEAT_NETLIST) \
		--lpf $(LPF) $(PNR_FLAGS) --seed $* --pre-route flow/placement_dump.py --router router2 \
		--router2-heatmap $(@D)/heat --log $@.part > /dev/null 2>&1 || true
	mv $@.part $@

heatmap:
	$(MAKE) -j4 $(HEAT_RUNS)
	python3 flow/router_heatmap.py $(FLOORPLAN) $(HEAT_ITERATION) $(dir $(HEAT_RUNS)) | tee $(HEAT_DIR)/heatmap.txt

# bitstream, only from a run that meets timing
$(BUILD)/bridge_top.bit.sha256: SETTINGS = ecppack seed $(SEED)
$(BUILD)/bridge_top.bit.sha256: $(BUILD)/seed$(SEED)/routed.json FORCE
	$(stamp)

$(BUILD)/bridge_top.bit: $(BUILD)/bridge_top.bit.sha256
	python3 flow/timing_summary.py $(BUILD)/seed$(SEED) > /dev/null
	ecppack --input $(BUILD)/seed$(SEED)/bridge_top.config --bit $@

bit: $(BUILD)/bridge_top.bit

# out-of-context timing of one unit: make ooc UNIT=module FREQ=MHz FILES="files"
OOC_DIR ?= $(BUILD)/ooc

# PARAMS overrides top-level parameters, for example PARAMS="CROSSING=1"
OOC_PARAMETERS = $(foreach parameter,$(PARAMS),-G $(parameter))

$(OOC_DIR)/%/synth.json.sha256: SETTINGS = $(YOSYS_VERSION) synth_ecp5 -nowidelut $(FILES) $(PARAMS)
$(OOC_DIR)/%/synth.json.sha256: $(FILES) FORCE
	$(stamp)

$(OOC_DIR)/%/synth.json: $(OOC_DIR)/%/synth.json.sha256
	TMPDIR=/tmp yosys -q -l $(@D)/synth.log -p "read_slang -v $(CELLS_BB) $(OOC_PARAMETERS) $(FILES) --top $*; \
		synth_ecp5 -nowidelut -top $* -json $@; tee -q -o $(@D)/utilization.txt stat"

# The static placer never finishes on a unit whose flops connect only to its
# ports (tx_path), because its spreading has no net to pull on, so units are
# placed with the analytical placer like the whole design.
$(OOC_DIR)/%/routed.json.sha256: SETTINGS = $(NEXTPNR_VERSION) $(DEVICE) ooc heap $(FREQ)
$(OOC_DIR)/%/routed.json.sha256: $(OOC_DIR)/%/synth.json FORCE
	$(stamp)

$(OOC_DIR)/%/routed.json: $(OOC_DIR)/%/routed.json.sha256
	nextpnr-ecp5 $(DEVICE) --json $(@D)/synth.json --out-of-context --freq $(FREQ) --placer heap --seed 1 \
		--write $@ --report $(@D)/report.json --detailed-timing-report --sdf $(@D)/routed.sdf \
		--log $(@D)/pnr.log > /dev/null 2>&1 || echo "nextpnr $* exited with $$?"

ooc: $(if $(and $(UNIT),$(FREQ),$(FILES)),$(OOC_DIR)/$(UNIT)/routed.json,FORCE)
	@test -n "$(UNIT)" -a -n "$(FREQ)" -a -n "$(FILES)" || { echo "usage: make ooc UNIT=module FREQ=MHz FILES='files' [PARAMS='name=value']"; exit 1; }
	@grep -E '^ +[0-9]+ +(cells|[A-Z][A-Z0-9_]+)$$' $(OOC_DIR)/$(UNIT)/utilization.txt
	python3 flow/timing_summary.py $(OOC_DIR)/$(UNIT) | tee $(OOC_DIR)/$(UNIT)/summary.txt

# pin plan
pinplan:
	python3 flow/pinplan.py

pinplan-check:
	mkdir -p $(BUILD)
	python3 flow/pinplan.py --lpf $(BUILD)/bridge.lpf --rst $(BUILD)/pin_plan.rst
	cmp $(BUILD)/bridge.lpf $(LPF)
	cmp $(BUILD)/pin_plan.rst doc/pin_plan.rst

# verification hooks
model:
	$(MAKE) -C formal model

model-tests:
	tests/model/run.sh

sim:
	$(MAKE) -C tb/top

top-smoke:
	$(MAKE) -C tb/unit/top

clean:
	rm -rf $(BUILD)

# release checks, outside CI
.PHONY: fourstate gate-smoke coverage

fourstate:
	tb/fourstate/run.sh

gate-smoke:
	tb/gate/run.sh

coverage:
	tb/coverage/run.sh

# continuous integration
.PHONY: ci check-setup sim-cases mutation mutant-build mutant-sim

CI_JOBS ?= 6

ci:
	flow/ci.sh

check-setup:
	python3 flow/check_setup.py
	python3 flow/check_setup_planted.py

# flow/ci.sh sets CI_JOBS to the cores left beside synthesis, and its core pool
# (SLOTS) keeps the case and mutation stages together within them. A case may
# take 30 minutes, because a machine shared with other work slows it down.
sim-cases:
	$(MAKE) -C tb/top all JOBS=$(CI_JOBS)
	CASE_TIMEOUT=1800 $(MAKE) -C tb/top cases JOBS=$(CI_JOBS)

mutation:
	python3 flow/mutation.py run

# the build and the check that judge a planted RTL fault, run inside the
# mutant's tree; a mutant that does not build is not counted as caught. The
# check runs every case until one listed as pass fails, the short ones first.
MUTANT_BUILD_JOBS ?= 4

mutant-build:
	$(MAKE) -C tb/top all JOBS=$(MUTANT_BUILD_JOBS)

mutant-sim:
	STOP_ON_FAIL=1 ORDER=short CASE_TIMEOUT=1800 $(MAKE) -C tb/top cases JOBS=3

# every full-size run of a release, from a clean checkout: the CI stages, the
# unit benches, the models and their analysis, full-size frames, place and
# route on four seeds with the crossing check, the bitstream, coverage, the
# gate-level smoke test and the four-state run; each part stops the release
# on a failure. After CI the simulations run beside place and route, which
# takes four cores, and make prints each side's output when that side ends.
.PHONY: release release-tools release-checks release-layout unit-benches

# every bench runs, and the target fails after them if any of them failed
unit-benches:
	status=0; \
	tb/unit/rx/run.sh || status=1; \
	tb/unit/strip/run.sh || status=1; \
	tb/unit/panel/run.sh || status=1; \
	$(MAKE) -C tb/unit/warp || status=1; \
	$(MAKE) -C tb/unit/top || status=1; \
	exit $$status

# every tool of the release is looked for first, so that a missing one
# stops it at once rather than after its first hour
RELEASE_TOOLS := rumur g++ iverilog vvp verilator yosys nextpnr-ecp5 ecppack python3

release-tools:
	@missing=""; \
	for tool in $(RELEASE_TOOLS); do \
		command -v $$tool > /dev/null || missing="$$missing $$tool"; \
	done; \
	if [ -n "$$missing" ]; then echo "release: not found:$$missing"; exit 1; fi; \
	echo "release: every tool found"

release: release-tools
	$(MAKE) ci
	$(MAKE) -j2 --output-sync=recurse release-checks release-layout

# a full-size frame takes about 30 minutes of simulation while place and
# route runs beside it, so the long cases get an hour each
release-checks:
	$(MAKE) unit-benches
	$(MAKE) model
	model/analysis.sh --jobs 4
	CASE_TIMEOUT=3600 $(MAKE) -C tb/top long_cases
	$(MAKE) coverage
	$(MAKE) gate-smoke
	$(MAKE) fourstate

release-layout:
	$(MAKE) pnr-seeds
	$(MAKE) bit
	$(MAKE) placement
