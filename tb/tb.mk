# Top-level testbench

TB_JOBS ?= 3

.PHONY: tb tb-ci tb-full tb-full-size tb-selftest

tb-selftest:
	python3 tests/run_tb.py --selftest

tb-ci: tb-selftest
	python3 tests/run_tb.py --ci --jobs $(TB_JOBS)

tb:
	python3 tests/run_tb.py --jobs $(TB_JOBS)

tb-full:
	python3 tests/run_tb.py --full --jobs $(TB_JOBS)

# Full-size scenes at the product's rate, every scene with the ECP5 list and
# the two heaviest with the ASIC list
FULL_SIZE_CASES ?= $(sort $(basename $(notdir $(wildcard tests/cases/tb/full_*.case))))
FULL_ASIC_CASES ?= full_04_sky full_10_crowd_row
tb-full-size:
	@status=0; \
	python3 tests/run_tb.py --lib ecp5 --jobs $(TB_JOBS) $(FULL_SIZE_CASES) || status=1; \
	python3 tests/run_tb.py --lib asic --jobs $(TB_JOBS) $(FULL_ASIC_CASES) || status=1; \
	exit $$status
