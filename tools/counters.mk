# Rules that call gatesyn, laypnr and eqcheck for release 1.1, the plane
# frame counters as an ECO on the released top (7_eco). Include it from the
# top Makefile after tools/top.mk and eco/counters.mk.

COUNTERS_RESULTS := $(BUILD_DIR)/fas_top_counters
COUNTERS_SYNTH := $(COUNTERS_RESULTS)/synth
COUNTERS_NETLIST := $(COUNTERS_SYNTH)/fas_top.v
COUNTERS_VERILOG_FILES = $(patsubst $(FAS_ROOT)/rtl/%,$(abspath $(COUNTERS_SOURCES))/rtl/%,$(TOP_VERILOG_FILES))
COUNTERS_START := $(TOP_RESULTS)/7_eco

# Synthesis of the patched top, with the 1.0 script and settings

$(COUNTERS_RESULTS)/synth.sum: top-partition-views counters-sources FORCE_TOP
	$(call top_stamp,$(TOP_SYNTH_INPUTS) $(COUNTERS_VERILOG_FILES),$(TOP_SYNTH_WORDS))

.PHONY: synth-fas_top_counters
synth-fas_top_counters: $(COUNTERS_NETLIST)
$(COUNTERS_NETLIST): $(COUNTERS_RESULTS)/synth.sum
	rm -rf $(COUNTERS_SYNTH)
	mkdir -p $(COUNTERS_SYNTH) $(COUNTERS_RESULTS)/logs
	@echo "gatesyn fas_top, patched"
	@SYNTH_TOP=fas_top SYNTH_OUT=$(COUNTERS_SYNTH) SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(TOP_LIBS_SS) $(TOP_SLICE_LIB_SS) $(TOP_SCHED_LIB_SS)" SYNTH_LEFS="$(TOP_TECH_LEF) $(TOP_CELL_LEFS)" \
	SYNTH_DONT_USE="$(TOP_DONT_USE)" SYNTH_SOURCES="$(COUNTERS_VERILOG_FILES)" SYNTH_SDC=$(TOP_SDC) \
	SYNTH_PARAMS= SYNTH_BLACKBOXES="$(TOP_BLACKBOXES)" \
	gatesyn $(FAS_ROOT)/tools/synth.tcl > $(COUNTERS_RESULTS)/logs/synth.log 2>&1 \
	  || { tail -20 $(COUNTERS_RESULTS)/logs/synth.log; exit 1; }
	@grep -h "FLOW-040" $(COUNTERS_RESULTS)/logs/synth.log

# The edits: cones of the new and changed registers, placed, clocked and on
# the scan chains, and the routed cells left without a load
COUNTERS_LIBS = $(TOP_LIBS_SS) $(TOP_SLICE_LIB_SS) $(TOP_SCHED_LIB_SS)
COUNTERS_EDIT_INPUTS = $(COUNTERS_START).v $(COUNTERS_START).def $(COUNTERS_NETLIST) $(COUNTERS_LIBS) \
	$(FAS_ROOT)/scripts/eco_cones.py
COUNTERS_EDIT_ARGS = --prefix counters_ --near u_crossbar. --far-unit u_ahb. \
	--register-master DFFHQNx1_ASAP7_75t_R --scan-master SDFHx1_ASAP7_75t_R --chains 4 --chain-source u_sched/scan_out \
	--keep-after "u_reset.u_sync.first_stage*"

$(COUNTERS_RESULTS)/edits.sum: $(COUNTERS_NETLIST) $(COUNTERS_START).def FORCE_TOP
	$(call top_stamp,$(COUNTERS_EDIT_INPUTS),$(COUNTERS_EDIT_ARGS))

$(COUNTERS_RESULTS)/edits.tcl: $(COUNTERS_RESULTS)/edits.sum
	python3 $(FAS_ROOT)/scripts/eco_cones.py --routed $(COUNTERS_START).v --routed-def $(COUNTERS_START).def \
	  --patched $(COUNTERS_NETLIST) --liberty $(COUNTERS_LIBS) $(COUNTERS_EDIT_ARGS) \
	  --tcl $@.new --names $(COUNTERS_RESULTS)/names.txt
	mv $@.new $@

# The ECO stage on the released top's database
$(COUNTERS_RESULTS)/counters.sum: $(COUNTERS_RESULTS)/edits.tcl FORCE_TOP
	$(call top_stamp,$(COUNTERS_START).odb $(COUNTERS_RESULTS)/edits.tcl $(TOP_SDC) $(TOP_CORNER_SCRIPTS) \
	  $(FLOW_DIR)/fas_top/counters.tcl,$(TOP_LAYPNR_WORDS))

.PHONY: counters-fas_top
counters-fas_top: $(COUNTERS_RESULTS)/8_counters.def
$(COUNTERS_RESULTS)/8_counters.def: $(COUNTERS_RESULTS)/counters.sum
	@mkdir -p $(COUNTERS_RESULTS)/reports $(COUNTERS_RESULTS)/logs
	@echo "laypnr counters" && cd $(COUNTERS_RESULTS) && $(TOP_LAYOUT_ENV) TOP_RESULTS=$(COUNTERS_RESULTS) \
	  COUNTERS_START=$(COUNTERS_START).odb COUNTERS_EDITS=$(COUNTERS_RESULTS)/edits.tcl \
	  laypnr -threads $(THREADS) -exit $(FLOW_DIR)/fas_top/counters.tcl > $(COUNTERS_RESULTS)/logs/counters.log 2>&1 \
	  || { rm -f $@; tail -30 $(COUNTERS_RESULTS)/logs/counters.log; exit 1; }
	@grep "^ECO round\|^scan:" $(COUNTERS_RESULTS)/logs/counters.log
	@cat $(COUNTERS_RESULTS)/reports/8_counters_route.txt

# GDS, merged with the cells' and the partitions' layouts (KLayout)
$(COUNTERS_RESULTS)/gds.sum: $(COUNTERS_RESULTS)/8_counters.def FORCE_TOP
	$(call top_stamp,$(COUNTERS_RESULTS)/8_counters.def $(TOP_GDS_FILES) $(TOP_TECH_LEF) $(TOP_CELL_LEFS) \
	  $(TOP_SLICE_LEF) $(TOP_SCHED_LEF) $(FLOW_HOME)/util/def2stream.py $(FAS_ROOT)/scripts/gds_dates.py,$(shell klayout -v))

.PHONY: gds-fas_top_counters
gds-fas_top_counters: $(COUNTERS_RESULTS)/8_counters.gds
$(COUNTERS_RESULTS)/8_counters.gds: $(COUNTERS_RESULTS)/gds.sum
	@echo "fas_top_counters: klayout gds"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(COUNTERS_RESULTS)/klayout.lyt --lef-files $(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(TOP_SLICE_LEF) $(TOP_SCHED_LEF) \
	  --reference-dir $(COUNTERS_RESULTS)
	@cd $(COUNTERS_RESULTS) && GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=fas_top \
	  -rd in_def=$(COUNTERS_RESULTS)/8_counters.def -rd in_files="$(TOP_GDS_FILES)" -rd seal_file= \
	  -rd out_file=$(COUNTERS_RESULTS)/8_counters.new.gds -rd tech_file=$(COUNTERS_RESULTS)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(COUNTERS_RESULTS)/logs/gds.log 2>&1 \
	  || { tail -20 $(COUNTERS_RESULTS)/logs/gds.log; exit 1; }
	@python3 $(FAS_ROOT)/scripts/gds_dates.py $(COUNTERS_RESULTS)/8_counters.new.gds > /dev/null
	@mv $(COUNTERS_RESULTS)/8_counters.new.gds $@
	@grep -c "WARNING\|ERROR" $(COUNTERS_RESULTS)/logs/gds.log | sed 's/^/fas_top_counters: gds warnings and errors: /'

# Abstract and timing views of the 1.1 top, one corner a session
$(COUNTERS_RESULTS)/views.sum: $(COUNTERS_RESULTS)/8_counters.def FORCE_TOP
	$(call top_stamp,$(COUNTERS_RESULTS)/8_counters.def $(TOP_SDC) $(TOP_COMMON_SCRIPTS) $(FLOW_DIR)/fas_top/views.tcl \
	  $(TOP_VIEW_LIBS_tt) $(TOP_VIEW_FILES),$(TOP_LAYPNR_WORDS))

.PHONY: views-fas_top_counters
views-fas_top_counters: $(foreach corner,$(TOP_VIEW_CORNERS),$(COUNTERS_RESULTS)/views/fas_top_$(corner).lib)
$(COUNTERS_RESULTS)/views/fas_top_%.lib: $(COUNTERS_RESULTS)/views.sum
	@echo "fas_top_counters: laypnr views $*"
	@mkdir -p $(COUNTERS_RESULTS)/views $(COUNTERS_RESULTS)/logs
	@grep -v set_driving_cell $(TOP_SDC) > $(COUNTERS_RESULTS)/views/fas_top_$*.sdc
	@cd $(COUNTERS_RESULTS) && $(TOP_LAYOUT_ENV) TOP_RESULTS=$(COUNTERS_RESULTS) VIEW_STAGE=8_counters VIEW_CORNER=$* \
	  VIEW_LIBS="$(TOP_VIEW_LIBS_$*)" VIEW_SDC=$(COUNTERS_RESULTS)/views/fas_top_$*.sdc \
	  laypnr -threads $(THREADS) -exit $(FLOW_DIR)/fas_top/views.tcl \
	  > $(COUNTERS_RESULTS)/logs/views_$*.log 2>&1 || { tail -30 $(COUNTERS_RESULTS)/logs/views_$*.log; exit 1; }

# Equivalence of the ECO's netlist with the patched RTL, scan held off
COUNTERS_EQ_DIR := $(COUNTERS_RESULTS)/eqcheck_8_counters
$(COUNTERS_RESULTS)/eqcheck.sum: $(COUNTERS_RESULTS)/8_counters.def FORCE_TOP
	$(call top_stamp,$(COUNTERS_RESULTS)/8_counters.v $(COUNTERS_NETLIST) $(FAS_ROOT)/tools/eqcheck_job.py,\
	  $(shell eqcheck --version) $(THREADS))

.PHONY: equivalence-fas_top_counters
equivalence-fas_top_counters: $(COUNTERS_EQ_DIR)/passed
$(COUNTERS_EQ_DIR)/passed: $(COUNTERS_RESULTS)/eqcheck.sum
	@echo "fas_top_counters: eqcheck 8_counters"
	@rm -rf $(COUNTERS_EQ_DIR)
	@mkdir -p $(COUNTERS_EQ_DIR)/in
	@cp -r $(COUNTERS_SYNTH)/stages $(COUNTERS_EQ_DIR)/in/stages
	@python3 $(FAS_ROOT)/tools/eqcheck_job.py --top fas_top --folder $(COUNTERS_EQ_DIR) \
	  --reference $(COUNTERS_SYNTH)/fas_top.ref.v --findings $(COUNTERS_SYNTH)/fas_top.ref.findings \
	  --netlist $(COUNTERS_RESULTS)/8_counters.v --remove-port scan_out --constant scan_en=0 \
	  --threads $(THREADS) $(addprefix --lib ,$(TOP_LIBS_SS) $(TOP_SLICE_LIB_SS) $(TOP_SCHED_LIB_SS))
	@cd $$(readlink -f $(COUNTERS_EQ_DIR)) && eqcheck --config job.yaml > $(COUNTERS_RESULTS)/logs/eqcheck.log 2>&1 \
	  || { tail -20 $(COUNTERS_RESULTS)/logs/eqcheck.log; exit 1; }
	@grep -o "Verdict: [A-Z]* (exit [0-9])" $(COUNTERS_RESULTS)/logs/eqcheck.log
	@touch $@
