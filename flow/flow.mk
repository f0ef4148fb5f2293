# FPGA flow

# Inputs
TOP           ?= detector_top
FPGA_TOP      ?= detector_fpga
FPGA_TOP_FILE ?= rtl/lib/ecp5/detector_fpga.v
RTL_LIST      ?= rtl/rtl.f
LIB_ASIC      := rtl/lib/asic.f
LIB_ECP5      := rtl/lib/ecp5.f
LIB_ECP5_SIM  := rtl/lib/ecp5_sim.f
LPF           ?= constraints/detector.lpf
FLOW_DIR      ?= build/flow

# Release settings, included by the board top and the out-of-context wrappers
RELEASE_DIR    := rtl/top
RELEASE_HEADER := $(RELEASE_DIR)/release.vh
release_value   = $(shell sed -n 's/^`define $(1)  *\([0-9][0-9]*\).*/\1/p' $(RELEASE_HEADER))
DETECTOR_ND    := $(call release_value,DETECTOR_ND)
RELEASE_MAJOR  := $(call release_value,DETECTOR_RELEASE_MAJOR)
RELEASE_MINOR  := $(call release_value,DETECTOR_RELEASE_MINOR)
RELEASE_PARAMS  = -GND=$(DETECTOR_ND) -GRELEASE_MAJOR=$(RELEASE_MAJOR) -GRELEASE_MINOR=$(RELEASE_MINOR)

# Committed placement seed
# Seed 1 stopped routing with tens of thousands of arcs overused on the
# netlists of efb1e97 and 1e0cd54 while seeds 2 to 4 routed, so seed 2 is
# the committed one and seeds 3 to 5 are the others.
SEED ?= 2

# Floorplan run before placement, broadcast nets moved onto spare globals
# before packing (empty for none), and placer threads per run
FLOORPLAN   ?= constraints/floorplan.py
BROADCAST   ?= flow/broadcast_globals.py
PNR_THREADS ?= 1

LIB_ECP5_FILES = $(shell cat $(LIB_ECP5))
RTL_FILES      = $(shell cat $(RTL_LIST))
DEVICE_FLAGS   = --85k --package CABGA554 --speed 8
LINT_FLAGS     = --lint-only -Wall --timing --timescale 1ns/1ps
SEED_DIR       = $(FLOW_DIR)/seed$(SEED)

.PHONY: lint lint-lib test-lib pinplan synth pnr pnr-seeds seed-check pack release ooc ooc-units ooc-unit hold paths flow-test

# Lint the design with both library lists, at the release settings
lint:
	@test -f $(RTL_LIST) || { echo "lint: no file list $(RTL_LIST)"; exit 1; }
	@test -n "$(DETECTOR_ND)" -a -n "$(RELEASE_MAJOR)" -a -n "$(RELEASE_MINOR)" || \
	  { echo "lint: no release settings in $(RELEASE_HEADER)"; exit 1; }
	verilator $(LINT_FLAGS) $(RELEASE_PARAMS) -f $(LIB_ASIC) -f $(RTL_LIST) --top-module $(TOP)
	verilator $(LINT_FLAGS) $(RELEASE_PARAMS) -f $(LIB_ECP5) -f $(LIB_ECP5_SIM) -f $(RTL_LIST) --top-module $(TOP)

# Lint the library cells alone
lint-lib:
	verilator $(LINT_FLAGS) -f $(LIB_ASIC) tests/unit/lib/lib_lint_top.v --top-module lib_lint_top
	verilator $(LINT_FLAGS) -f $(LIB_ECP5) -f $(LIB_ECP5_SIM) tests/unit/lib/lib_lint_top.v --top-module lib_lint_top

# Library testbenches and the RAM mapping check
LIB_JOBS ?= $(shell nproc)
test-lib: lint-lib
	python3 tests/unit/lib/run_lib_tests.py --jobs $(LIB_JOBS)
	python3 tests/unit/lib/ram_map_check.py

# Regenerate the pin plan and the LPF
pinplan:
	python3 flow/pinplan.py

# Synthesis, skipped when no input changed
# The hierarchical run feeds the utilisation report and the check of the
# build settings, so it goes in parallel with the flat run that produces the
# netlist.
synth:
	@mkdir -p $(FLOW_DIR)
	@test -f $(RTL_LIST) || { echo "synth: no file list $(RTL_LIST)"; exit 1; }
	@if python3 flow/stamp.py check $(FLOW_DIR)/synth.stamp --key "$(FPGA_TOP) $(SYNTH_OPTS)" \
	    --list $(LIB_ECP5) --list $(RTL_LIST) --output $(FLOW_DIR)/detector.json \
	    $(FPGA_TOP_FILE) $(RELEASE_HEADER) flow/ram_init.py flow/utilisation.py flow/netlist_settings.py; then \
	  echo "synth: up to date"; \
	  python3 flow/netlist_settings.py $(FLOW_DIR)/detector_hier.json --release $(RELEASE_HEADER) || exit 1; \
	else \
	  echo "synth: $(FPGA_TOP)"; \
	  yosys -q -l $(FLOW_DIR)/synth_hier.log \
	    -p "read_verilog -I$(RELEASE_DIR) $(LIB_ECP5_FILES) $(RTL_FILES) $(FPGA_TOP_FILE)" \
	    -p "synth_ecp5 -nowidelut -noflatten $(SYNTH_OPTS) -top $(FPGA_TOP) -json $(FLOW_DIR)/detector_hier.json" & \
	  hier=$$!; \
	  yosys -q -l $(FLOW_DIR)/synth.log \
	    -p "read_verilog -I$(RELEASE_DIR) $(LIB_ECP5_FILES) $(RTL_FILES) $(FPGA_TOP_FILE)" \
	    -p "synth_ecp5 -nowidelut $(SYNTH_OPTS) -top $(FPGA_TOP) -json $(FLOW_DIR)/detector_raw.json" \
	    -p "tee -q -o $(FLOW_DIR)/utilisation_flat.txt stat" || exit 1; \
	  wait $$hier || exit 1; \
	  python3 flow/ram_init.py $(FLOW_DIR)/detector_raw.json $(FLOW_DIR)/detector.json --root . || exit 1; \
	  python3 flow/utilisation.py $(FLOW_DIR)/detector_hier.json --top $(FPGA_TOP) > $(FLOW_DIR)/utilisation.txt || exit 1; \
	  cat $(FLOW_DIR)/utilisation.txt; \
	  python3 flow/netlist_settings.py $(FLOW_DIR)/detector_hier.json --release $(RELEASE_HEADER) || exit 1; \
	  python3 flow/stamp.py write $(FLOW_DIR)/synth.stamp --key "$(FPGA_TOP) $(SYNTH_OPTS)" \
	    --list $(LIB_ECP5) --list $(RTL_LIST) $(FPGA_TOP_FILE) $(RELEASE_HEADER) flow/ram_init.py flow/utilisation.py \
	    flow/netlist_settings.py; \
	fi

# Place and route on one seed
# nextpnr exits non-zero on a missed clock, and the report is still read so
# the miss shows per clock. A run that has not finished within
# PNR_TIME_LIMIT seconds is stopped, because router1 never gives up on a
# congested placement. The placement is written to placed.json before
# routing, so a stopped run can still be drawn.
PNR_TIME_LIMIT ?= 7200
pnr: synth
	@mkdir -p $(SEED_DIR)
	@if python3 flow/stamp.py check $(SEED_DIR)/pnr.stamp --key "$(SEED) $(PNR_OPTS)" \
	    --output $(SEED_DIR)/detector.config $(FLOW_DIR)/detector.json $(LPF) $(FLOORPLAN) $(BROADCAST); then \
	  echo "pnr: seed $(SEED) up to date"; \
	  python3 flow/timing_report.py $(SEED_DIR)/report.json --label "seed $(SEED) "; \
	else \
	  echo "pnr: seed $(SEED)"; \
	  rm -f $(SEED_DIR)/pnr.stamp $(SEED_DIR)/pnr.status $(SEED_DIR)/report.json $(SEED_DIR)/placed.json $(SEED_DIR)/routed.json \
	    $(SEED_DIR)/hold.txt $(SEED_DIR)/crossing_check.txt; \
	  start=$$(date +%s); \
	  timeout $(PNR_TIME_LIMIT) nextpnr-ecp5 $(DEVICE_FLAGS) --json $(FLOW_DIR)/detector.json --lpf $(LPF) \
	    --placer static --seed $(SEED) --threads $(PNR_THREADS) $(if $(BROADCAST),--pre-pack $(BROADCAST)) \
	    $(if $(FLOORPLAN),--pre-place $(FLOORPLAN)) --pre-route flow/placed_snapshot.py $(PNR_OPTS) \
	    --textcfg $(SEED_DIR)/detector.config --write $(SEED_DIR)/routed.json \
	    --report $(SEED_DIR)/report.json --log $(SEED_DIR)/pnr.log > /dev/null 2>&1; \
	  status=$$?; \
	  echo "exit $$status after $$(( $$(date +%s) - start )) s, limit $(PNR_TIME_LIMIT) s" > $(SEED_DIR)/pnr.status; \
	  if [ $$status -eq 124 ]; then \
	    echo "pnr: seed $(SEED) unrouted, stopped after $(PNR_TIME_LIMIT) s, see $(SEED_DIR)/pnr.log"; exit 1; \
	  fi; \
	  python3 flow/timing_report.py $(SEED_DIR)/report.json --label "seed $(SEED) " || status=1; \
	  test $$status -eq 0 || { echo "pnr: seed $(SEED) failed, see $(SEED_DIR)/pnr.log"; exit 1; }; \
	  python3 flow/placement_png.py $(SEED_DIR)/routed.json $(SEED_DIR)/placement.png --by-unit || exit 1; \
	  python3 flow/stamp.py write $(SEED_DIR)/pnr.stamp --key "$(SEED) $(PNR_OPTS)" $(FLOW_DIR)/detector.json $(LPF) $(FLOORPLAN) $(BROADCAST); \
	fi

# Run the committed seed and three others side by side
PNR_SEEDS ?= 2 3 4 5
PNR_JOBS  ?= 4
pnr-seeds: synth
	@echo $(PNR_SEEDS) | tr ' ' '\n' | \
	  xargs -P $(PNR_JOBS) -I{} $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) pnr SEED={} \
	  > $(FLOW_DIR)/seeds.log 2>&1; \
	grep -h "^seed .*: " $(FLOW_DIR)/seeds.log; \
	for seed in $(PNR_SEEDS); do test -f $(FLOW_DIR)/seed$$seed/pnr.stamp || failed=1; done; \
	test -z "$$failed"

# Place and route one seed, then check hold and crossings on whatever routed
# A seed that misses a clock is still checked, so its record shows all three.
seed-check:
	@status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) pnr SEED=$(SEED) || status=1; \
	if [ -f $(SEED_DIR)/routed.json ]; then \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) hold SEED=$(SEED) || status=1; \
	  python3 flow/crossing_check.py $(SEED_DIR)/report.json > $(SEED_DIR)/crossing_check.txt || status=1; \
	  tail -n 1 $(SEED_DIR)/crossing_check.txt; \
	else \
	  echo "seed-check: seed $(SEED) has no routed design, hold and crossings not checked"; status=1; \
	fi; \
	exit $$status

# Hold check and pad delays of the routed design on the committed seed
# It reads whatever seed SEED routed last, even one that missed a clock.
# nextpnr reports setup only, so the routed design is read back to write
# its delays as SDF, and flow/hold_check.py walks the shortest paths.
HOLD_SKEW ?= 0
hold:
	@test -f $(SEED_DIR)/routed.json || { echo "hold: no routed design in $(SEED_DIR), run make pnr first"; exit 1; }
	@if python3 flow/stamp.py check $(SEED_DIR)/hold.stamp --key "$(HOLD_SKEW)" --output $(SEED_DIR)/hold.txt \
	    $(SEED_DIR)/routed.json flow/hold_check.py flow/io_timing.py; then \
	  echo "hold: seed $(SEED) up to date"; cat $(SEED_DIR)/hold.txt; \
	else \
	  nextpnr-ecp5 $(DEVICE_FLAGS) --json $(SEED_DIR)/routed.json --lpf $(LPF) --no-pack --no-place --no-route \
	    --sdf $(SEED_DIR)/routed.sdf --log $(SEED_DIR)/sdf.log > /dev/null 2>&1 || { echo "hold: SDF not written, see $(SEED_DIR)/sdf.log"; exit 1; }; \
	  python3 flow/hold_check.py $(SEED_DIR)/routed.sdf --skew $(HOLD_SKEW) > $(SEED_DIR)/hold.txt; status=$$?; \
	  cat $(SEED_DIR)/hold.txt; test $$status -eq 0 || exit 1; \
	  python3 flow/io_timing.py $(SEED_DIR)/routed.sdf > $(SEED_DIR)/io_timing.txt || exit 1; \
	  python3 flow/stamp.py write $(SEED_DIR)/hold.stamp --key "$(HOLD_SKEW)" $(SEED_DIR)/routed.json flow/hold_check.py flow/io_timing.py; \
	fi

# Near-critical setup paths of one clock, from the SDF that make hold writes
# nextpnr's report names only the worst path of each clock.
PATHS_CLOCK  ?= clk_sdram
PATHS_PERIOD ?= 8.0
paths:
	@test -f $(SEED_DIR)/routed.sdf || { echo "paths: no SDF in $(SEED_DIR), run make hold first"; exit 1; }
	python3 flow/setup_paths.py $(SEED_DIR)/routed.sdf --clock $(PATHS_CLOCK) --period $(PATHS_PERIOD) \
	  --netlist $(SEED_DIR)/routed.json

# Self-tests of the flow checks
flow-test:
	sh tests/flow/run.sh

# Bitstream
pack: pnr
	@if python3 flow/stamp.py check $(SEED_DIR)/pack.stamp --output $(SEED_DIR)/detector.bit \
	    $(SEED_DIR)/detector.config; then \
	  echo "pack: seed $(SEED) up to date"; \
	else \
	  ecppack --compress $(SEED_DIR)/detector.config $(SEED_DIR)/detector.bit && \
	  python3 flow/stamp.py write $(SEED_DIR)/pack.stamp $(SEED_DIR)/detector.config && \
	  ls -l $(SEED_DIR)/detector.bit; \
	fi

# Release record of the committed seed
# pack stops on a missed clock, and hold and crossings stop on a failed
# check, so the record is written only for a design that passes all three.
release: pack hold crossings
	@{ echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- rtl constraints flow || echo ' with local changes')"; \
	   echo "seed $(SEED), floorplan $(FLOORPLAN)"; \
	   echo "netlist sha256 $$(sha256sum < $(FLOW_DIR)/detector.json | cut -d' ' -f1)"; \
	   python3 flow/netlist_settings.py $(FLOW_DIR)/detector_hier.json --release $(RELEASE_HEADER); \
	   echo "bitstream sha256 $$(sha256sum < $(SEED_DIR)/detector.bit | cut -d' ' -f1)"; \
	   echo "rebuild: make release SEED=$(SEED)"; \
	   python3 flow/timing_report.py $(SEED_DIR)/report.json --label "seed $(SEED) "; } > $(SEED_DIR)/release.txt
	@cat $(SEED_DIR)/release.txt

# Out-of-context timing of one unit, seeds side by side
# The default target is a third above the 50 MHz core clock.
UNIT     ?=
OOC_FREQ ?= 66.7
ND_UNITS := stereo_match stereo_cost stereo_winner stereo_check ground_plane ground_place core_top
SEEDS    ?= 1 2 3
OOC_DIR   = $(FLOW_DIR)/ooc/$(UNIT)
ooc:
	@test -n "$(UNIT)" || { echo "ooc: set UNIT=<module>"; exit 1; }
	@mkdir -p $(OOC_DIR)
	@if python3 flow/stamp.py check $(OOC_DIR)/synth.stamp --key "$(UNIT) $(SYNTH_OPTS)" \
	    --list $(LIB_ECP5) --list $(RTL_LIST) --output $(OOC_DIR)/unit.json $(RELEASE_HEADER) flow/ram_init.py; then \
	  echo "ooc: $(UNIT) netlist up to date"; \
	else \
	  yosys -q -l $(OOC_DIR)/synth.log -p "read_verilog $(LIB_ECP5_FILES) $(RTL_FILES)" \
	    $(if $(filter $(UNIT),$(ND_UNITS)),-p "chparam -set ND $(DETECTOR_ND) $(UNIT)") \
	    -p "synth_ecp5 -nowidelut $(SYNTH_OPTS) -top $(UNIT) -json $(OOC_DIR)/unit_raw.json" \
	    -p "tee -q -o $(OOC_DIR)/utilisation.txt stat" || exit 1; \
	  python3 flow/ram_init.py $(OOC_DIR)/unit_raw.json $(OOC_DIR)/unit.json --root . || exit 1; \
	  python3 flow/stamp.py write $(OOC_DIR)/synth.stamp --key "$(UNIT) $(SYNTH_OPTS)" \
	    --list $(LIB_ECP5) --list $(RTL_LIST) $(RELEASE_HEADER) flow/ram_init.py; \
	fi
	@echo "ooc: $(UNIT) at $(OOC_FREQ) MHz, seeds $(SEEDS)"
	@for seed in $(SEEDS); do \
	  rm -f $(OOC_DIR)/report$$seed.json; \
	  nextpnr-ecp5 $(DEVICE_FLAGS) --out-of-context --json $(OOC_DIR)/unit.json --freq $(OOC_FREQ) \
	    --placer static --seed $$seed $(PNR_OPTS) --report $(OOC_DIR)/report$$seed.json \
	    --log $(OOC_DIR)/pnr$$seed.log > /dev/null 2>&1 & \
	done; wait
	@status=0; for seed in $(SEEDS); do \
	  python3 flow/timing_report.py $(OOC_DIR)/report$$seed.json --label "$(UNIT) seed $$seed " > $(OOC_DIR)/timing$$seed.txt 2>&1 || status=1; \
	  tail -n 1 $(OOC_DIR)/timing$$seed.txt; \
	done; exit $$status

# Out-of-context timing of each unit behind registers on every port
# The wrappers in flow/ooc come from flow/ooc/generate.sh, and each unit's
# SDC file sets its clocks a third above their rates on the device.
OOC_UNITS ?= window_clf stereo_match pyramid ground_plane rectify det_merge core_input sensor_rx
OOC_JOBS  ?= 1
ooc-units:
	@status=0; for unit in $(OOC_UNITS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) ooc-unit UNIT=$$unit || status=1; \
	done; \
	for unit in $(OOC_UNITS); do tail -n 2 $(FLOW_DIR)/ooc_units/$$unit/summary.txt; done; exit $$status

# I/O cells cannot be placed out of context, so their fabric stand-ins in
# flow/ooc replace them
OOC_STANDINS_sensor_rx = lib_ddr_in lib_clock_buffer lib_pll_sensor

# The static placer does not converge on the ground plane's seeds 2 and 3
# (its chain distance grows for over 18,000 iterations), so that unit takes
# the analytic placer
OOC_PLACER_ground_plane = heap

WRAP_DIR  = $(FLOW_DIR)/ooc_units/$(UNIT)
STANDINS  = $(foreach cell,$(OOC_STANDINS_$(UNIT)),flow/ooc/$(cell).v)
WRAP_LIB  = $(filter-out $(foreach cell,$(OOC_STANDINS_$(UNIT)),%/$(cell).v),$(LIB_ECP5_FILES)) $(STANDINS)
ooc-unit:
	@test -f flow/ooc/$(UNIT)_ooc.v -a -f flow/ooc/$(UNIT).sdc || { echo "ooc-unit: no wrapper or SDC for '$(UNIT)'"; exit 1; }
	@mkdir -p $(WRAP_DIR)
	@if python3 flow/stamp.py check $(WRAP_DIR)/synth.stamp --key "$(UNIT) $(SYNTH_OPTS)" \
	    --list $(LIB_ECP5) --list $(RTL_LIST) --output $(WRAP_DIR)/unit.json flow/ooc/$(UNIT)_ooc.v $(STANDINS) \
	    $(RELEASE_HEADER) flow/ram_init.py; then \
	  echo "ooc-unit: $(UNIT) netlist up to date"; \
	else \
	  echo "ooc-unit: synthesizing $(UNIT)_ooc"; \
	  yosys -q -l $(WRAP_DIR)/synth.log -p "read_verilog -I$(RELEASE_DIR) $(WRAP_LIB) $(RTL_FILES) flow/ooc/$(UNIT)_ooc.v" \
	    -p "synth_ecp5 -nowidelut $(SYNTH_OPTS) -top $(UNIT)_ooc -json $(WRAP_DIR)/unit_raw.json" \
	    -p "tee -q -o $(WRAP_DIR)/utilisation.txt stat" > /dev/null 2>&1 \
	    || { echo "ooc-unit: synthesis of $(UNIT) failed, see $(WRAP_DIR)/synth.log"; exit 1; }; \
	  python3 flow/ram_init.py $(WRAP_DIR)/unit_raw.json $(WRAP_DIR)/unit.json --root . || exit 1; \
	  python3 flow/stamp.py write $(WRAP_DIR)/synth.stamp --key "$(UNIT) $(SYNTH_OPTS)" \
	    --list $(LIB_ECP5) --list $(RTL_LIST) flow/ooc/$(UNIT)_ooc.v $(STANDINS) $(RELEASE_HEADER) flow/ram_init.py; \
	fi
	@echo "ooc-unit: $(UNIT), seeds $(SEEDS), $(OOC_JOBS) at a time"
	@echo $(SEEDS) | tr ' ' '\n' | xargs -P $(OOC_JOBS) -I{} sh -c '\
	  rm -f $(WRAP_DIR)/report{}.json; \
	  nextpnr-ecp5 $(DEVICE_FLAGS) --out-of-context --json $(WRAP_DIR)/unit.json --sdc flow/ooc/$(UNIT).sdc \
	    --placer $(or $(OOC_PLACER_$(UNIT)),static) --seed {} --threads 1 $(PNR_OPTS) --report $(WRAP_DIR)/report{}.json \
	    --log $(WRAP_DIR)/pnr{}.log > /dev/null 2>&1; \
	  python3 flow/timing_report.py $(WRAP_DIR)/report{}.json --label "$(UNIT) seed {} " > $(WRAP_DIR)/timing{}.txt 2>&1; \
	  tail -n 1 $(WRAP_DIR)/timing{}.txt'
	@python3 flow/ooc_summary.py $(UNIT) $(foreach seed,$(SEEDS),$(WRAP_DIR)/report$(seed).json) > $(WRAP_DIR)/summary.txt; \
	  status=$$?; cat $(WRAP_DIR)/summary.txt; exit $$status
