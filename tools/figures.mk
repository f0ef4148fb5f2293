# Agreement and detection figures

FIGURES_JOBS ?= 4

ifndef MODEL_SOURCES
include model/model.mk
endif

.PHONY: figures
figures: $(MODEL_BUILD)/detector_model
	python3 tools/run_figures.py --jobs $(FIGURES_JOBS)
