# FAS subsystem: simulation, layout and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

LEVELS := fas_slice fas_sched fas_top
BUILD := build
THREADS ?= 4
# Sign-off's results do not depend on its thread count, unlike the layout's.
SIGNOFF_THREADS ?= $(THREADS)
# --record for a run that renews runs/signoff.csv, --release for a release
SIGNOFF_ARGS ?=

help:
	@echo "make test        what CI runs: sign-off's lock, design, bench, coverage and mutant checks at every level,"
	@echo "                 the model's tests, the flow to placement with its checks and equivalence,"
	@echo "                 and the early sign-off of every placed level"
	@echo "make bench       every run of the top-level bench, under Verilator"
	@echo "make model       the Murphi models of the scheduler protocol (outside CI)"
	@echo "make picture     layout pictures of the routed levels, runs/LEVEL.png"
	@echo "make scan-shift  a pattern through every scan chain of each placed netlist (outside CI)"
	@echo "make reset-sim   four-state reset simulation of each level's RTL (outside CI)"
	@echo "make layout      every level from synthesis to GDS, with the partitions' views for the top"
	@echo "make signoff     layout, then the sign-off command at each level and the project's own checks"
	@echo "make handoff     the views for chip integration, in build/handoff"

# Release that make signoff, the hand-off and the project's own checks
# build. Release 1.1 is the released top of 1.0 with the plane frame counters
# as an ECO (eco/); RELEASE=1.0 builds and checks the 1.0 top as released.
# Release 2.0 is the 1.1 function in the narrow outline: the top's whole flow
# on the patched sources, with the narrow scheduler. Release 2.1 is 2.0 with
# spare cells at every level and the version byte in tie cells. Release 2.2
# is the bus-error status bit and version 0x02 in metal and vias alone on the
# 2.1 top (fas_top_status). Release 2.3 is 2.2's function with four defects
# at the ports mended (eco/fix/), every level laid out again with the 2.1 flow.
# Release 2.4 is 2.3 with the scheduler's protection of a head refused for
# credit mended (eco/credit/): the scheduler and the top are laid out again
# and the slice is 2.3's.
RELEASE ?= $(shell cat VERSION)
SLICE_LEVEL := fas_slice
SCHED_LEVEL := fas_sched
ifeq ($(RELEASE),1.0)
TOP_CONFIG := fas_top
TOP_FINAL_DIR := $(BUILD)/fas_top
TOP_FINAL_STAGE := 7_eco
TOP_RTL := rtl
TOP_HANDOFF_SDC := flow/constraints/handoff
TOP_STITCH_LOG := $(BUILD)/fas_top/logs/place.log
else ifeq ($(RELEASE),1.1)
TOP_CONFIG := fas_top_counters
TOP_FINAL_DIR := $(BUILD)/fas_top_counters
TOP_FINAL_STAGE := 8_counters
TOP_RTL := $(BUILD)/counters/src/rtl
TOP_HANDOFF_SDC := flow/constraints/handoff_counters
TOP_STITCH_LOG := $(BUILD)/fas_top_counters/logs/counters.log
else ifeq ($(RELEASE),2.0)
export TOP_VARIANT := fas_top_narrow
SCHED_LEVEL := fas_sched_narrow
TOP_CONFIG := fas_top_narrow
TOP_FINAL_DIR := $(BUILD)/fas_top_narrow
TOP_FINAL_STAGE := 7_eco
TOP_RTL := $(BUILD)/counters/src/rtl
TOP_HANDOFF_SDC := flow/constraints/handoff_narrow
TOP_STITCH_LOG := $(BUILD)/fas_top_narrow/logs/place.log
else ifeq ($(RELEASE),2.1)
export TOP_VARIANT := fas_top_spare
SLICE_LEVEL := fas_slice_spare
SCHED_LEVEL := fas_sched_spare
TOP_CONFIG := fas_top_spare
TOP_FINAL_DIR := $(BUILD)/fas_top_spare
TOP_FINAL_STAGE := 7_eco
TOP_RTL := $(BUILD)/spare/src/rtl
TOP_HANDOFF_SDC := flow/constraints/handoff_spare
TOP_STITCH_LOG := $(BUILD)/fas_top_spare/logs/place.log
else ifeq ($(RELEASE),2.2)
export TOP_VARIANT := fas_top_spare
SLICE_LEVEL := fas_slice_spare
SCHED_LEVEL := fas_sched_spare
TOP_CONFIG := fas_top_status
TOP_FINAL_DIR := $(BUILD)/fas_top_status
TOP_FINAL_STAGE := 8_status
TOP_RTL := $(BUILD)/status/src/rtl
TOP_HANDOFF_SDC := flow/constraints/handoff_status
TOP_STITCH_LOG := $(BUILD)/fas_top_status/logs/edit.log
else ifeq ($(RELEASE),2.3)
export TOP_VARIANT := fas_top_fix
SLICE_LEVEL := fas_slice_fix
SCHED_LEVEL := fas_sched_fix
TOP_CONFIG := fas_top_fix
TOP_FINAL_DIR := $(BUILD)/fas_top_fix
TOP_FINAL_STAGE := 7_eco
TOP_RTL := $(BUILD)/fix/src/rtl
TOP_HANDOFF_SDC := flow/constraints/handoff_fix
TOP_STITCH_LOG := $(BUILD)/fas_top_fix/logs/place.log
else ifeq ($(RELEASE),2.4)
export TOP_VARIANT := fas_top_credit
SLICE_LEVEL := fas_slice_fix
SCHED_LEVEL := fas_sched_credit
TOP_CONFIG := fas_top_credit
TOP_FINAL_DIR := $(BUILD)/fas_top_credit
TOP_FINAL_STAGE := 7_eco
TOP_RTL := $(BUILD)/credit/src/rtl
TOP_HANDOFF_SDC := flow/constraints/handoff_credit
TOP_STITCH_LOG := $(BUILD)/fas_top_credit/logs/place.log
else
$(error RELEASE must be 1.0, 1.1, 2.0, 2.1, 2.2, 2.3 or 2.4, not $(RELEASE))
endif
RELEASE_TOP := $(TOP_FINAL_DIR)/$(TOP_FINAL_STAGE)
export FLAT_TOP_NETLIST := $(abspath $(RELEASE_TOP).v)
export FLAT_TOP_SPEF := $(abspath $(RELEASE_TOP).spef)
export FLAT_WAIVERS := $(abspath scripts/flat_waivers/$(RELEASE).toml)
export HANDOFF_RESULTS := $(abspath $(TOP_FINAL_DIR))
export HANDOFF_STAGE := $(TOP_FINAL_STAGE)
export HANDOFF_SDC_DIR := $(abspath $(TOP_HANDOFF_SDC))
export FLAT_SLICE_DIR := $(abspath $(BUILD)/$(SLICE_LEVEL))
export FLAT_SCHED_DIR := $(abspath $(BUILD)/$(SCHED_LEVEL))
export TARGETS_SLICE := $(SLICE_LEVEL)
export TARGETS_SCHED := $(SCHED_LEVEL)
RESET_SIM_RTL := $(abspath $(TOP_RTL))
$(if $(filter 2.1,$(RELEASE)),$(eval RESET_SIM_DESIGN_fas_top := fas_top_spare))
$(if $(filter 2.2,$(RELEASE)),$(eval RESET_SIM_DESIGN_fas_top := fas_top_status))
$(if $(filter 2.3,$(RELEASE)),$(foreach level,fas_slice fas_sched fas_top,$(eval RESET_SIM_DESIGN_$(level) := $(level)_fix)))
$(if $(filter 2.4,$(RELEASE)),$(eval RESET_SIM_DESIGN_fas_slice := fas_slice_fix)$(eval RESET_SIM_DESIGN_fas_sched := fas_sched_credit)\
	$(eval RESET_SIM_DESIGN_fas_top := fas_top_credit))
TARGETS_TOP_DEF := $(RELEASE_TOP).def
TARGETS_TOP_REPORT := $(BUILD)/signoff/$(TOP_CONFIG)/report.json
CLOCK_REPORT_TOP := --top-def $(RELEASE_TOP).def --top-signoff $(TOP_CONFIG) --slice-folder $(SLICE_LEVEL) --sched-folder $(SCHED_LEVEL)

include model/model.mk
include tools/tools.mk
include tools/top.mk
include tools/sims.mk
include tools/flat.mk
include tools/handoff.mk
include scripts/targets.mk
include scripts/cases.mk
include scripts/clock_report.mk
include eco/counters.mk
include eco/spare.mk
include eco/status.mk
include tools/counters.mk
# Sign-off's parasitics of the 2.1 top, for the 2.2 ECO's hold
STATUS_SIGNOFF_DIR = $(BUILD_DIR)/signoff/fas_top_spare-final
STATUS_SPEF_SS = $(STATUS_SIGNOFF_DIR)/parasitics/SS.spef
STATUS_SPEF_FF = $(STATUS_SIGNOFF_DIR)/parasitics/FF.spef
include tools/status.mk
include eco/fix.mk
include eco/credit.mk
include eco/counters_wrap.mk
include scripts/spares.mk

# sign-off checks that need only the sources: the bench with its coverage, and mutants
.PHONY: test bench-signoff mutants-signoff early-signoff bench picture $(addprefix picture-,$(LEVELS))
# The 1.1 top's configuration reads the patched sources in the build folder.
# The narrow levels of 2.0 share their design and bench with the scheduler
# and the 1.1 top, so only their lock and design are checked again; so do the
# partitions of 2.1. The 2.1 top has its version cells and the 2.2 top its
# status bit, so their benches and mutants run as well.
bench-signoff: $(addprefix bench-signoff-,$(LEVELS) fas_top_counters fas_top_spare fas_top_status $(FIX_CONFIGS) $(CREDIT_CONFIGS)) \
	$(addprefix lock-signoff-,fas_sched_narrow fas_top_narrow fas_slice_spare fas_sched_spare)
bench-signoff-fas_top_counters mutants-signoff-fas_top_counters lock-signoff-fas_top_narrow: $(COUNTERS_SOURCES)/rtl/fas_top_ahb.sv
bench-signoff-fas_top_spare mutants-signoff-fas_top_spare: spare-sources
bench-signoff-fas_top_status mutants-signoff-fas_top_status: status-sources
$(addprefix bench-signoff-,$(FIX_CONFIGS)) $(addprefix mutants-signoff-,$(FIX_CONFIGS)): fix-sources
$(addprefix bench-signoff-,$(CREDIT_CONFIGS)) $(addprefix mutants-signoff-,$(CREDIT_CONFIGS)): credit-sources
bench-signoff-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage --out $(BUILD)/ci/$*-bench -j $(THREADS)
lock-signoff-%:
	signoff run signoff/$*.toml --only lock,design --out $(BUILD)/ci/$*-lock -j $(THREADS)

mutants-signoff: $(addprefix mutants-signoff-,$(LEVELS) fas_top_counters fas_top_spare fas_top_status $(FIX_CONFIGS) $(CREDIT_CONFIGS))
mutants-signoff-%:
	signoff run signoff/$*.toml --only mutants --out $(BUILD)/ci/$*-mutants -j $(THREADS)

# constraints and taps of every placed level
early-signoff: early-signoff-$(SLICE_LEVEL) early-signoff-$(SCHED_LEVEL) early-signoff-fas_top
early-signoff-fas_slice early-signoff-fas_sched early-signoff-fas_sched_narrow early-signoff-fas_slice_spare early-signoff-fas_sched_spare \
	early-signoff-fas_slice_fix early-signoff-fas_sched_fix early-signoff-fas_sched_credit: early-signoff-%: ci-flow
	signoff run signoff/$*.toml --early $(BUILD)/$*/PLACED.def --out $(BUILD)/ci/$*-early -j $(THREADS)
early-signoff-fas_top: ci-flow
	signoff run signoff/$(TOP_VARIANT).toml --early $(TOP_RESULTS)/2_place.def --out $(BUILD)/ci/$(TOP_VARIANT)-early -j $(THREADS)

# three jobs side by side, each sign-off run on its own four threads
TEST_PARTS = bench-signoff mutants-signoff model-test ci-flow early-signoff counters-units \
	$(if $(filter 2.1 2.2 2.3 2.4,$(RELEASE)),spares-placed) $(if $(filter 2.2,$(RELEASE)),version-status)
$(addprefix spares-placed-,$(SPARE_LEVELS)) version-placed: ci-flow
test:
	$(MAKE) --no-print-directory counters-sources
	$(MAKE) --no-print-directory spare-sources
	$(MAKE) --no-print-directory status-sources
	$(MAKE) --no-print-directory fix-sources
	$(MAKE) --no-print-directory credit-sources
	$(MAKE) --no-print-directory -j 3 test-parts
	@echo "test: $(words $(LEVELS) counters spare status $(FIX_CONFIGS) $(CREDIT_CONFIGS) narrow-locks spare-locks $(LEVELS) counters \
	  spare status $(FIX_CONFIGS) $(CREDIT_CONFIGS) model ci-flow $(LEVELS) counters-units \
	  $(if $(filter 2.1 2.2 2.3 2.4,$(RELEASE)),$(SPARE_LEVELS) version) \
	  $(if $(filter 2.2,$(RELEASE)),version-status)) passed, 0 failed"

# Unit benches of the 1.1 counters, one after the other
.PHONY: counters-units
counters-units:
	$(MAKE) --no-print-directory counters-wrap
	$(MAKE) --no-print-directory counters-latency

.PHONY: test-parts
test-parts: $(TEST_PARTS)

# bench alone, for work on the RTL
BENCH_FILES = $(shell python3 -c "import json; d=json.load(open('designs/fas_top.json')); print(' '.join(d['files']+d['bench']['files']))")
BENCH_RUNS = $(shell python3 -c "import json; d=json.load(open('designs/fas_top.json')); print(' '.join(a.split('=')[1] for a in d['bench']['plusargs']))")
bench:
	mkdir -p $(BUILD)/bench
	verilator --binary --timing -j $(THREADS) --top-module fas_tb -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps -o fas_tb --Mdir $(BUILD)/bench/obj rtl/macros/*.v tb/models/*.v $(BENCH_FILES) \
	  > $(BUILD)/bench/build.log 2>&1 || { tail -30 $(BUILD)/bench/build.log; exit 1; }
	for run in $(BENCH_RUNS); do \
	  $(BUILD)/bench/obj/fas_tb +test=$$run +period_ns=1.176 > $(BUILD)/bench/$$run.log 2>&1 || true; \
	  if grep -q "^BENCH PASS" $(BUILD)/bench/$$run.log && ! grep -qE "BENCH FAIL|%Error|Assertion failed" $(BUILD)/bench/$$run.log; \
	  then echo "$$run pass"; else echo "$$run FAIL"; fi; \
	done | tee $(BUILD)/bench/summary.txt
	! grep -q FAIL $(BUILD)/bench/summary.txt

# Layout pictures of the routed levels
PICTURE_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
PICTURE_CELL_LEFS = $(PICTURE_LEF_DIR)/asap7_tech_1x_201209.lef \
	$(addprefix $(PICTURE_LEF_DIR)/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
PICTURE_LEFS_fas_slice = $(PICTURE_CELL_LEFS) $(PICTURE_LEF_DIR)/fakeram_256x128.lef
PICTURE_LEFS_fas_sched = $(PICTURE_CELL_LEFS) $(PICTURE_LEF_DIR)/fakeregfile_64x64.lef $(PICTURE_LEF_DIR)/fakeregfile_128x64.lef
PICTURE_LEFS_fas_top = $(PICTURE_CELL_LEFS) $(CURDIR)/$(BUILD)/$(SLICE_LEVEL)/views/fas_slice.lef $(CURDIR)/$(BUILD)/$(SCHED_LEVEL)/views/fas_sched.lef
PICTURE_WIDTH_fas_top = 480
PICTURE_WIDTH_fas_slice = 480
PICTURE_WIDTH_fas_sched = 240
picture: $(addprefix picture-,$(LEVELS)) $(addprefix picture-floorplan-,$(LEVELS))
# The top's final layout is that of its hold ECO.
FINAL_fas_slice = 6_final
FINAL_fas_sched = 6_final
FINAL_fas_top = 7_eco
# The release's top: 8_counters of build/fas_top_counters for 1.1
FINAL_DEF_fas_slice = $(CURDIR)/$(BUILD)/$(SLICE_LEVEL)/6_final.def
FINAL_DEF_fas_sched = $(CURDIR)/$(BUILD)/$(SCHED_LEVEL)/6_final.def
FINAL_DEF_fas_top = $(abspath $(RELEASE_TOP).def)
.SECONDEXPANSION:
$(addprefix picture-,$(LEVELS)): picture-%: $$(FINAL_DEF_$$*)
	PICTURE_LEFS="$(PICTURE_LEFS_$*)" PICTURE_DEF=$< PICTURE_PNG=$(CURDIR)/runs/$*.png \
	PICTURE_WIDTH=$(PICTURE_WIDTH_$*) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/common/picture.tcl \
	  > $(BUILD)/picture-$*.log 2>&1 || { tail -20 $(BUILD)/picture-$*.log; exit 1; }

# Floorplan review pictures, cells by unit and the clock tree. The width is
# that of the die alone, so that a standard cell row is at least 1.8 px high.
FLOORPLAN_WIDTH_fas_top = 2400
FLOORPLAN_WIDTH_fas_slice = 2400
FLOORPLAN_WIDTH_fas_sched = 1600
.PHONY: $(addprefix picture-floorplan-,$(LEVELS))
$(addprefix picture-floorplan-,$(LEVELS)): picture-floorplan-%: $$(FINAL_DEF_$$*)
	PICTURE_LEFS="$(PICTURE_LEFS_$*)" PICTURE_DEF=$< PICTURE_WIDTH=$(FLOORPLAN_WIDTH_$*) \
	PICTURE_PLACEMENT_PNG=$(CURDIR)/runs/$*-placement.png PICTURE_CLOCK_PNG=$(CURDIR)/runs/$*-clock.png \
	klayout -zz -r scripts/picture_floorplan.py > $(BUILD)/picture-floorplan-$*.log 2>&1 \
	  || { tail -20 $(BUILD)/picture-floorplan-$*.log; exit 1; }

# Every level to GDS
# The partitions run side by side. Their routed netlists are proved equal to
# the RTL, and the top is built on their routed views.
.PHONY: layout signoff handoff
layout:
	$(if $(filter 2.3 2.4,$(RELEASE)),$(MAKE) --no-print-directory fix-sources)
	$(if $(filter 2.4,$(RELEASE)),$(MAKE) --no-print-directory credit-sources)
	$(MAKE) --no-print-directory -j 2 gds-$(SLICE_LEVEL) gds-$(SCHED_LEVEL)
	$(MAKE) --no-print-directory -j 2 equivalence-$(SLICE_LEVEL) equivalence-$(SCHED_LEVEL) EQ_STAGE=6_final
	$(if $(filter 2.0,$(RELEASE)),$(MAKE) --no-print-directory counters-sources)
	$(if $(filter 2.1 2.2,$(RELEASE)),$(MAKE) --no-print-directory spare-sources)
	$(MAKE) --no-print-directory gds-fas_top views-fas_top
	$(if $(filter 1.1,$(RELEASE)),$(MAKE) --no-print-directory gds-fas_top_counters views-fas_top_counters)
	$(if $(filter 2.2,$(RELEASE)),$(MAKE) --no-print-directory status-sources)
	$(if $(filter 2.2,$(RELEASE)),$(MAKE) --no-print-directory layout-fas_top_status)

# Sign-off's parasitics of the routed top, for its hold ECO. Slack may fail
# in this run; the ECO needs only the parasitics.
ROUTE_SIGNOFF_INPUTS = $(TOP_RESULTS)/6_final.def signoff/$(TOP_VARIANT).toml signoff/fas_top.limits.toml \
	flow/constraints/fas_top_func.sdc flow/constraints/fas_top_shift.sdc \
	$(BUILD)/$(SLICE_LEVEL)/views/fas_slice.lef $(wildcard $(BUILD)/$(SLICE_LEVEL)/views/fas_slice_*.lib) \
	$(BUILD)/$(SCHED_LEVEL)/views/fas_sched.lef $(wildcard $(BUILD)/$(SCHED_LEVEL)/views/fas_sched_*.lib)
.PHONY: FORCE
FORCE:
$(ECO_SIGNOFF_DIR).sum: $(TOP_RESULTS)/6_final.def FORCE
	@mkdir -p $(@D)
	@sha256sum $(ROUTE_SIGNOFF_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO_SPEF_SS) $(ECO_SPEF_FF) &: $(ECO_SIGNOFF_DIR).sum
	signoff run signoff/$(TOP_VARIANT).toml --only slack -D stage=6_final --out $(ECO_SIGNOFF_DIR) -j $(SIGNOFF_THREADS) \
	  > $(ECO_SIGNOFF_DIR).log 2>&1 || true
	tail -1 $(ECO_SIGNOFF_DIR).log
	test -s $(ECO_SPEF_SS) && test -s $(ECO_SPEF_FF)

# Sign-off's parasitics of the 2.1 top, for the 2.2 ECO
STATUS_SIGNOFF_INPUTS = $(subst 6_final,7_eco,$(ROUTE_SIGNOFF_INPUTS))
$(STATUS_SIGNOFF_DIR).sum: $(TOP_RESULTS)/7_eco.def FORCE
	@mkdir -p $(@D)
	@sha256sum $(STATUS_SIGNOFF_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(STATUS_SPEF_SS) $(STATUS_SPEF_FF) &: $(STATUS_SIGNOFF_DIR).sum
	signoff run signoff/fas_top_spare.toml --only slack --out $(STATUS_SIGNOFF_DIR) -j $(SIGNOFF_THREADS) \
	  > $(STATUS_SIGNOFF_DIR).log 2>&1 || true
	tail -1 $(STATUS_SIGNOFF_DIR).log
	test -s $(STATUS_SPEF_SS) && test -s $(STATUS_SPEF_FF)

# Sign-off of every level and the project's own checks on the routed
# netlists. The partitions' sign-off runs go side by side and the top's
# follows, since it needs their verdicts; the checks that read no sign-off
# report run beside them, and the two that do run last. Every step runs, and
# the target fails at the end if any failed; build/signoff/summary.txt lists
# them, one line a step.
SIGNOFF_PARTITIONS = signoff-$(SLICE_LEVEL) signoff-$(SCHED_LEVEL)
SIGNOFF_BESIDE = scan-shift-routed reset-sim flat-timing flat-clock latency-window handoff-check \
	$(if $(filter 1.1,$(RELEASE)),equivalence-fas_top_counters) $(if $(filter 2.1 2.3 2.4,$(RELEASE)),spares-routed) \
	$(if $(filter 2.2,$(RELEASE)),equivalence-fas_top_status spares-status floorplan-status gds-layers-status)
SIGNOFF_LAST = targets clock-report
signoff_step = if $(MAKE) --no-print-directory $(1) > $(BUILD)/signoff/$(1).out 2>&1; then result=pass; else result=FAIL; fi; \
	echo "$(1) $$result" > $(BUILD)/signoff/$(1).result
signoff: layout
	@mkdir -p $(BUILD)/signoff
	@rm -f $(BUILD)/signoff/*.result
	@{ $(foreach step,$(SIGNOFF_BESIDE),$(call signoff_step,$(step));) } & \
	{ $(foreach step,$(SIGNOFF_PARTITIONS),{ $(call signoff_step,$(step)); } &) wait; \
	  $(call signoff_step,signoff-$(TOP_CONFIG)); }; wait
	@$(foreach step,$(SIGNOFF_LAST),$(call signoff_step,$(step));)
	@$(foreach step,$(SIGNOFF_PARTITIONS) signoff-$(TOP_CONFIG) $(SIGNOFF_BESIDE) $(SIGNOFF_LAST),\
	  cat $(BUILD)/signoff/$(step).out; cat $(BUILD)/signoff/$(step).result >> $(BUILD)/signoff/summary.new;)
	@mv $(BUILD)/signoff/summary.new $(BUILD)/signoff/summary.txt
	@cat $(BUILD)/signoff/summary.txt
	@! grep -q FAIL $(BUILD)/signoff/summary.txt

$(addprefix signoff-,$(LEVELS) fas_top_counters fas_sched_narrow fas_top_narrow fas_slice_spare fas_sched_spare fas_top_spare \
	fas_top_status $(FIX_CONFIGS) $(CREDIT_CONFIGS)): signoff-%:
	signoff run signoff/$*.toml --out $(BUILD)/signoff/$* -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) > $(BUILD)/signoff/$*.log 2>&1 \
	  || { tail -40 $(BUILD)/signoff/$*.log; exit 1; }
	tail -1 $(BUILD)/signoff/$*.log

# The patched sources of release 1.1 for the reset simulation
reset-sim: $(if $(filter 1.0,$(RELEASE)),,counters-sources) $(if $(filter 2.1,$(RELEASE)),spare-sources) \
	$(if $(filter 2.2,$(RELEASE)),status-sources) $(if $(filter 2.3 2.4,$(RELEASE)),fix-sources) \
	$(if $(filter 2.4,$(RELEASE)),credit-sources)

# Scan chains of the routed netlists
.PHONY: scan-shift-routed
scan-shift-routed:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST_fas_slice=$(CURDIR)/$(BUILD)/$(SLICE_LEVEL)/6_final.v \
	  SCAN_STITCH_fas_slice=$(CURDIR)/$(BUILD)/$(SLICE_LEVEL)/logs/global.log \
	  SCAN_NETLIST_fas_sched=$(CURDIR)/$(BUILD)/$(SCHED_LEVEL)/6_final.v SCAN_NETLIST_fas_top=$(abspath $(RELEASE_TOP).v) \
	  SCAN_STITCH_fas_sched=$(CURDIR)/$(BUILD)/$(SCHED_LEVEL)/logs/global.log \
	  SCAN_STITCH_fas_top=$(abspath $(TOP_STITCH_LOG))

# The release's stand-alone constraints, for the cases
.PHONY: handoff-sdc-dir
handoff-sdc-dir:
	@echo $(HANDOFF_SDC_DIR)

# Views for chip integration: the merged GDS, the top's abstract and timing
# views at each corner, the netlists and parasitics of every level, and the
# constraints of both modes, with the helper and stand-alone at each corner.
# The stand-alone constraints must give the sign-off's port slacks, and the
# views the budgets, or the target fails.
HANDOFF = $(BUILD)/handoff
handoff: layout
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp $(RELEASE_TOP).gds $(HANDOFF)/fas_top.gds
	cp $(TOP_FINAL_DIR)/views/fas_top.lef $(HANDOFF)/fas_top.lef
	for corner in ss ff tt; do cp $(TOP_FINAL_DIR)/views/fas_top_$$corner.lib $(HANDOFF)/; done
	cp $(BUILD)/$(SLICE_LEVEL)/6_final.v $(HANDOFF)/fas_slice.v
	cp $(BUILD)/$(SCHED_LEVEL)/6_final.v $(HANDOFF)/fas_sched.v
	cp $(BUILD)/$(SLICE_LEVEL)/6_final.spef $(HANDOFF)/fas_slice.spef
	cp $(BUILD)/$(SCHED_LEVEL)/6_final.spef $(HANDOFF)/fas_sched.spef
	cp $(RELEASE_TOP).v $(HANDOFF)/fas_top.v
	cp $(RELEASE_TOP).spef $(HANDOFF)/fas_top.spef
	cp flow/constraints/fas_top_func.sdc flow/constraints/fas_top_shift.sdc $(HANDOFF)/
	cp $(TOP_HANDOFF_SDC)/fas_top_*_*.sdc $(HANDOFF)/
	$(if $(filter 2.1 2.3 2.4,$(RELEASE)),$(MAKE) --no-print-directory spares-routed)
	$(if $(filter 2.1 2.3 2.4,$(RELEASE)),for level in $(SPARE_LEVELS); do cp $(SPARES_MAPS)/$$level.tsv $(HANDOFF)/spares_$$(echo $$level | cut -d_ -f1-2).tsv; done)
	$(if $(filter 2.1 2.3 2.4,$(RELEASE)),cp $(SPARES_MAPS)/version_cells.tsv $(HANDOFF)/)
	$(if $(filter 2.2,$(RELEASE)),$(MAKE) --no-print-directory spares-status handoff-status-tables)
	$(if $(filter 2.2,$(RELEASE)),for level in slice sched; do cp $(SPARES_MAPS)/fas_$${level}_spare.tsv $(HANDOFF)/spares_fas_$$level.tsv; done)
	$(if $(filter 2.2,$(RELEASE)),cp $(SPARES_MAPS)/fas_top_status.tsv $(HANDOFF)/spares_fas_top.tsv)
	$(if $(filter 2.2,$(RELEASE)),cp $(SPARES_MAPS)/version_cells_status.tsv $(HANDOFF)/version_cells.tsv)
	$(if $(filter 2.2,$(RELEASE)),cp $(STATUS_TABLES)/scan_chains.tsv $(STATUS_TABLES)/gds_layers_changed.tsv $(HANDOFF)/)
	echo $(RELEASE) > $(HANDOFF)/VERSION
	cd $(HANDOFF) && sha256sum * > SHA256SUMS
	ls -l $(HANDOFF)
	$(MAKE) --no-print-directory handoff-check
	$(if $(filter 2.1 2.3 2.4,$(RELEASE)),$(MAKE) --no-print-directory handoff-maps-check)
	$(if $(filter 2.2,$(RELEASE)),$(MAKE) --no-print-directory handoff-maps-status)

# Release 2.2's tables for the chip: its scan chains, for test patterns, and
# the GDS layers in which its top differs from the released 2.1 stream, whose
# masks are made again
STATUS_TABLES := $(BUILD)/fas_top_status/tables
# KLayout's Python module
PYTHON_EXE ?= python3
.PHONY: handoff-status-tables scan-chains-status gds-layers-status
handoff-status-tables: scan-chains-status gds-layers-status
scan-chains-status:
	@mkdir -p $(STATUS_TABLES)
	python3 scripts/scan_chains.py --top $(RELEASE_TOP).v --slice $(BUILD)/$(SLICE_LEVEL)/6_final.v \
	  --sched $(BUILD)/$(SCHED_LEVEL)/6_final.v --out $(STATUS_TABLES)/scan_chains.tsv
# Every layer but V1 to M7 of the top equals 2.1's released stream, M1 too,
# where sign-off's frozen check counts V1 vias (signoff/pending).
gds-layers-status:
	@mkdir -p $(STATUS_TABLES)
	$(PYTHON_EXE) scripts/gds_xor.py $(BUILD)/fas_top_spare/7_eco.gds $(RELEASE_TOP).gds \
	  --lyp $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp --threads $(THREADS) --out $(STATUS_TABLES)/gds_layers_changed.tsv \
	  --may-differ V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
