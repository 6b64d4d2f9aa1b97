# Tables of the clock distribution report, printed from the build in $(BUILD)
# Name the runs that made the build, for the note above each table:
# make clock-report CLOCK_LAYOUT_RUN=fas_top-09 CLOCK_FLAT_RUN=flat-03 CLOCK_SIGNOFF_RUN=signoff-02

BUILD ?= build
CLOCK_REPORT_DIR := $(BUILD)/clock_report
CLOCK_LAYOUT_RUN ?= the routed layouts in $(BUILD)
CLOCK_FLAT_RUN ?= the flat timing in $(BUILD)/flat
CLOCK_SIGNOFF_RUN ?= the sign-off runs in $(BUILD)/signoff

.PHONY: clock-report
clock-report:
	@mkdir -p $(CLOCK_REPORT_DIR)
	python3 scripts/clock_report.py --build $(BUILD) --records $(CLOCK_REPORT_DIR) $(CLOCK_REPORT_TOP) \
	  --layout-run "$(CLOCK_LAYOUT_RUN)" --flat-run "$(CLOCK_FLAT_RUN)" --signoff-run "$(CLOCK_SIGNOFF_RUN)" \
	  > $(CLOCK_REPORT_DIR)/tables.rst
	@echo "clock report: $(CLOCK_REPORT_DIR)/tables.rst"
