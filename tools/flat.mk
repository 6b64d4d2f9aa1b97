# Flat timing of the top with both partitions' netlists and parasitics, a
# laypnr session for each corner and mode, and TT in mode func for the clock
# latency that the integration notes publish. Include it from the top
# Makefile, or run it alone. Another top is given with its own netlist and
# SPEF, as FLAT_TOP_NETLIST and FLAT_TOP_SPEF.

FAS_FLAT_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
FAS_ROOT := $(patsubst %/tools/flat.mk,%,$(FAS_FLAT_MK))
FLOW_DIR := $(FAS_ROOT)/flow
BUILD_DIR ?= $(FAS_ROOT)/build
FLAT_DIR ?= $(BUILD_DIR)/flat
FLAT_SESSIONS := ss_func ff_func ss_shift ff_shift tt_func
LATENCY_SESSIONS := ss_func ff_func ss_shift ff_shift
FLAT_THREADS := 4

FLAT_TOP_NETLIST ?= $(BUILD_DIR)/fas_top/7_eco.v
FLAT_TOP_SPEF ?= $(BUILD_DIR)/fas_top/7_eco.spef
FLAT_SLICE_DIR ?= $(BUILD_DIR)/fas_slice
FLAT_SCHED_DIR ?= $(BUILD_DIR)/fas_sched

ifeq ($(FLAT_SESSION),)

# Two sessions side by side, four threads each
.PHONY: flat-timing flat-clock latency-window $(addprefix flat-,$(FLAT_SESSIONS))
flat-timing:
	@$(MAKE) --no-print-directory -j2 -f $(FAS_FLAT_MK) $(addprefix flat-,$(FLAT_SESSIONS))

$(addprefix flat-,$(FLAT_SESSIONS)): flat-%:
	@$(MAKE) --no-print-directory -f $(FAS_FLAT_MK) FLAT_SESSION=$* flat-session

# Insertion and flat skew against the clock targets, at SS and FF in mode func,
# with the release's list of names excused from the parasitics and endpoints
FLAT_WAIVERS ?= $(FAS_ROOT)/scripts/flat_waivers/$(shell cat $(FAS_ROOT)/VERSION).toml
flat-clock:
	@python3 $(FAS_ROOT)/scripts/check_clock.py --flat-dir $(FLAT_DIR) --waivers $(FLAT_WAIVERS)

# The sessions at SS and FF again, each moving every group's clock early and
# late until a path fails (flow/common/latency_window.tcl), and the windows
latency-window:
	@$(MAKE) --no-print-directory -j2 -f $(FAS_FLAT_MK) FLAT_LATENCY_WINDOW=1 $(addprefix flat-,$(LATENCY_SESSIONS))
	@python3 $(FAS_ROOT)/scripts/latency_window.py --flat-dir $(FLAT_DIR) > $(FLAT_DIR)/latency_windows.txt; \
	  status=$$?; cat $(FLAT_DIR)/latency_windows.txt; exit $$status

else

# Cell libraries of the session's corner, and the SRAMs' own from each partition
include $(FLOW_DIR)/common/config.mk
include $(FLOW_DIR)/fas_slice/config.mk
FLAT_SLICE_LEFS := $(ADDITIONAL_LEFS)
FLAT_SLICE_LIBS := $(ADDITIONAL_LIBS)
include $(FLOW_DIR)/fas_sched/config.mk
FLAT_SCHED_LEFS := $(ADDITIONAL_LEFS)
FLAT_SCHED_LIBS := $(ADDITIONAL_LIBS)

FLAT_CORNER := $(word 1,$(subst _, ,$(FLAT_SESSION)))
FLAT_MODE := $(word 2,$(subst _, ,$(FLAT_SESSION)))
FLAT_CORNER_LIBS := $(if $(filter ff,$(FLAT_CORNER)),$(BC_LIB_FILES),$(if $(filter tt,$(FLAT_CORNER)),$(TC_LIB_FILES),$(WC_LIB_FILES)))
FLAT_OUT := $(FLAT_DIR)/$(FLAT_SESSION)

.PHONY: flat-session
flat-session:
	@test -f "$(FLAT_TOP_NETLIST)" || { echo "flat timing: no top netlist $(FLAT_TOP_NETLIST)"; exit 1; }
	@for spef in "$(FLAT_TOP_SPEF)" $(FLAT_SLICE_DIR)/6_final.spef $(FLAT_SCHED_DIR)/6_final.spef; do \
	  test -s "$$spef" || { echo "flat timing: no SPEF at '$$spef', and no level is timed without its wires"; exit 1; }; \
	done
	@mkdir -p $(FLAT_OUT)
	@echo "flat timing: laypnr $(FLAT_SESSION)"
	@FLAT_CORNER=$(FLAT_CORNER) FLAT_MODE=$(FLAT_MODE) FLAT_OUT=$(FLAT_OUT) FLAT_LATENCY_WINDOW=$(FLAT_LATENCY_WINDOW) \
	FLAT_LEFS="$(TECH_LEF) $(SC_LEF) $(FLAT_SLICE_LEFS) $(FLAT_SCHED_LEFS)" \
	FLAT_LIBS="$(FLAT_CORNER_LIBS) $(FLAT_SLICE_LIBS) $(FLAT_SCHED_LIBS)" \
	FLAT_TOP_NETLIST=$(abspath $(FLAT_TOP_NETLIST)) FLAT_TOP_SPEF=$(abspath $(FLAT_TOP_SPEF)) \
	FLAT_SLICE_NETLIST=$(FLAT_SLICE_DIR)/6_final.v FLAT_SLICE_SPEF=$(FLAT_SLICE_DIR)/6_final.spef \
	FLAT_SCHED_NETLIST=$(FLAT_SCHED_DIR)/6_final.v FLAT_SCHED_SPEF=$(FLAT_SCHED_DIR)/6_final.spef \
	FLAT_SDC=$(FLOW_DIR)/constraints/fas_top_$(FLAT_MODE).sdc \
	laypnr -threads $(FLAT_THREADS) -exit $(FLOW_DIR)/common/flat_timing.tcl > $(FLAT_OUT)/flat.log 2>&1 \
	  || { tail -30 $(FLAT_OUT)/flat.log; exit 1; }
	@grep -E "^(setup_wns_ns|setup_tns_ns|hold_worst_slack_ns|insertion_max_ns|flat_skew_ns|narrowest_ps|narrowest_group) " $(FLAT_OUT)/summary.txt \
	  | sed 's/^/$(FLAT_SESSION): /'

endif
