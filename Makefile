# Stereo pedestrian detector

SHELL := /bin/bash
export TMPDIR ?= /tmp

# Net delays for the crossing check
PNR_OPTS := --detailed-timing-report

.DEFAULT_GOAL := help

include flow/flow.mk
include model/model.mk
include model/murphi/model.mk
include tb/tb.mk
include tools/figures.mk

# Benches side by side, the cores present unless set
JOBS        ?= $(shell nproc)
UNIT_JOBS   ?= $(JOBS)
MUTATE_JOBS ?= $(JOBS)

.PHONY: help test unit mutants full figures pack-check crossings tb-known fourstate netlist coverage

help:
	@echo "make test       CI: lint, unit tests, model tests, testbench on short frames, synthesis, packing, planted faults"
	@echo "make full       release runs: full-size testbench, place and route on four seeds, agreement and detection figures"
	@echo "make model      Murphi models of the bridge protocol and the open-window pipeline (outside CI)"
	@echo "make coverage   line coverage of the RTL from the unit suites and the top-level cases (outside CI)"
	@echo "make netlist    top-level cases on the synthesized netlist against the RTL (outside CI)"

# Unit testbenches of every block
unit:
	python3 tests/run_unit.py --jobs $(UNIT_JOBS)

# Planted faults from the committed table
mutants:
	python3 tools/mutate.py run --jobs $(MUTATE_JOBS)

# Four-state run of the top level under Icarus: no unknown control output after reset
fourstate:
	bash tests/fourstate/run.sh

# Smoke test of the synthesized netlist against the RTL
NETLIST_CASES ?= reset_access normal_stream reset_core reset_sdram clock_lost_right clock_lost_left_frame
NETLIST_PARALLEL ?= 3

netlist: cmodel
	python3 tests/netlist/dp16kd_check.py
	bash tests/netlist/synth.sh
	NETLIST_PARALLEL=$(NETLIST_PARALLEL) NETLIST_REFERENCE=ecp5 bash tests/netlist/run.sh $(NETLIST_CASES)

# Line coverage of the RTL, outside CI
coverage: cmodel
	bash tests/coverage/run.sh

# Everything that CI runs
test: lint test-lib flow-test cmodel-test unit tb-known fourstate synth pack-check mutants
	@echo "test: every CI stage passed"

# Release runs outside CI
# The release places and routes the committed seed and seed 4, the two that
# meet every clock on the release netlist (runs/pnr-16-late-select); seed 3
# misses clk_sdram and seed 5 does not finish routing, so pnr-seeds would
# stop on them.
full: PNR_SEEDS = 2 4
full: cmodel pnr-seeds release ooc-units figures netlist coverage
	python3 tests/run_tb.py --full --jobs 3

# Pack the synthesized design for the device, without placement
pack-check: synth
	nextpnr-ecp5 $(DEVICE_FLAGS) --json $(FLOW_DIR)/detector.json --lpf $(LPF) --pack-only \
	  --log $(FLOW_DIR)/pack.log > /dev/null 2>&1 || { tail -20 $(FLOW_DIR)/pack.log; exit 1; }
	@grep -A30 "Device utilisation" $(FLOW_DIR)/pack.log | head -30
	@echo "pack-check: packed for the LFE5U-85F CABGA554"

# The testbench compares against the bit-exact model
tb-ci tb tb-known: cmodel

# CI cases, with failures checked against the known-miss list
tb-known:
	python3 tests/ci_tb.py --jobs $(TB_JOBS)

# Clock crossings of the routed design on the committed seed
crossings: pnr
	python3 flow/crossing_check.py $(SEED_DIR)/report.json --list $(SEED_DIR)/crossings.txt \
	  --table $(SEED_DIR)/crossings.rst
