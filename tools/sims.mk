# Poppy runs of the scan shift and reset checks. Include it from the top
# Makefile, or run it alone: make -f tools/sims.mk scan-shift

SIMS_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
SIMS_ROOT := $(patsubst %/tools/sims.mk,%,$(SIMS_MK))
SIMS_BUILD ?= $(SIMS_ROOT)/build
SIMS_DIR := $(SIMS_BUILD)/sims
SIMS_THREADS ?= 4
SIMS_TIMEOUT ?= 900
SIMS_LEVELS := fas_slice fas_sched fas_top
SIMS_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIMS_MACROS := $(wildcard $(SIMS_ROOT)/rtl/macros/*.v)
POPPY_SIM = timeout $(SIMS_TIMEOUT) poppy sim --threads $(SIMS_THREADS) --build-threads $(SIMS_THREADS) -nospecify

.PHONY: scan-shift reset-sim $(addprefix scan-shift-,$(SIMS_LEVELS)) $(addprefix reset-sim-,$(SIMS_LEVELS))

# Cell models
# The kit has Verilog of its RVT cells only. The LVT and SLVT cells have the
# same functions, so run-time copies with the suffix changed stand in for them.
SIMS_CELL_FILES := $(notdir $(wildcard $(SIMS_CELLS)/asap7sc7p5t_*.v)) empty.v
SIMS_CELL_COPIES := $(foreach vt,L SL,$(addprefix $(SIMS_DIR)/cells/$(vt)/,$(SIMS_CELL_FILES)))

$(SIMS_DIR)/cells/L/%.v: $(SIMS_CELLS)/%.v
	@mkdir -p $(@D)
	@sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(SIMS_DIR)/cells/SL/%.v: $(SIMS_CELLS)/%.v
	@mkdir -p $(@D)
	@sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

SIMS_CELL_LIST = $(addprefix -v ,$(addprefix $(SIMS_CELLS)/,$(SIMS_CELL_FILES)) $(SIMS_CELL_COPIES))

# Placed netlists and the logs in which the stitcher reported each chain
SCAN_NETLIST_fas_slice ?= $(SIMS_BUILD)/fas_slice/2_place.v
SCAN_NETLIST_fas_sched ?= $(SIMS_BUILD)/fas_sched/2_place.v
SCAN_NETLIST_fas_top ?= $(SIMS_DIR)/fas_top/2_place.v
SCAN_STITCH_fas_slice := $(SIMS_BUILD)/fas_slice/logs/global.log
SCAN_STITCH_fas_sched ?= $(SIMS_BUILD)/fas_sched/logs/global.log
SCAN_STITCH_fas_top := $(SIMS_BUILD)/fas_top/logs/place.log

# The top's placement writes no netlist, so it is written here from the
# placed database.
$(SIMS_DIR)/fas_top/2_place.v: $(SIMS_BUILD)/fas_top/2_place.odb
	@mkdir -p $(@D)
	@echo "fas_top: laypnr netlist of the placed top"
	@printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(@D)/write_netlist.tcl
	@laypnr -no_init -exit $(@D)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	  || { tail -20 $(@D)/write_netlist.log; exit 1; }

# Each part is listed once for every instance on the chain. The top's chain
# i runs through chain i of the four slices, the scheduler's, then its own.
SCAN_PARTS_fas_slice = $(SCAN_NETLIST_fas_slice):$(SCAN_STITCH_fas_slice)
SCAN_PARTS_fas_sched = $(SCAN_NETLIST_fas_sched):$(SCAN_STITCH_fas_sched)
SCAN_PARTS_fas_top = $(SCAN_NETLIST_fas_top):$(SCAN_STITCH_fas_top) \
	$(foreach slice,0 1 2 3,$(SCAN_PARTS_fas_slice)) $(SCAN_PARTS_fas_sched)
SCAN_SOURCES_fas_slice = $(SCAN_NETLIST_fas_slice)
SCAN_SOURCES_fas_sched = $(SCAN_NETLIST_fas_sched)
SCAN_SOURCES_fas_top = $(SCAN_NETLIST_fas_slice) $(SCAN_NETLIST_fas_sched) $(SCAN_NETLIST_fas_top)

# Scan shift of every chain of a placed level
scan-shift: $(addprefix scan-shift-,$(SIMS_LEVELS))

scan-shift-fas_top: $(SCAN_NETLIST_fas_top)
$(addprefix scan-shift-,$(SIMS_LEVELS)): scan-shift-%: $(SIMS_CELL_COPIES)
	@for file in $(SCAN_SOURCES_$*) $(SCAN_STITCH_$*); do \
	  test -f $$file || { echo "$*: $$file is missing (make -f tools/top.mk ci-flow)"; exit 1; }; done
	@rm -rf $(SIMS_DIR)/scan-$* && mkdir -p $(SIMS_DIR)/scan-$*
	@printf '%s\n' $(SIMS_CELL_LIST) $(addprefix -v ,$(SIMS_MACROS)) $(SCAN_SOURCES_$*) \
	  $(SIMS_ROOT)/scripts/scan_shift_tb.sv > $(SIMS_DIR)/scan-$*/files.f
	@echo "$*: poppy scan shift"
	@cd $(SIMS_DIR)/scan-$* && status=0 && checked=0 \
	  && { $(POPPY_SIM) -f files.f +define+DUT=$* --top scan_shift_tb > sim.log 2>&1 || status=$$?; } \
	  && { python3 $(SIMS_ROOT)/scripts/scan_shift.py --level $* --log sim.log \
	  $(addprefix --part ,$(SCAN_PARTS_$*)) > result.txt || checked=$$?; } && cat result.txt; \
	  if [ $$status -ne 0 ]; then echo "$*: poppy exited with $$status"; tail -5 sim.log; exit 1; fi; \
	  exit $$checked

# Case for make cases (tests/cases/scan_shift): the scheduler's placed netlist
# passes, and a copy with one flop skipped on its chain must fail on that
# chain's length. Both run in the scratch folder.
SCAN_CASE_DIR := $(SIMS_BUILD)/scratch-cases/scan_shift
SCAN_CASE_FLOP := g_bank[1].u_bank.write_mask[40]$$_DFF_P_
SCAN_CASE_SHIFT = $(MAKE) --no-print-directory -f $(SIMS_MK) scan-shift-fas_sched SIMS_DIR=$(SCAN_CASE_DIR)

.PHONY: scan-shift-case
scan-shift-case:
	@rm -rf $(SCAN_CASE_DIR) && mkdir -p $(SCAN_CASE_DIR)
	@python3 $(SIMS_ROOT)/tests/cases/scan_shift/skip_flop.py --netlist $(SCAN_NETLIST_fas_sched) \
	  --flop '$(SCAN_CASE_FLOP)' --out $(SCAN_CASE_DIR)/fas_sched.v
	@if $(SCAN_CASE_SHIFT) > $(SCAN_CASE_DIR)/good.log 2>&1; then \
	  echo "scan_shift/good: $(SCAN_NETLIST_fas_sched) passed ($$(tail -1 $(SCAN_CASE_DIR)/good.log))"; \
	  else echo "scan_shift/good: $(SCAN_NETLIST_fas_sched) failed"; tail -5 $(SCAN_CASE_DIR)/good.log; exit 1; fi
	@if $(SCAN_CASE_SHIFT) SCAN_NETLIST_fas_sched=$(SCAN_CASE_DIR)/fas_sched.v > $(SCAN_CASE_DIR)/skipped-flop.log 2>&1; then \
	  echo "scan_shift/skipped-flop: passed on its bad input"; exit 1; fi
	@found=$$(grep -m 1 -E "^chain [0-9]+: [0-9]+ flops shifted, [0-9]+ stitched$$" $(SCAN_CASE_DIR)/skipped-flop.log) \
	  && echo "scan_shift/skipped-flop: failed as expected: $$found" \
	  || { echo "scan_shift/skipped-flop: failed without the expected chain length"; tail -5 $(SCAN_CASE_DIR)/skipped-flop.log; exit 1; }

# Case on the spare tops (tests/cases/scan_shift): the routed 2.1 top, whose
# spare scan flops are all unused, and the routed 2.2 top, whose ECO stitched
# one into chain 1, pass. A copy of the 2.2 netlist with that flop's SI back
# on its group's tie net must fail on chain 1's length.
SCAN_CASE_SPARE_DIR := $(SCAN_CASE_DIR)-spare
# the scan flop that the 2.2 ECO used, as its edit chose it
SCAN_CASE_SPARE = $(shell grep -m 1 -E '^spare_[0-9]+_scan$$' $(SIMS_BUILD)/fas_top_status/8_status_used_spares.txt)
SCAN_CASE_SPARE_TOP ?= $(SIMS_BUILD)/fas_top_spare/7_eco.v
SCAN_CASE_SPARE_STITCH ?= $(SIMS_BUILD)/fas_top_spare/logs/place.log
SCAN_CASE_STATUS_TOP ?= $(SIMS_BUILD)/fas_top_status/8_status.v
SCAN_CASE_STATUS_STITCH ?= $(SIMS_BUILD)/fas_top_status/logs/edit.log
SCAN_CASE_TOP_SHIFT = $(MAKE) --no-print-directory -f $(SIMS_MK) scan-shift-fas_top SIMS_DIR=$(SCAN_CASE_SPARE_DIR) \
	SCAN_NETLIST_fas_slice=$(SIMS_BUILD)/fas_slice_spare/6_final.v SCAN_STITCH_fas_slice=$(SIMS_BUILD)/fas_slice_spare/logs/global.log \
	SCAN_NETLIST_fas_sched=$(SIMS_BUILD)/fas_sched_spare/6_final.v SCAN_STITCH_fas_sched=$(SIMS_BUILD)/fas_sched_spare/logs/global.log

.PHONY: scan-shift-case-spare
scan-shift-case-spare:
	@rm -rf $(SCAN_CASE_SPARE_DIR) && mkdir -p $(SCAN_CASE_SPARE_DIR)
	@sed -E '/ $(SCAN_CASE_SPARE) \(/,/\);/s/\.SI\([^)]*\)/.SI($(SCAN_CASE_SPARE:_scan=_low))/' $(SCAN_CASE_STATUS_TOP) \
	  > $(SCAN_CASE_SPARE_DIR)/fas_top-si-tied.v
	@grep -q '\.SI($(SCAN_CASE_SPARE:_scan=_low)));' $(SCAN_CASE_SPARE_DIR)/fas_top-si-tied.v \
	  || { echo "scan_shift/si-tied: no SI of $(SCAN_CASE_SPARE) in $(SCAN_CASE_STATUS_TOP)"; exit 1; }
	@for run in spare-top:$(SCAN_CASE_SPARE_TOP):$(SCAN_CASE_SPARE_STITCH) status-top:$(SCAN_CASE_STATUS_TOP):$(SCAN_CASE_STATUS_STITCH); do \
	  name=$${run%%:*}; netlist=$${run#*:}; stitch=$${netlist#*:}; netlist=$${netlist%%:*}; \
	  if $(SCAN_CASE_TOP_SHIFT) SCAN_NETLIST_fas_top=$$netlist SCAN_STITCH_fas_top=$$stitch > $(SCAN_CASE_SPARE_DIR)/$$name.log 2>&1; then \
	    echo "scan_shift/$$name: $$netlist passed ($$(tail -1 $(SCAN_CASE_SPARE_DIR)/$$name.log))"; \
	  else echo "scan_shift/$$name: $$netlist failed"; tail -8 $(SCAN_CASE_SPARE_DIR)/$$name.log; exit 1; fi; \
	done
	@if $(SCAN_CASE_TOP_SHIFT) SCAN_NETLIST_fas_top=$(SCAN_CASE_SPARE_DIR)/fas_top-si-tied.v SCAN_STITCH_fas_top=$(SCAN_CASE_STATUS_STITCH) \
	  > $(SCAN_CASE_SPARE_DIR)/si-tied.log 2>&1; then echo "scan_shift/si-tied: passed on its bad input"; exit 1; fi
	@found=$$(grep -m 1 -E "^chain 1: [0-9]+ flops shifted, [0-9]+ stitched$$" $(SCAN_CASE_SPARE_DIR)/si-tied.log) \
	  && echo "scan_shift/si-tied: failed as expected: $$found" \
	  || { echo "scan_shift/si-tied: failed without the expected chain length"; tail -5 $(SCAN_CASE_SPARE_DIR)/si-tied.log; exit 1; }

# Four-state reset of the RTL at each level. RESET_SIM_RTL may point at a
# copy of rtl/, to see the check fail.
RESET_SIM_RTL ?= $(SIMS_ROOT)/rtl
reset_sim_files = $(shell python3 -c "import json; print(' '.join(json.load(open('$(SIMS_ROOT)/designs/$(1).json'))['files']))")
# The design file of a level, which may name the files of a patched copy (the 2.1 top's)
RESET_SIM_DESIGN_fas_slice ?= fas_slice
RESET_SIM_DESIGN_fas_sched ?= fas_sched
RESET_SIM_DESIGN_fas_top ?= fas_top

reset-sim: $(addprefix reset-sim-,$(SIMS_LEVELS))

$(addprefix reset-sim-,$(SIMS_LEVELS)): reset-sim-%:
	@rm -rf $(SIMS_DIR)/reset-$* && mkdir -p $(SIMS_DIR)/reset-$*
	@python3 $(SIMS_ROOT)/scripts/reset_sim.py bench --top $* --rtl $(RESET_SIM_RTL)/$*.sv --out $(SIMS_DIR)/reset-$*/bench.sv
	@printf '%s\n' -v $(SIMS_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v -v $(SIMS_CELLS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
	  $(addprefix -v ,$(SIMS_MACROS)) \
	  $(addprefix $(RESET_SIM_RTL)/,$(notdir $(call reset_sim_files,$(RESET_SIM_DESIGN_$*)))) bench.sv > $(SIMS_DIR)/reset-$*/files.f
	@echo "$*: poppy reset, from an all-X start"
	@cd $(SIMS_DIR)/reset-$* && status=0 && checked=0 \
	  && { $(POPPY_SIM) -f files.f --top reset_sim_tb > sim.log 2>&1 || status=$$?; } \
	  && { python3 $(SIMS_ROOT)/scripts/reset_sim.py check --top $* --rtl $(RESET_SIM_RTL)/$*.sv \
	  --log sim.log > result.txt || checked=$$?; } && cat result.txt; \
	  if [ $$status -ne 0 ]; then echo "$*: poppy exited with $$status"; { grep -m 10 -A 1 "ERROR" sim.log || true; }; exit 1; fi; \
	  exit $$checked
