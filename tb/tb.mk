# Top-level testbench

TB_JOBS ?= 3

.PHONY: tb tb-ci tb-full tb-selftest

tb-selftest:
	python3 tests/run_tb.py --selftest

tb-ci: tb-selftest
	python3 tests/run_tb.py --ci --jobs $(TB_JOBS)

tb:
	python3 tests/run_tb.py --jobs $(TB_JOBS)

tb-full:
	python3 tests/run_tb.py --full --jobs $(TB_JOBS)
