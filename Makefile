# FAS subsystem: simulation, layout and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

LEVELS := fas_slice fas_sched fas_top
BUILD := build
THREADS ?= 4

help:
	@echo "make test        what CI runs: sign-off's lock, design, bench and mutant checks at every level,"
	@echo "                 the model's tests, the flow to placement with its checks and equivalence,"
	@echo "                 and the early sign-off of every placed level"
	@echo "make bench       every run of the top-level bench, under Verilator"
	@echo "make model       the Murphi models of the scheduler protocol (outside CI)"
	@echo "make picture     layout picture of the placed top, runs/fas_top.png"
	@echo "make scan-shift  a pattern through every scan chain of each placed netlist (outside CI)"
	@echo "make reset-sim   four-state reset simulation of each level's RTL (outside CI)"

include model/model.mk
include tools/tools.mk
include tools/top.mk
include tools/sims.mk

# sign-off checks that need only the sources
.PHONY: test bench-signoff mutants-signoff early-signoff bench picture
bench-signoff: $(addprefix bench-signoff-,$(LEVELS))
bench-signoff-%:
	signoff run signoff/$*.toml --only lock,design,bench --out $(BUILD)/ci/$*-bench -j $(THREADS)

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

# layout picture of the placed top
PICTURE_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
picture: $(BUILD)/fas_top/2_place.def
	PICTURE_LEFS="$(PICTURE_LEF_DIR)/asap7_tech_1x_201209.lef $(addprefix $(PICTURE_LEF_DIR)/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeregfile_64x64.lef fakeregfile_128x64.lef) $(CURDIR)/$(BUILD)/fas_slice/views/fas_slice.lef $(CURDIR)/$(BUILD)/fas_sched/views/fas_sched.lef" \
	PICTURE_DEF=$(CURDIR)/$(BUILD)/fas_top/2_place.def PICTURE_PNG=$(CURDIR)/runs/fas_top.png PICTURE_WIDTH=480 \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/common/picture.tcl > $(BUILD)/picture.log 2>&1
