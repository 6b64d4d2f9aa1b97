# Rules that call gatesyn and laypnr for the top level. Include it from the
# top Makefile, or run it alone: make -f tools/top.mk place-fas_top

FAS_TOP_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
FAS_ROOT := $(patsubst %/tools/top.mk,%,$(FAS_TOP_MK))
FLOW_DIR := $(FAS_ROOT)/flow
BUILD_DIR ?= $(FAS_ROOT)/build
THREADS ?= 4

include $(FLOW_DIR)/fas_top/config.mk

# A variant of the top (TOP_VARIANT) builds in a folder of its name, and its
# own settings (flow/VARIANT/config.mk) follow the top's.
TOP_VARIANT ?= fas_top
TOP_SLICE_LEVEL ?= fas_slice
TOP_SCHED_LEVEL ?= fas_sched
ifneq ($(wildcard $(FLOW_DIR)/$(TOP_VARIANT)/config.mk),)
include $(FLOW_DIR)/$(TOP_VARIANT)/config.mk
endif
TOP_FLOORPLAN_RULES ?= $(FLOW_DIR)/fas_top/floorplan.rules

TOP_RESULTS ?= $(BUILD_DIR)/$(TOP_VARIANT)
TOP_LOGS := $(TOP_RESULTS)/logs
TOP_SYNTH := $(TOP_RESULTS)/synth
TOP_NETLIST := $(TOP_SYNTH)/fas_top.v

.PHONY: synth-fas_top floorplan-fas_top place-fas_top early-def-fas_top top-partition-views FORCE_TOP
FORCE_TOP:

# A stage runs again when the content of its inputs changes, not their dates:
# each stage depends on a sum that is rewritten only when it differs.
# $(1): files whose content counts; $(2): words that count (settings, versions).
define top_stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

# Partition views come from the partitions' flow. With TOP_SLICE_VIEWS and
# TOP_SCHED_VIEWS pointed elsewhere, that flow is not called.
TOP_VIEW_FILES = $(TOP_SLICE_LEF) $(TOP_SCHED_LEF) $(TOP_SLICE_LIB_SS) $(TOP_SCHED_LIB_SS) $(TOP_SLICE_LIB_FF) $(TOP_SCHED_LIB_FF)
# Both partitions run side by side, at most two jobs at a time.
TOP_VIEW_STEPS = $(if $(filter $(BUILD_DIR)/$(TOP_SLICE_LEVEL)/views,$(TOP_SLICE_VIEWS)),views-$(TOP_SLICE_LEVEL)) \
	$(if $(filter $(BUILD_DIR)/$(TOP_SCHED_LEVEL)/views,$(TOP_SCHED_VIEWS)),views-$(TOP_SCHED_LEVEL))
top-partition-views:
	$(if $(strip $(TOP_VIEW_STEPS)),@$(MAKE) --no-print-directory -j2 -f $(FAS_ROOT)/tools/tools.mk $(TOP_VIEW_STEPS))

# Synthesis of the top's own logic

synth-fas_top: $(TOP_NETLIST)

TOP_SYNTH_INPUTS = $(FAS_ROOT)/tools/synth.tcl $(TOP_SDC) $(TOP_VERILOG_FILES) $(TOP_SLICE_LIB_SS) $(TOP_SCHED_LIB_SS)
TOP_SYNTH_WORDS = $(shell gatesyn --version) $(TOP_LIBS_SS) $(TOP_DONT_USE) $(TOP_BLACKBOXES) $(THREADS) $(TOP_DONT_TOUCH)

$(TOP_RESULTS)/synth.sum: top-partition-views FORCE_TOP
	$(call top_stamp,$(TOP_SYNTH_INPUTS),$(TOP_SYNTH_WORDS))

$(TOP_NETLIST): $(TOP_RESULTS)/synth.sum
	rm -rf $(TOP_SYNTH)
	mkdir -p $(TOP_SYNTH) $(TOP_LOGS)
	@echo "gatesyn fas_top"
	@SYNTH_TOP=fas_top SYNTH_OUT=$(TOP_SYNTH) SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(TOP_LIBS_SS) $(TOP_SLICE_LIB_SS) $(TOP_SCHED_LIB_SS)" SYNTH_LEFS="$(TOP_TECH_LEF) $(TOP_CELL_LEFS)" \
	SYNTH_DONT_USE="$(TOP_DONT_USE)" SYNTH_SOURCES="$(TOP_VERILOG_FILES)" SYNTH_SDC=$(TOP_SDC) \
	SYNTH_PARAMS= SYNTH_BLACKBOXES="$(TOP_BLACKBOXES)" SYNTH_DONT_TOUCH="$(TOP_DONT_TOUCH)" \
	gatesyn $(FAS_ROOT)/tools/synth.tcl > $(TOP_LOGS)/synth.log 2>&1 || { tail -20 $(TOP_LOGS)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(TOP_LOGS)/synth.log

# Layout stages, each from the database of the one before

TOP_LAYPNR_WORDS = $(shell laypnr --version) $(THREADS) $(TOP_VARIANT_ENV)
TOP_LAYOUT_ENV = TOP_RESULTS=$(TOP_RESULTS) TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) THREADS=$(THREADS) \
	PLATFORM_DIR=$(TOP_PLATFORM_DIR) TOP_TECH_LEF=$(TOP_TECH_LEF) TOP_CELL_LEFS="$(TOP_CELL_LEFS)" \
	TOP_LIBS_SS="$(TOP_LIBS_SS)" TOP_LIBS_FF="$(TOP_LIBS_FF)" TOP_DONT_USE="$(TOP_DONT_USE)" \
	TOP_SLICE_LEF=$(TOP_SLICE_LEF) TOP_SCHED_LEF=$(TOP_SCHED_LEF) \
	TOP_SLICE_LIB_SS=$(TOP_SLICE_LIB_SS) TOP_SCHED_LIB_SS=$(TOP_SCHED_LIB_SS) \
	TOP_SLICE_LIB_FF=$(TOP_SLICE_LIB_FF) TOP_SCHED_LIB_FF=$(TOP_SCHED_LIB_FF) TOP_VARIANT_SETTINGS=$(TOP_VARIANT_SETTINGS) $(TOP_VARIANT_ENV)
top_stage = echo "laypnr $(1)" && cd $(TOP_RESULTS) && $(TOP_LAYOUT_ENV) laypnr -threads $(THREADS) -exit $(FLOW_DIR)/fas_top/$(1).tcl \
	> $(TOP_LOGS)/$(1).log 2>&1 || { rm -f $@; tail -30 $(TOP_LOGS)/$(1).log; exit 1; }
TOP_COMMON_SCRIPTS = $(addprefix $(FLOW_DIR)/fas_top/,settings.tcl libraries.tcl config.mk) $(TOP_VARIANT_FILES)

TOP_FLOORPLAN_INPUTS = $(TOP_NETLIST) $(TOP_SDC) $(TOP_VIEW_FILES) $(TOP_COMMON_SCRIPTS) \
	$(addprefix $(FLOW_DIR)/fas_top/,floorplan.tcl pins.tcl pdn.tcl) $(FLOW_DIR)/common/scan_swap.tcl

$(TOP_RESULTS)/floorplan.sum: $(TOP_NETLIST) FORCE_TOP
	$(call top_stamp,$(TOP_FLOORPLAN_INPUTS),$(TOP_LAYPNR_WORDS))

floorplan-fas_top: $(TOP_RESULTS)/1_floorplan.def
$(TOP_RESULTS)/1_floorplan.def: $(TOP_RESULTS)/floorplan.sum
	mkdir -p $(TOP_LOGS) $(TOP_RESULTS)/reports
	@$(call top_stage,floorplan)
	@cat $(TOP_RESULTS)/reports/outline.txt

TOP_PLACE_INPUTS = $(TOP_RESULTS)/1_floorplan.def $(TOP_SDC) $(TOP_COMMON_SCRIPTS) $(addprefix $(FLOW_DIR)/fas_top/,place.tcl scan_stitch.tcl) \
	$(FLOW_DIR)/common/procs.tcl

$(TOP_RESULTS)/place.sum: $(TOP_RESULTS)/1_floorplan.def FORCE_TOP
	$(call top_stamp,$(TOP_PLACE_INPUTS),$(TOP_LAYPNR_WORDS))

place-fas_top: $(TOP_RESULTS)/2_place.def
$(TOP_RESULTS)/2_place.def: $(TOP_RESULTS)/place.sum
	@$(call top_stage,place)
	@cat $(TOP_RESULTS)/reports/2_place_summary.txt

# Clock tree, global and detailed routing, and the final layout with fill, each
# from the database of the one before. These stages time SS and FF together.
TOP_CORNER_SCRIPTS = $(TOP_COMMON_SCRIPTS) $(TOP_VIEW_FILES) $(FLOW_DIR)/fas_top/corners.tcl \
	$(addprefix $(FLOW_DIR)/common/,open.tcl report.tcl procs.tcl)

define top_layout_stage
$$(TOP_RESULTS)/$(1).sum: $$(TOP_RESULTS)/$(3).def FORCE_TOP
	$$(call top_stamp,$$(TOP_RESULTS)/$(3).def $$(TOP_SDC) $$(TOP_CORNER_SCRIPTS) \
	  $$(addprefix $$(FLOW_DIR)/fas_top/,$(1).tcl $(4)),$$(TOP_LAYPNR_WORDS))

.PHONY: $(1)-fas_top
$(1)-fas_top: $$(TOP_RESULTS)/$(2).def
$$(TOP_RESULTS)/$(2).def: $$(TOP_RESULTS)/$(1).sum
	@$$(call top_stage,$(1))
	@cat $$(TOP_RESULTS)/reports/$(2)_summary.txt
endef
$(eval $(call top_layout_stage,cts,3_cts,2_place,clock_trunk.tcl))
$(eval $(call top_layout_stage,groute,4_groute,3_cts))
$(eval $(call top_layout_stage,route,5_route,4_groute))
$(eval $(call top_layout_stage,final,6_final,5_route))

# Hold ECO on the routed top. It reads sign-off's parasitics of 6_final, which
# the project Makefile gets from a timing run of the sign-off command
# (ECO_SPEF_SS, ECO_SPEF_FF), and writes 7_eco, from which the GDS, the views
# and sign-off take the top.
TOP_FINAL := 7_eco
ECO_SIGNOFF_DIR = $(BUILD_DIR)/signoff/$(TOP_VARIANT)-route
ECO_SPEF_SS = $(ECO_SIGNOFF_DIR)/parasitics/SS.spef
ECO_SPEF_FF = $(ECO_SIGNOFF_DIR)/parasitics/FF.spef

$(TOP_RESULTS)/eco.sum: $(ECO_SPEF_SS) $(ECO_SPEF_FF) FORCE_TOP
	$(call top_stamp,$(TOP_RESULTS)/6_final.def $(ECO_SPEF_SS) $(ECO_SPEF_FF) $(TOP_SDC) $(TOP_CORNER_SCRIPTS) \
	  $(FLOW_DIR)/fas_top/eco.tcl,$(TOP_LAYPNR_WORDS))

.PHONY: eco-fas_top
eco-fas_top: $(TOP_RESULTS)/7_eco.def
$(TOP_RESULTS)/7_eco.def: $(TOP_RESULTS)/eco.sum
	@echo "laypnr eco" && cd $(TOP_RESULTS) && $(TOP_LAYOUT_ENV) ECO_SPEF_SS=$(ECO_SPEF_SS) ECO_SPEF_FF=$(ECO_SPEF_FF) \
	  laypnr -threads $(THREADS) -exit $(FLOW_DIR)/fas_top/eco.tcl > $(TOP_LOGS)/eco.log 2>&1 \
	  || { rm -f $@; tail -30 $(TOP_LOGS)/eco.log; exit 1; }
	@cat $(TOP_RESULTS)/reports/7_eco_route.txt $(TOP_RESULTS)/reports/7_eco_before_hold.txt $(TOP_RESULTS)/reports/7_eco_after_hold.txt

# GDS of the top, merged with the cells' and the partitions' layouts (KLayout)
TOP_GDS_FILES = $(foreach vt,L R SL,$(TOP_PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	$(BUILD_DIR)/$(TOP_SLICE_LEVEL)/6_final.gds $(BUILD_DIR)/$(TOP_SCHED_LEVEL)/6_final.gds

$(TOP_RESULTS)/gds.sum: $(TOP_RESULTS)/$(TOP_FINAL).def FORCE_TOP
	$(call top_stamp,$(TOP_RESULTS)/$(TOP_FINAL).def $(TOP_GDS_FILES) $(TOP_TECH_LEF) $(TOP_CELL_LEFS) \
	  $(TOP_SLICE_LEF) $(TOP_SCHED_LEF) $(FLOW_HOME)/util/def2stream.py $(FAS_ROOT)/scripts/gds_dates.py,$(shell klayout -v))

.PHONY: gds-fas_top
gds-fas_top: $(TOP_RESULTS)/$(TOP_FINAL).gds
$(TOP_RESULTS)/$(TOP_FINAL).gds: $(TOP_RESULTS)/gds.sum
	@echo "fas_top: klayout gds"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(TOP_RESULTS)/klayout.lyt --lef-files $(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(TOP_SLICE_LEF) $(TOP_SCHED_LEF) \
	  --reference-dir $(TOP_RESULTS)
	@cd $(TOP_RESULTS) && GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=fas_top \
	  -rd in_def=$(TOP_RESULTS)/$(TOP_FINAL).def -rd in_files="$(TOP_GDS_FILES)" -rd seal_file= \
	  -rd out_file=$(TOP_RESULTS)/$(TOP_FINAL).new.gds -rd tech_file=$(TOP_RESULTS)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_LOGS)/gds.log 2>&1 || { tail -20 $(TOP_LOGS)/gds.log; exit 1; }
	@python3 $(FAS_ROOT)/scripts/gds_dates.py $(TOP_RESULTS)/$(TOP_FINAL).new.gds > /dev/null
	@mv $(TOP_RESULTS)/$(TOP_FINAL).new.gds $@
	@grep -c "WARNING\|ERROR" $(TOP_LOGS)/gds.log | sed 's/^/fas_top: gds warnings and errors: /'

# Abstract and timing views of the routed top for the chip, one corner a
# session, from constraints without the driving cells
TOP_VIEW_CORNERS := ss ff tt
TOP_VIEW_LIBS_ss = $(TOP_LIBS_SS) $(TOP_SLICE_LIB_SS) $(TOP_SCHED_LIB_SS)
TOP_VIEW_LIBS_ff = $(TOP_LIBS_FF) $(TOP_SLICE_LIB_FF) $(TOP_SCHED_LIB_FF)
TOP_VIEW_LIBS_tt = $(call top_corner_libs,TT) $(TOP_SLICE_VIEWS)/fas_slice_tt.lib $(TOP_SCHED_VIEWS)/fas_sched_tt.lib

$(TOP_RESULTS)/views.sum: $(TOP_RESULTS)/$(TOP_FINAL).def FORCE_TOP
	$(call top_stamp,$(TOP_RESULTS)/$(TOP_FINAL).def $(TOP_SDC) $(TOP_COMMON_SCRIPTS) $(FLOW_DIR)/fas_top/views.tcl \
	  $(TOP_VIEW_LIBS_tt) $(TOP_VIEW_FILES),$(TOP_LAYPNR_WORDS))

.PHONY: views-fas_top
views-fas_top: $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_RESULTS)/views/fas_top_$(corner).lib)
$(TOP_RESULTS)/views/fas_top_%.lib: $(TOP_RESULTS)/views.sum
	@echo "fas_top: laypnr views $*"
	@mkdir -p $(TOP_RESULTS)/views
	@grep -v set_driving_cell $(TOP_SDC) > $(TOP_RESULTS)/views/fas_top_$*.sdc
	@cd $(TOP_RESULTS) && $(TOP_LAYOUT_ENV) VIEW_STAGE=$(TOP_FINAL) VIEW_CORNER=$* VIEW_LIBS="$(TOP_VIEW_LIBS_$*)" \
	  VIEW_SDC=$(TOP_RESULTS)/views/fas_top_$*.sdc laypnr -threads $(THREADS) -exit $(FLOW_DIR)/fas_top/views.tcl \
	  > $(TOP_LOGS)/views_$*.log 2>&1 || { tail -30 $(TOP_LOGS)/views_$*.log; exit 1; }

# The placed DEF is what signoff run --early reads for the top.
early-def-fas_top: $(TOP_RESULTS)/2_place.def

# Floorplan and scan targets of the placed top
.PHONY: check-floorplan-fas_top
check-floorplan-fas_top: $(TOP_RESULTS)/2_place.def
	@python3 $(FAS_ROOT)/scripts/check_floorplan.py --def $(TOP_RESULTS)/2_place.def \
	  --floorplan-def $(TOP_RESULTS)/1_floorplan.def --rules $(TOP_FLOORPLAN_RULES) \
	  --lef $(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(TOP_SLICE_LEF) $(TOP_SCHED_LEF) \
	  > $(TOP_RESULTS)/reports/check_floorplan.txt || { cat $(TOP_RESULTS)/reports/check_floorplan.txt; exit 1; }
	@tail -1 $(TOP_RESULTS)/reports/check_floorplan.txt | sed 's/^/fas_top: /'

# CI: both partitions through placement with their checks and eqcheck, side
# by side, then their views and the top through placement with its own
# floorplan check. The placed DEFs are what the early sign-off runs read.
.PHONY: ci-flow
# CI's partitions stop at placement, so the top reads their placed views.
ci-flow:
	@$(MAKE) --no-print-directory -j2 -f $(FAS_ROOT)/tools/tools.mk ci-$(TOP_SLICE_LEVEL) ci-$(TOP_SCHED_LEVEL)
	@$(MAKE) --no-print-directory -f $(FAS_TOP_MK) check-floorplan-fas_top VIEW_STAGE=2_place
