# FAS subsystem: simulation, layout and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

LEVELS := fas_slice fas_sched fas_top
BUILD := build
THREADS ?= 4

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

include model/model.mk
include tools/tools.mk
include tools/top.mk
include tools/sims.mk
include tools/flat.mk
include scripts/targets.mk

# sign-off checks that need only the sources: the bench with its coverage, and mutants
.PHONY: test bench-signoff mutants-signoff early-signoff bench picture $(addprefix picture-,$(LEVELS))
bench-signoff: $(addprefix bench-signoff-,$(LEVELS))
bench-signoff-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage --out $(BUILD)/ci/$*-bench -j $(THREADS)

mutants-signoff: $(addprefix mutants-signoff-,$(LEVELS))
mutants-signoff-%:
	signoff run signoff/$*.toml --only mutants --out $(BUILD)/ci/$*-mutants -j $(THREADS)

# constraints and taps of every placed level
early-signoff: $(addprefix early-signoff-,$(LEVELS))
early-signoff-fas_slice early-signoff-fas_sched: early-signoff-%: ci-flow
	signoff run signoff/$*.toml --early $(BUILD)/$*/PLACED.def --out $(BUILD)/ci/$*-early -j $(THREADS)
early-signoff-fas_top: ci-flow
	signoff run signoff/fas_top.toml --early $(BUILD)/fas_top/2_place.def --out $(BUILD)/ci/fas_top-early -j $(THREADS)

# three jobs side by side, each sign-off run on its own four threads
TEST_PARTS = bench-signoff mutants-signoff model-test ci-flow early-signoff
test:
	$(MAKE) --no-print-directory -j 3 test-parts
	@echo "test: $(words $(LEVELS) $(LEVELS) model ci-flow $(LEVELS)) passed, 0 failed"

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
PICTURE_LEFS_fas_top = $(PICTURE_CELL_LEFS) $(CURDIR)/$(BUILD)/fas_slice/views/fas_slice.lef $(CURDIR)/$(BUILD)/fas_sched/views/fas_sched.lef
PICTURE_WIDTH_fas_top = 480
PICTURE_WIDTH_fas_slice = 480
PICTURE_WIDTH_fas_sched = 240
picture: $(addprefix picture-,$(LEVELS))
$(addprefix picture-,$(LEVELS)): picture-%: $(BUILD)/%/6_final.def
	PICTURE_LEFS="$(PICTURE_LEFS_$*)" PICTURE_DEF=$(CURDIR)/$(BUILD)/$*/6_final.def PICTURE_PNG=$(CURDIR)/runs/$*.png \
	PICTURE_WIDTH=$(PICTURE_WIDTH_$*) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/common/picture.tcl \
	  > $(BUILD)/picture-$*.log 2>&1 || { tail -20 $(BUILD)/picture-$*.log; exit 1; }

# Every level to GDS
# The partitions run side by side. Their routed netlists are proved equal to
# the RTL, and the top is built on their routed views.
.PHONY: layout signoff handoff
layout:
	$(MAKE) --no-print-directory -j 2 gds-fas_slice gds-fas_sched
	$(MAKE) --no-print-directory -j 2 eqcheck-fas_slice eqcheck-fas_sched EQ_STAGE=6_final
	$(MAKE) --no-print-directory gds-fas_top views-fas_top

# Sign-off of every level, one at a time, then the project's own checks on
# the routed netlists. Every step runs, and the target fails at the end if
# any step failed; build/signoff/summary.txt lists them.
SIGNOFF_CHECKS = $(addprefix signoff-,$(LEVELS)) scan-shift-routed reset-sim flat-timing flat-clock targets
signoff: layout
	@mkdir -p $(BUILD)/signoff
	@for step in $(SIGNOFF_CHECKS); do \
	  if $(MAKE) --no-print-directory $$step; then echo "$$step pass"; else echo "$$step FAIL"; fi \
	    >> $(BUILD)/signoff/summary.new; \
	done; mv $(BUILD)/signoff/summary.new $(BUILD)/signoff/summary.txt
	@cat $(BUILD)/signoff/summary.txt
	@! grep -q FAIL $(BUILD)/signoff/summary.txt

$(addprefix signoff-,$(LEVELS)): signoff-%:
	signoff run signoff/$*.toml --out $(BUILD)/signoff/$* -j $(THREADS) > $(BUILD)/signoff/$*.log 2>&1 \
	  || { tail -40 $(BUILD)/signoff/$*.log; exit 1; }
	tail -1 $(BUILD)/signoff/$*.log

# Scan chains of the routed netlists
.PHONY: scan-shift-routed
scan-shift-routed:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST_fas_slice=$(CURDIR)/$(BUILD)/fas_slice/6_final.v \
	  SCAN_NETLIST_fas_sched=$(CURDIR)/$(BUILD)/fas_sched/6_final.v SCAN_NETLIST_fas_top=$(CURDIR)/$(BUILD)/fas_top/6_final.v

# Views for chip integration: the merged GDS, the top's abstract and timing
# views at each corner, the netlists and parasitics of every level, and the
# constraints of both modes
HANDOFF = $(BUILD)/handoff
handoff: layout
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp $(BUILD)/fas_top/6_final.gds $(HANDOFF)/fas_top.gds
	cp $(BUILD)/fas_top/views/fas_top.lef $(HANDOFF)/fas_top.lef
	for corner in ss ff tt; do cp $(BUILD)/fas_top/views/fas_top_$$corner.lib $(HANDOFF)/; done
	for level in $(LEVELS); do \
	  cp $(BUILD)/$$level/6_final.v $(HANDOFF)/$$level.v; \
	  cp $(BUILD)/$$level/6_final.spef $(HANDOFF)/$$level.spef; \
	done
	cp flow/constraints/fas_top_func.sdc flow/constraints/fas_top_shift.sdc $(HANDOFF)/
	cd $(HANDOFF) && sha256sum * > SHA256SUMS
	ls -l $(HANDOFF)
