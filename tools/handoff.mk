# Stand-alone constraints of the routed top for the chip, and the checks of
# them and of the views, in laypnr timing sessions. Include it from the top
# Makefile after top.mk, or run it alone: make -f tools/handoff.mk handoff-check

ifndef FAS_TOP_MK
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))top.mk
endif

HANDOFF_CHECK_DIR ?= $(BUILD_DIR)/handoff-check
HANDOFF_SDC_DIR ?= $(FAS_ROOT)/flow/constraints/handoff
HANDOFF_RUN ?= handoff-01
HANDOFF_TOP_RUN ?= fas_top-08
HANDOFF_SESSIONS ?= func_ss func_tt func_ff shift_ss shift_tt shift_ff
HANDOFF_VIEW_CORNERS ?= ss ff
# The routed top that the views come from: the released 1.0 top by default
HANDOFF_RESULTS ?= $(TOP_RESULTS)
HANDOFF_STAGE ?= $(or $(TOP_FINAL),6_final)
HANDOFF_LEF ?= $(HANDOFF_RESULTS)/views/fas_top.lef

handoff_mode = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))

# One session of the routed top: $(1) session, $(2) constraints, $(3) output folder
define handoff_timing
	@mkdir -p $(3)
	@echo "handoff: laypnr $(1) $(notdir $(2))"
	@cd $(3) && HANDOFF_OUT=$(3) HANDOFF_DB=$(HANDOFF_RESULTS)/$(HANDOFF_STAGE).odb HANDOFF_SPEF=$(HANDOFF_RESULTS)/$(HANDOFF_STAGE).spef \
	  HANDOFF_LIBS="$(TOP_VIEW_LIBS_$(call handoff_corner,$(1)))" HANDOFF_SDC=$(2) \
	  laypnr -threads $(THREADS) -exit $(FLOW_DIR)/common/handoff_timing.tcl > $(3)/timing.log 2>&1 \
	  || { tail -20 $(3)/timing.log; exit 1; }
endef

.PHONY: handoff-sdc handoff-check handoff-sdc-check handoff-view-check
.PHONY: $(addprefix handoff-signoff-,$(HANDOFF_SESSIONS)) $(addprefix handoff-standalone-,$(HANDOFF_SESSIONS))

$(addprefix handoff-signoff-,$(HANDOFF_SESSIONS)): handoff-signoff-%:
	$(call handoff_timing,$*,$(FLOW_DIR)/constraints/fas_top_$(call handoff_mode,$*).sdc,$(HANDOFF_CHECK_DIR)/signoff/$*)

$(addprefix handoff-standalone-,$(HANDOFF_SESSIONS)): handoff-standalone-%:
	$(call handoff_timing,$*,$(abspath $(HANDOFF_SDC_DIR))/fas_top_$*.sdc,$(HANDOFF_CHECK_DIR)/standalone/$*)

# The stand-alone constraints, written anew into the project from the routed top
handoff-sdc: $(addprefix handoff-signoff-,$(HANDOFF_SESSIONS))
	python3 $(FAS_ROOT)/scripts/handoff_sdc.py --constraints $(FLOW_DIR)/constraints \
	  --sessions $(HANDOFF_CHECK_DIR)/signoff --run $(HANDOFF_RUN) --out $(HANDOFF_SDC_DIR) \
	  --source "$(patsubst $(FAS_ROOT)/%,%,$(HANDOFF_RESULTS))/$(HANDOFF_STAGE).odb and .spef of run $(HANDOFF_TOP_RUN)"

# Port slacks of the routed top, sign-off constraints against stand-alone ones
handoff-sdc-check: $(addprefix handoff-signoff-,$(HANDOFF_SESSIONS)) $(addprefix handoff-standalone-,$(HANDOFF_SESSIONS))
	python3 $(FAS_ROOT)/scripts/handoff_slack.py --signoff $(HANDOFF_CHECK_DIR)/signoff \
	  --standalone $(HANDOFF_CHECK_DIR)/standalone --sessions $(HANDOFF_SESSIONS) \
	  --report $(HANDOFF_CHECK_DIR)/slack.txt

# The block's LEF and Liberty in a wrapper with a register on every port, mode func
handoff-view-check: $(addprefix handoff-signoff-func_,$(HANDOFF_VIEW_CORNERS))
	@mkdir -p $(HANDOFF_CHECK_DIR)/views
	python3 $(FAS_ROOT)/scripts/handoff_views.py pins --lef $(HANDOFF_LEF)
	python3 $(FAS_ROOT)/scripts/handoff_views.py wrapper --lef $(HANDOFF_LEF) \
	  --out $(HANDOFF_CHECK_DIR)/views/fas_top_wrapper.v
	@for corner in $(HANDOFF_VIEW_CORNERS); do \
	  out=$(HANDOFF_CHECK_DIR)/views/$$corner; mkdir -p $$out; \
	  echo "handoff: laypnr wrapper $$corner"; \
	  libs="$(TOP_LIBS_SS)"; test $$corner = ff && libs="$(TOP_LIBS_FF)"; \
	  python3 $(FAS_ROOT)/scripts/handoff_views.py constraints --sdc $(abspath $(HANDOFF_SDC_DIR))/fas_top_func_$$corner.sdc \
	    --lef $(HANDOFF_LEF) --out $$out/wrapper.sdc || exit 1; \
	  ( cd $$out && HANDOFF_OUT=$$out HANDOFF_TECH_LEF=$(TOP_TECH_LEF) HANDOFF_LEFS="$(TOP_CELL_LEFS) $(HANDOFF_LEF)" \
	    HANDOFF_LIBS="$$libs $(HANDOFF_RESULTS)/views/fas_top_$$corner.lib" \
	    HANDOFF_NETLIST=$(HANDOFF_CHECK_DIR)/views/fas_top_wrapper.v HANDOFF_SDC=$$out/wrapper.sdc \
	    laypnr -threads $(THREADS) -exit $(FLOW_DIR)/common/handoff_wrapper.tcl > $$out/timing.log 2>&1 ) \
	    || { tail -20 $$out/timing.log; exit 1; }; \
	done
	python3 $(FAS_ROOT)/scripts/handoff_views.py budgets --corners $(HANDOFF_VIEW_CORNERS) \
	  --sdc-dir $(abspath $(HANDOFF_SDC_DIR)) --signoff $(HANDOFF_CHECK_DIR)/signoff \
	  --wrapper $(HANDOFF_CHECK_DIR)/views --report $(HANDOFF_CHECK_DIR)/views/budgets.txt

handoff-check:
	$(MAKE) --no-print-directory -f $(FAS_ROOT)/tools/handoff.mk handoff-sdc-check
	$(MAKE) --no-print-directory -f $(FAS_ROOT)/tools/handoff.mk handoff-view-check
