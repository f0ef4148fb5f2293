# Murphi models

MURPHI_DIR := model/murphi
MURPHI_BUILD := build/murphi

.PHONY: model model-mutants

MURPHI_MODELS := bridge_ownership window_rmw

# Run every model, then fail if any of them failed
model:
	@failed=0; \
	for name in $(MURPHI_MODELS); do \
	  bash $(MURPHI_DIR)/run_model.sh $(MURPHI_DIR)/$$name.m $(MURPHI_BUILD) \
	    || failed=$$((failed + 1)); \
	done; \
	echo "model: $$failed model(s) failed"; \
	test $$failed = 0

# Every planted fault in mutants.txt must be reported with its own error text
model-mutants:
	@missed=0; \
	while read -r name number text; do \
	  bash $(MURPHI_DIR)/run_model.sh $(MURPHI_DIR)/$$name.m $(MURPHI_BUILD) $$number "$$text" \
	    || missed=$$((missed + 1)); \
	done < $(MURPHI_DIR)/mutants.txt; \
	echo "model-mutants: $$missed mutant(s) not caught"; \
	test $$missed = 0
