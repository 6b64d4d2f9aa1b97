# Rules that call gatesyn, laypnr and eqcheck for the partitions. Include it
# from the top Makefile, or run it alone: make -f tools/tools.mk place-fas_slice

FAS_TOOLS_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
FAS_ROOT := $(patsubst %/tools/tools.mk,%,$(FAS_TOOLS_MK))
FLOW_DIR := $(FAS_ROOT)/flow
BUILD_DIR ?= $(FAS_ROOT)/build
THREADS ?= 4
PARTITIONS := fas_slice fas_sched fas_sched_narrow fas_slice_spare fas_sched_spare fas_slice_fix fas_sched_fix \
	fas_sched_credit
PARTITION_STEPS := synth floorplan global place cts groute route final gds views equivalence ci

ifeq ($(LEVEL),)

# Entry points: STEP-LEVEL runs one step of one level in a make of its own.
define partition_step
.PHONY: $(1)-$(2)
$(1)-$(2):
	@$$(MAKE) --no-print-directory -f $$(FAS_TOOLS_MK) LEVEL=$(2) $(1)
endef
$(foreach level,$(PARTITIONS),$(foreach step,$(PARTITION_STEPS),$(eval $(call partition_step,$(step),$(level)))))

.PHONY: ci-partitions
ci-partitions: ci-fas_slice ci-fas_sched

else

include $(FLOW_DIR)/common/config.mk
include $(FLOW_DIR)/$(LEVEL)/config.mk
export FAS_ROOT FLOW_DIR
export NUM_CORES := $(THREADS)
export RESULTS_DIR := $(BUILD_DIR)/$(LEVEL)
export REPORTS_DIR := $(RESULTS_DIR)/reports
LOG_DIR := $(RESULTS_DIR)/logs
# A level that shares another's netlist (SYNTH_LEVEL) takes it from that
# level's synthesis, which runs in a make of its own.
SYNTH_DIR := $(BUILD_DIR)/$(or $(SYNTH_LEVEL),$(LEVEL))/synth
export NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).v

.PHONY: synth floorplan global place cts groute route final gds views equivalence ci FORCE
FORCE:

# A stage runs again when the content of its inputs changes, not their dates:
# each stage depends on a sum that is rewritten only when it differs.
# $(1): files whose content counts; $(2): words that count (settings, versions).
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(LEVEL): $(basename $(notdir $@)) inputs changed"; fi
endef

# Synthesis

synth: $(NETLIST)

SYNTH_INPUTS = $(FAS_ROOT)/tools/synth.tcl $(SDC_FILE) $(VERILOG_FILES)
SYNTH_WORDS = $(shell gatesyn --version) $(THREADS) $(LIB_FILES) $(ADDITIONAL_LIBS) $(DONT_USE_CELLS) \
	$(SYNTH_PARAMS) $(SYNTH_BLACKBOXES)

$(RESULTS_DIR)/synth.sum: FORCE
	$(call content_stamp,$(SYNTH_INPUTS),$(SYNTH_WORDS))

ifneq ($(SYNTH_LEVEL),)
$(NETLIST): FORCE
	@$(MAKE) --no-print-directory -f $(FAS_TOOLS_MK) LEVEL=$(SYNTH_LEVEL) synth
else
$(NETLIST): $(RESULTS_DIR)/synth.sum
	@echo "$(LEVEL): gatesyn"
	@rm -rf $(SYNTH_DIR)
	@mkdir -p $(SYNTH_DIR) $(LOG_DIR)
	@SYNTH_TOP=$(DESIGN_NAME) SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(LIB_FILES) $(ADDITIONAL_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	SYNTH_DONT_USE="$(DONT_USE_CELLS)" SYNTH_SOURCES="$(VERILOG_FILES)" SYNTH_SDC=$(SDC_FILE) \
	SYNTH_PARAMS="$(SYNTH_PARAMS)" SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" \
	gatesyn $(FAS_ROOT)/tools/synth.tcl > $(LOG_DIR)/synth.log 2>&1 || { tail -20 $(LOG_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(LOG_DIR)/synth.log
endif

# Layout stages, each from the database of the one before

LAYPNR_WORDS = $(shell laypnr --version) $(THREADS)
run_stage = echo "$(LEVEL): laypnr $(1)" && cd $(RESULTS_DIR) \
	&& laypnr -threads $(THREADS) -exit $(FLOW_DIR)/common/$(1).tcl > $(LOG_DIR)/$(1).log 2>&1 \
	|| { tail -30 $(LOG_DIR)/$(1).log; exit 1; }
# A level's settings may include another level's (LEVEL_BASE_SETTINGS).
LEVEL_SETTINGS = $(FLOW_DIR)/common/config.mk $(FLOW_DIR)/$(LEVEL)/config.mk $(LEVEL_BASE_SETTINGS)

FLOORPLAN_INPUTS = $(NETLIST) $(SDC_FILE) $(LEVEL_SETTINGS) $(MACRO_PLACEMENT_TCL) $(IO_PLACEMENT_TCL) \
	$(addprefix $(FLOW_DIR)/common/,open.tcl floorplan.tcl macro_grid.tcl scan_swap.tcl pdn.tcl)

$(RESULTS_DIR)/floorplan.sum: $(NETLIST) FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS),$(LAYPNR_WORDS))

floorplan: $(RESULTS_DIR)/1_floorplan.def
$(RESULTS_DIR)/1_floorplan.def: $(RESULTS_DIR)/floorplan.sum
	@mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	@$(call run_stage,floorplan)
	@cat $(REPORTS_DIR)/outline.txt

GLOBAL_INPUTS = $(RESULTS_DIR)/1_floorplan.def $(LEVEL_SETTINGS) \
	$(addprefix $(FLOW_DIR)/common/,open.tcl global.tcl scan_stitch.tcl procs.tcl checks.tcl) \
	$(if $(SPARE_PITCH),$(FLOW_DIR)/common/spares.tcl)

$(RESULTS_DIR)/global.sum: $(RESULTS_DIR)/1_floorplan.def FORCE
	$(call content_stamp,$(GLOBAL_INPUTS),$(LAYPNR_WORDS))

global: $(RESULTS_DIR)/2_1_global.def
$(RESULTS_DIR)/2_1_global.def: $(RESULTS_DIR)/global.sum
	@$(call run_stage,global)
	@cat $(REPORTS_DIR)/checks.txt

PLACE_INPUTS = $(RESULTS_DIR)/2_1_global.def $(LEVEL_SETTINGS) $(addprefix $(FLOW_DIR)/common/,open.tcl place.tcl report.tcl)

$(RESULTS_DIR)/place.sum: $(RESULTS_DIR)/2_1_global.def FORCE
	$(call content_stamp,$(PLACE_INPUTS),$(LAYPNR_WORDS))

place: $(RESULTS_DIR)/PLACED.def
$(RESULTS_DIR)/2_place.def: $(RESULTS_DIR)/place.sum
	@$(call run_stage,place)
	@cat $(REPORTS_DIR)/place_summary.txt

# The name that the early sign-off run reads
$(RESULTS_DIR)/PLACED.def: $(RESULTS_DIR)/2_place.def
	@cp $< $@

# Clock tree, global and detailed routing, and the final layout with fill,
# each from the database of the one before. A stage runs both corners.
# $(1): step and script, $(2): its result, $(3): the result it starts from

define layout_stage
$$(RESULTS_DIR)/$(1).sum: $$(RESULTS_DIR)/$(3).def FORCE
	$$(call content_stamp,$$(RESULTS_DIR)/$(3).def $$(SDC_FILE) $$(LEVEL_SETTINGS) \
	  $$(addprefix $$(FLOW_DIR)/common/,open.tcl report.tcl procs.tcl $(1).tcl),$$(LAYPNR_WORDS))

$(1): $$(RESULTS_DIR)/$(2).def
$$(RESULTS_DIR)/$(2).def: $$(RESULTS_DIR)/$(1).sum
	@$$(call run_stage,$(1))
	@cat $$(REPORTS_DIR)/$(2)_summary.txt
endef
$(eval $(call layout_stage,cts,3_cts,2_place))
$(eval $(call layout_stage,groute,4_groute,3_cts))
$(eval $(call layout_stage,route,5_route,4_groute))
$(eval $(call layout_stage,final,6_final,5_route))

# GDS of the final DEF merged with the kit's cell layouts (KLayout). The
# register files have no layout, so they stay empty cells. The technology
# file names its LEFs relative to the DEF's folder.
GDS_FILES = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(RESULTS_DIR)/gds.sum: $(RESULTS_DIR)/6_final.def FORCE
	$(call content_stamp,$(RESULTS_DIR)/6_final.def $(GDS_FILES) $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  $(FLOW_HOME)/util/def2stream.py $(FAS_ROOT)/scripts/gds_dates.py,$(shell klayout -v))

gds: $(RESULTS_DIR)/6_final.gds
$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/gds.sum
	@echo "$(LEVEL): klayout gds"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(RESULTS_DIR)/klayout.lyt --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --reference-dir $(RESULTS_DIR)
	@cd $(RESULTS_DIR) && GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(RESULTS_DIR)/6_final.def -rd in_files="$(GDS_FILES)" -rd seal_file= \
	  -rd out_file=$(RESULTS_DIR)/6_final.new.gds -rd tech_file=$(RESULTS_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOG_DIR)/gds.log 2>&1 || { tail -20 $(LOG_DIR)/gds.log; exit 1; }
	@python3 $(FAS_ROOT)/scripts/gds_dates.py $(RESULTS_DIR)/6_final.new.gds > /dev/null
	@mv $(RESULTS_DIR)/6_final.new.gds $@
	@grep -c "WARNING\|ERROR" $(LOG_DIR)/gds.log | sed 's/^/$(LEVEL): gds warnings and errors: /'

# Abstract and timing views for the top, one corner a session, from
# constraints without the driving cells, which would count into every arc

VIEW_STAGE ?= 6_final
VIEW_DIR := $(RESULTS_DIR)/views
VIEW_SPEF = $(if $(filter 6_final,$(VIEW_STAGE)),$(RESULTS_DIR)/6_final.spef)
VIEW_CORNERS := ss ff tt
VIEW_LIBS_ss = $(WC_LIB_FILES)
VIEW_LIBS_ff = $(BC_LIB_FILES)
VIEW_LIBS_tt = $(TC_LIB_FILES)

$(RESULTS_DIR)/views.sum: $(RESULTS_DIR)/$(VIEW_STAGE).def FORCE
	$(call content_stamp,$(RESULTS_DIR)/$(VIEW_STAGE).def $(SDC_FILE) $(LEVEL_SETTINGS) \
	  $(FLOW_DIR)/common/open.tcl $(FLOW_DIR)/common/views.tcl,$(LAYPNR_WORDS) $(VIEW_STAGE))

views: $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN_NAME)_$(corner).lib)
$(VIEW_DIR)/$(DESIGN_NAME)_%.lib: $(RESULTS_DIR)/views.sum
	@echo "$(LEVEL): laypnr views $*"
	@mkdir -p $(VIEW_DIR)
	@grep -v set_driving_cell $(SDC_FILE) > $(VIEW_DIR)/$(DESIGN_NAME)_$*.sdc
	@cd $(RESULTS_DIR) && VIEW_CORNER=$* VIEW_DB=$(RESULTS_DIR)/$(VIEW_STAGE).odb VIEW_SPEF=$(VIEW_SPEF) \
	LIB_FILES="$(VIEW_LIBS_$*)" \
	SDC_FILE=$(VIEW_DIR)/$(DESIGN_NAME)_$*.sdc laypnr -threads $(THREADS) -exit $(FLOW_DIR)/common/views.tcl \
	> $(LOG_DIR)/views_$*.log 2>&1 || { tail -30 $(LOG_DIR)/views_$*.log; exit 1; }

# Equivalence of a placed netlist with the RTL, scan held off and the scan
# outputs taken off both sides. The reference and the stages that guide the
# proof come from the synthesis run. eqcheck refuses paths through links, so
# it runs in the real folder with its inputs one folder below.

EQ_STAGE ?= 2_1_global
EQ_DIR := $(RESULTS_DIR)/eqcheck_$(EQ_STAGE)

$(RESULTS_DIR)/eqcheck_$(EQ_STAGE).sum: $(RESULTS_DIR)/$(EQ_STAGE).def FORCE
	$(call content_stamp,$(RESULTS_DIR)/$(EQ_STAGE).v $(NETLIST) $(FAS_ROOT)/tools/eqcheck_job.py,\
	  $(shell eqcheck --version) $(THREADS))

equivalence: $(EQ_DIR)/passed
$(EQ_DIR)/passed: $(RESULTS_DIR)/eqcheck_$(EQ_STAGE).sum
	@echo "$(LEVEL): eqcheck $(EQ_STAGE)"
	@rm -rf $(EQ_DIR)
	@mkdir -p $(EQ_DIR)/in
	@cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	@python3 $(FAS_ROOT)/tools/eqcheck_job.py --top $(DESIGN_NAME) --folder $(EQ_DIR) \
	  --reference $(SYNTH_DIR)/$(DESIGN_NAME).ref.v --findings $(SYNTH_DIR)/$(DESIGN_NAME).ref.findings \
	  --netlist $(RESULTS_DIR)/$(EQ_STAGE).v --remove-port scan_out --constant scan_en=0 \
	  --threads $(THREADS) $(addprefix --lib ,$(LIB_FILES) $(ADDITIONAL_LIBS))
	@cd $$(readlink -f $(EQ_DIR)) && eqcheck --config job.yaml > $(LOG_DIR)/eqcheck_$(EQ_STAGE).log 2>&1 \
	  || { tail -20 $(LOG_DIR)/eqcheck_$(EQ_STAGE).log; exit 1; }
	@grep -o "Verdict: [A-Z]* (exit [0-9])" $(LOG_DIR)/eqcheck_$(EQ_STAGE).log
	@touch $@

# CI: the flow through global placement with its checks, equivalence of
# that netlist with the RTL, the legal placement (PLACED.def) for the early
# sign-off run, and the floorplan check on it

ci: $(RESULTS_DIR)/2_1_global.def $(EQ_DIR)/passed $(RESULTS_DIR)/PLACED.def
	@python3 $(FAS_ROOT)/scripts/check_floorplan.py --def $(RESULTS_DIR)/PLACED.def \
	  --floorplan-def $(RESULTS_DIR)/1_floorplan.def --rules $(FLOW_DIR)/$(LEVEL)/floorplan.rules \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --settings $(LEVEL_SETTINGS) \
	  > $(REPORTS_DIR)/check_floorplan.txt || { cat $(REPORTS_DIR)/check_floorplan.txt; exit 1; }
	@tail -1 $(REPORTS_DIR)/check_floorplan.txt | sed 's/^/$(LEVEL): /'

endif
