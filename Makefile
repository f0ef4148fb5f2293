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
	@echo "make full       release runs side by side: place and route on seeds 2 to 5, release, figures, netlist, coverage, full-size testbench"
	@echo "make model      Murphi models of the bridge protocol and the open-window pipeline (outside CI)"
	@echo "make coverage   line coverage of the RTL from the unit suites and the top-level cases (outside CI)"
	@echo "make netlist    top-level cases on the synthesized netlist against the RTL (outside CI)"

# Unit testbenches of every block
unit:
	python3 tests/run_unit.py --jobs $(UNIT_JOBS)

# Planted faults from the committed table, after the tool's own self-test
mutants:
	python3 tests/mutants/selftest.py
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
# Every stage runs through flow/stage.py, which records its result and wall
# time in FULL_DIR and lets the other stages go on. flow/full_summary.py then
# writes the record and passes only when every stage passed and the committed
# seed and one other meet every clock with hold and crossings checked.
FULL_DIR      ?= build/full
FULL_SEEDS    ?= 2 3 4 5
FULL_TB_JOBS  ?= 5
FULL_OOC_JOBS ?= 3
STAGE          = python3 flow/stage.py $(FULL_DIR)
STAGE_MAKE     = $(MAKE) --no-print-directory
SEED_STAGES    = $(foreach seed,$(FULL_SEEDS),full-seed$(seed))
FULL_STAGES    = synth cmodel $(foreach seed,$(FULL_SEEDS),seed$(seed)) release ooc-units figures netlist coverage tb-full

.PHONY: full full-stages full-synth full-cmodel $(SEED_STAGES) full-release full-ooc-units full-figures \
  full-netlist full-coverage full-tb-full

full:
	@rm -rf $(FULL_DIR)
	@mkdir -p $(FULL_DIR)
	@date +%s > $(FULL_DIR)/start
	+@$(MAKE) --no-print-directory -j 16 full-stages
	@python3 flow/full_summary.py --flow $(FLOW_DIR) --seeds "$(FULL_SEEDS)" --committed $(SEED) \
	  --stages $(FULL_DIR) --expect "$(FULL_STAGES)" --total $$(( $$(date +%s) - $$(cat $(FULL_DIR)/start) )) \
	  --output $(FULL_DIR)/summary.md

full-stages: full-synth full-cmodel $(SEED_STAGES) full-release full-ooc-units full-figures full-netlist \
  full-coverage full-tb-full

full-synth:
	@$(STAGE) synth $(STAGE_MAKE) synth

full-cmodel:
	@$(STAGE) cmodel $(STAGE_MAKE) cmodel

# All seeds side by side, each stopped after PNR_TIME_LIMIT seconds
$(SEED_STAGES): full-seed%: full-synth
	@$(STAGE) seed$* $(STAGE_MAKE) seed-check SEED=$*

# Release of the committed seed, only once that seed has passed, because the
# release target would otherwise place and route it again
full-release: full-seed$(SEED)
	@if grep -q ": pass in" $(FULL_DIR)/seed$(SEED).result; then \
	  $(STAGE) release $(STAGE_MAKE) release; \
	else \
	  echo "stage release: FAIL (seed $(SEED) did not pass) in 0 s" > $(FULL_DIR)/release.result; \
	  echo "full: release not run, seed $(SEED) did not pass"; \
	fi

# Order for the cores: the units out of context and the figures wait for the
# seeds, and coverage for the netlist smoke test
full-ooc-units: | $(SEED_STAGES)
	@$(STAGE) ooc-units $(STAGE_MAKE) ooc-units OOC_JOBS=$(FULL_OOC_JOBS)

full-figures: full-cmodel | $(SEED_STAGES)
	@$(STAGE) figures $(STAGE_MAKE) figures

full-netlist: full-cmodel
	@$(STAGE) netlist $(STAGE_MAKE) netlist

full-coverage: full-cmodel | full-netlist
	@$(STAGE) coverage $(STAGE_MAKE) coverage

# The short cases run with both lists in the coverage stage, so this stage
# runs the full-size scenes only
full-tb-full: full-cmodel
	@$(STAGE) tb-full $(STAGE_MAKE) tb-full-size TB_JOBS=$(FULL_TB_JOBS)

# Pack the synthesized design for the device, without placement
pack-check: synth
	nextpnr-ecp5 $(DEVICE_FLAGS) --json $(FLOW_DIR)/detector.json --lpf $(LPF) $(if $(BROADCAST),--pre-pack $(BROADCAST)) --pack-only \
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
