# Protocol models and the reference model's tests, included from the top Makefile

MODEL_BUILD ?= $(or $(BUILD),build)/model
MODEL_THREADS ?= 4
PYTHON ?= python3
MURPHI_CC ?= cc -O2 -mcx16

.PHONY: model model-test

# Build one verifier and run it. Arguments: name, model file, deadlock mode.
# Only a verifier that exits 0 and reports no error passes.
define murphi_run
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(3) $(2) -o $(MODEL_BUILD)/$(1).c
	$(MURPHI_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	status=0; $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	  grep -A3 -E "^Status:|error trace for the error" $(MODEL_BUILD)/$(1).log || true; \
	  grep -E "states, .* rules fired" $(MODEL_BUILD)/$(1).log || true; \
	  grep -q "No error found" $(MODEL_BUILD)/$(1).log && exit $$status || exit 1
endef

model:
	mkdir -p $(MODEL_BUILD)
	$(call murphi_run,fas_messages,model/fas_messages.m,stuck)
	$(call murphi_run,fas_pipeline_size1,model/fas_pipeline.m,off)
	sed 's/^  SIZE: 1;/  SIZE: 2;/' model/fas_pipeline.m > $(MODEL_BUILD)/fas_pipeline_size2.m
	grep -q '^  SIZE: 2;' $(MODEL_BUILD)/fas_pipeline_size2.m
	$(call murphi_run,fas_pipeline_size2,$(MODEL_BUILD)/fas_pipeline_size2.m,off)

model-test:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py
