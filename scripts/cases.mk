# Bad inputs of the project's own checks, in tests/cases (outside CI)

BUILD ?= build
CASES_DIR := tests/cases
CASES_SCRATCH := $(BUILD)/scratch-cases

# A case folder holds a run.sh, or a case.mk that defines case-FOLDER.
CASES = $(sort $(notdir $(patsubst %/,%,$(dir $(wildcard $(CASES_DIR)/*/run.sh $(CASES_DIR)/*/case.mk)))))
include $(wildcard $(CASES_DIR)/*/case.mk)

# Every case runs before the target fails, and the summary names each one.
.PHONY: cases
cases:
	@mkdir -p $(CASES_SCRATCH)
	@rm -f $(CASES_SCRATCH)/summary.new
	@for name in $(CASES); do \
	  if [ -f $(CASES_DIR)/$$name/run.sh ]; then run="bash $(CASES_DIR)/$$name/run.sh"; \
	  else run="$(MAKE) --no-print-directory case-$$name"; fi; \
	  if BUILD=$(BUILD) CASES_SCRATCH=$(CASES_SCRATCH) $$run > $(CASES_SCRATCH)/$$name.log 2>&1; \
	  then result=pass; else result=FAIL; fi; \
	  cat $(CASES_SCRATCH)/$$name.log; \
	  echo "$$name $$result" >> $(CASES_SCRATCH)/summary.new; \
	done
	@mv $(CASES_SCRATCH)/summary.new $(CASES_SCRATCH)/summary.txt
	@echo "cases: $$(grep -c ' pass$$' $(CASES_SCRATCH)/summary.txt) passed, $$(grep -c ' FAIL$$' $(CASES_SCRATCH)/summary.txt) failed"
	@! grep ' FAIL$$' $(CASES_SCRATCH)/summary.txt
