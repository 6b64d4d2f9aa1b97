# Design targets that sign-off does not measure, on the final layouts and the sign-off reports

BUILD ?= build
TARGETS_DIR := $(BUILD)/targets
TARGETS_LINES := $(TARGETS_DIR)/targets.txt
TARGETS_FAILED := $(TARGETS_DIR)/targets.failed
TARGETS_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
TARGETS_CELL_LEFS := $(TARGETS_LEF_DIR)/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(TARGETS_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TARGETS_LEFS_fas_slice := $(TARGETS_CELL_LEFS) $(TARGETS_LEF_DIR)/fakeram_256x128.lef
TARGETS_LEFS_fas_sched := $(TARGETS_CELL_LEFS) $(TARGETS_LEF_DIR)/fakeregfile_64x64.lef \
	$(TARGETS_LEF_DIR)/fakeregfile_128x64.lef
# The scheduler's layout and sign-off run (the narrow one in release 2.0)
TARGETS_SCHED ?= fas_sched
TARGETS_SLICE ?= fas_slice
TARGETS_LEFS_fas_top := $(TARGETS_CELL_LEFS) $(BUILD)/$(TARGETS_SLICE)/views/fas_slice.lef $(BUILD)/$(TARGETS_SCHED)/views/fas_sched.lef

# The top's final layout is that of its last ECO, and its sign-off run that of its configuration
TARGETS_FINAL_fas_slice := $(BUILD)/$(TARGETS_SLICE)/6_final.def
TARGETS_FINAL_fas_sched := $(BUILD)/$(TARGETS_SCHED)/6_final.def
TARGETS_TOP_DEF ?= $(BUILD)/fas_top/7_eco.def
TARGETS_FINAL_fas_top := $(TARGETS_TOP_DEF)
TARGETS_TOP_REPORT ?= $(BUILD)/signoff/fas_top/report.json

# Every check runs, and the target fails at the end if any of them failed.
target_check = python3 scripts/check_targets.py $(1) >> $(TARGETS_LINES) 2>&1 || touch $(TARGETS_FAILED)

.PHONY: targets
targets:
	@mkdir -p $(TARGETS_DIR)
	@rm -f $(TARGETS_LINES) $(TARGETS_FAILED)
	@$(foreach level,fas_slice fas_sched fas_top,\
	  $(call target_check,cells --level $(level) --def $(TARGETS_FINAL_$(level)) --lef $(TARGETS_LEFS_$(level)));)
	@$(call target_check,channels --def $(TARGETS_TOP_DEF) --lef $(TARGETS_LEFS_fas_top) \
	  --level fas_top --rules flow/fas_top/floorplan.rules --partitions fas_slice fas_sched)
	@$(call target_check,ir --top $(TARGETS_TOP_REPORT) \
	  --partition $(BUILD)/signoff/$(TARGETS_SLICE)/report.json $(BUILD)/signoff/$(TARGETS_SCHED)/report.json)
	@cat $(TARGETS_LINES)
	@if [ -e $(TARGETS_FAILED) ]; then echo "targets: some failed, see $(TARGETS_LINES)"; exit 1; fi
