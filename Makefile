# FAS subsystem: simulation, layout and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

LEVELS := fas_slice fas_sched fas_top
BUILD := build
THREADS ?= 4

help:
	@echo "make test        what CI runs: lock, design and bench at every level, model tests, slice flow to global placement, equivalence, early sign-off, floorplan check"
	@echo "make bench       the top-level bench under Verilator, every run"
	@echo "make model       Murphi models of the scheduler protocol (outside CI)"
	@echo "make signoff     every level to GDS and the whole sign-off (outside CI)"

-include model/model.mk
-include tools/tools.mk
-include tools/top.mk

# sign-off groups that need only the sources
bench-signoff-%:
	signoff run signoff/$*.toml --only lock,design,bench --out $(BUILD)/ci/$*-bench -j $(THREADS)

.PHONY: help test bench-signoff
bench-signoff: $(addprefix bench-signoff-,$(LEVELS))

test: bench-signoff model-test ci-flow

