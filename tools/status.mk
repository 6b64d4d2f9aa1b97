# Rules that call gatesyn, laypnr and eqcheck for release 2.2, the bus-error
# status bit and version 0x02 as a metal-only ECO on the 2.1 top (7_eco).
# Include it from the top Makefile after tools/top.mk and eco/status.mk, with
# TOP_VARIANT at fas_top_spare.

STATUS_RESULTS := $(BUILD_DIR)/fas_top_status
STATUS_SYNTH := $(STATUS_RESULTS)/synth
STATUS_NETLIST := $(STATUS_SYNTH)/fas_top.v
STATUS_VERILOG_FILES = $(patsubst $(abspath $(SPARE_SOURCES))/rtl/%,$(abspath $(STATUS_SOURCES))/rtl/%,$(TOP_VERILOG_FILES))
STATUS_START := $(TOP_RESULTS)/7_eco
STATUS_LIBS = $(TOP_LIBS_SS) $(TOP_SLICE_LIB_SS) $(TOP_SCHED_LIB_SS)
STATUS_SCRIPTS = $(TOP_CORNER_SCRIPTS) $(FLOW_DIR)/fas_top_status/settings.tcl
STATUS_LAYOUT_ENV = $(TOP_LAYOUT_ENV) TOP_RESULTS=$(STATUS_RESULTS) TOP_VARIANT_SETTINGS=$(FLOW_DIR)/fas_top_status/settings.tcl

# Synthesis of the 2.2 RTL with the 2.1 top's script and settings, the
# reference of the edited netlist

$(STATUS_RESULTS)/synth.sum: top-partition-views status-sources FORCE_TOP
	$(call top_stamp,$(TOP_SYNTH_INPUTS) $(STATUS_VERILOG_FILES),$(TOP_SYNTH_WORDS))

.PHONY: synth-fas_top_status
synth-fas_top_status: $(STATUS_NETLIST)
$(STATUS_NETLIST): $(STATUS_RESULTS)/synth.sum
	rm -rf $(STATUS_SYNTH)
	mkdir -p $(STATUS_SYNTH) $(STATUS_RESULTS)/logs
	@echo "gatesyn fas_top, 2.2"
	@SYNTH_TOP=fas_top SYNTH_OUT=$(STATUS_SYNTH) SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(STATUS_LIBS)" SYNTH_LEFS="$(TOP_TECH_LEF) $(TOP_CELL_LEFS)" \
	SYNTH_DONT_USE="$(TOP_DONT_USE)" SYNTH_SOURCES="$(STATUS_VERILOG_FILES)" SYNTH_SDC=$(TOP_SDC) \
	SYNTH_PARAMS= SYNTH_BLACKBOXES="$(TOP_BLACKBOXES)" SYNTH_DONT_TOUCH="$(TOP_DONT_TOUCH)" \
	gatesyn $(FAS_ROOT)/tools/synth.tcl > $(STATUS_RESULTS)/logs/synth.log 2>&1 \
	  || { tail -20 $(STATUS_RESULTS)/logs/synth.log; exit 1; }
	@grep -h "FLOW-040" $(STATUS_RESULTS)/logs/synth.log

# The spare map of the 2.1 top, from which the edit takes its cells
STATUS_SPARE_MAP := $(STATUS_RESULTS)/base_spares.tsv
STATUS_MAP_LEFS = $(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(TOP_SLICE_LEF) $(TOP_SCHED_LEF)
$(STATUS_RESULTS)/map.sum: $(STATUS_START).def FORCE_TOP
	$(call top_stamp,$(STATUS_START).def $(STATUS_MAP_LEFS) $(FAS_ROOT)/scripts/check_spares.py,)
$(STATUS_SPARE_MAP): $(STATUS_RESULTS)/map.sum
	@mkdir -p $(STATUS_RESULTS)/reports
	python3 $(FAS_ROOT)/scripts/check_spares.py --kind top --def $(STATUS_START).def --lef $(STATUS_MAP_LEFS) \
	  --map $@.new > $(STATUS_RESULTS)/reports/base_spares.txt || { cat $(STATUS_RESULTS)/reports/base_spares.txt; exit 1; }
	mv $@.new $@

# The edit, on the 2.1 top's database with sign-off's parasitics of it
# (STATUS_SPEF_SS, STATUS_SPEF_FF, from the project Makefile)
$(STATUS_RESULTS)/edit.sum: $(STATUS_SPARE_MAP) $(STATUS_SPEF_SS) $(STATUS_SPEF_FF) FORCE_TOP
	$(call top_stamp,$(STATUS_START).odb $(STATUS_SPARE_MAP) $(STATUS_SPEF_SS) $(STATUS_SPEF_FF) $(TOP_SDC) \
	  $(STATUS_SCRIPTS) $(FLOW_DIR)/fas_top_status/edit.tcl,$(TOP_LAYPNR_WORDS))

.PHONY: edit-fas_top_status
edit-fas_top_status: $(STATUS_RESULTS)/8_status_edit.def
$(STATUS_RESULTS)/8_status_edit.def: $(STATUS_RESULTS)/edit.sum
	@mkdir -p $(STATUS_RESULTS)/reports $(STATUS_RESULTS)/logs
	@echo "laypnr status edit" && cd $(STATUS_RESULTS) && $(STATUS_LAYOUT_ENV) STATUS_START=$(STATUS_START).odb \
	  STATUS_SPEF_SS=$(STATUS_SPEF_SS) STATUS_SPEF_FF=$(STATUS_SPEF_FF) STATUS_SPARE_MAP=$(STATUS_SPARE_MAP) \
	  laypnr -threads $(THREADS) -exit $(FLOW_DIR)/fas_top_status/edit.tcl > $(STATUS_RESULTS)/logs/edit.log 2>&1 \
	  || { rm -f $@; tail -30 $(STATUS_RESULTS)/logs/edit.log; exit 1; }
	@grep "^status:.*changed" $(STATUS_RESULTS)/logs/edit.log
	@grep "^hold\|^setup" $(STATUS_RESULTS)/reports/8_status_edit.txt

# Equivalence of the edited netlist with the resynthesized 2.2 netlist, scan
# held off, before any routing: $(1) netlist, $(2) folder, $(3) log
define status_eqcheck
	@rm -rf $(2)
	@mkdir -p $(2)/in
	@cp -r $(STATUS_SYNTH)/stages $(2)/in/stages
	@python3 $(FAS_ROOT)/tools/eqcheck_job.py --top fas_top --folder $(2) \
	  --reference $(STATUS_NETLIST) --boxes $(STATUS_SYNTH)/fas_top.ref.v.boxes --findings $(STATUS_SYNTH)/fas_top.ref.findings \
	  --netlist $(1) --remove-port scan_out --constant scan_en=0 \
	  --threads $(THREADS) $(addprefix --lib ,$(STATUS_LIBS))
	@cd $$(readlink -f $(2)) && eqcheck --config job.yaml > $(3) 2>&1
endef

STATUS_EQ_DIR := $(STATUS_RESULTS)/eqcheck_edit
$(STATUS_RESULTS)/eqcheck.sum: $(STATUS_RESULTS)/8_status_edit.def $(STATUS_NETLIST) FORCE_TOP
	$(call top_stamp,$(STATUS_RESULTS)/8_status_edit.v $(STATUS_NETLIST) $(FAS_ROOT)/tools/eqcheck_job.py,\
	  $(shell eqcheck --version) $(THREADS))

.PHONY: equivalence-fas_top_status
equivalence-fas_top_status: $(STATUS_EQ_DIR)/passed
$(STATUS_EQ_DIR)/passed: $(STATUS_RESULTS)/eqcheck.sum
	@echo "fas_top_status: eqcheck of the edit against the 2.2 netlist"
	$(call status_eqcheck,$(STATUS_RESULTS)/8_status_edit.v,$(STATUS_EQ_DIR),$(STATUS_RESULTS)/logs/eqcheck.log) \
	  || { tail -20 $(STATUS_RESULTS)/logs/eqcheck.log; exit 1; }
	@grep -o "Verdict: [A-Z -]* (exit [0-9])" $(STATUS_RESULTS)/logs/eqcheck.log
	@touch $@

# Case for make cases (tests/cases/status_equivalence): copies of the edited
# netlist with a fault of the read term or of the clear must fail the proof,
# proven different (exit 1) or left undecided (exit 2), which also fails.
STATUS_CASE_DIR := $(BUILD_DIR)/scratch-cases/status_equivalence
STATUS_CASE_FAULTS := read-term-reset clear-data
.PHONY: status-equivalence-case
status-equivalence-case: $(STATUS_EQ_DIR)/passed
	@echo "status_equivalence/good: $(STATUS_RESULTS)/8_status_edit.v passed ($$(grep -o 'Verdict: [A-Z -]*' $(STATUS_RESULTS)/logs/eqcheck.log))"
	@mkdir -p $(STATUS_CASE_DIR)
	@for fault in $(STATUS_CASE_FAULTS); do \
	  python3 $(FAS_ROOT)/tests/cases/status_equivalence/fault.py --fault $$fault --netlist $(STATUS_RESULTS)/8_status_edit.v \
	    --edit-report $(STATUS_RESULTS)/reports/8_status_edit.txt --out $(STATUS_CASE_DIR)/$$fault.v || exit 1; \
	done
	@status=0; for fault in $(STATUS_CASE_FAULTS); do \
	  $(MAKE) --no-print-directory -f $(FAS_ROOT)/Makefile status-equivalence-fault STATUS_FAULT=$$fault || true; \
	  verdict=$$(grep -o "Verdict: [A-Z -]* (exit [0-9])" $(STATUS_CASE_DIR)/$$fault.log || echo "no verdict"); \
	  case "$$verdict" in *"(exit 1)"*|*"(exit 2)"*) echo "status_equivalence/$$fault: failed as expected: $$verdict";; \
	    *) echo "status_equivalence/$$fault: $$verdict, the proof did not fail"; status=1;; esac; \
	done; exit $$status
.PHONY: status-equivalence-fault
status-equivalence-fault:
	$(call status_eqcheck,$(STATUS_CASE_DIR)/$(STATUS_FAULT).v,$(STATUS_CASE_DIR)/$(STATUS_FAULT),$(STATUS_CASE_DIR)/$(STATUS_FAULT).log)

# Routing of the changed nets alone, in a session that holds every other
# net's wiring, spliced into the patched DEF
$(STATUS_RESULTS)/route.sum: $(STATUS_EQ_DIR)/passed FORCE_TOP
	$(call top_stamp,$(STATUS_RESULTS)/8_status_edit.def $(STATUS_RESULTS)/8_status_changed_nets.txt \
	  $(STATUS_SCRIPTS) $(FLOW_DIR)/fas_top_status/route.tcl $(FAS_ROOT)/scripts/def_splice.py,$(TOP_LAYPNR_WORDS))

.PHONY: route-fas_top_status
route-fas_top_status: $(STATUS_RESULTS)/8_status.def
$(STATUS_RESULTS)/8_status.def: $(STATUS_RESULTS)/route.sum
	@echo "laypnr status route" && cd $(STATUS_RESULTS) && $(STATUS_LAYOUT_ENV) \
	  STATUS_EDIT_DEF=$(STATUS_RESULTS)/8_status_edit.def STATUS_CHANGED_NETS=$(STATUS_RESULTS)/8_status_changed_nets.txt \
	  STATUS_ROUTED_DEF=$(STATUS_RESULTS)/8_status_routed_nets.def \
	  laypnr -threads $(THREADS) -exit $(FLOW_DIR)/fas_top_status/route.tcl > $(STATUS_RESULTS)/logs/route.log 2>&1 \
	  || { rm -f $@; tail -30 $(STATUS_RESULTS)/logs/route.log; exit 1; }
	@grep "^route:\|violations\.$$\|^Total wire length =" $(STATUS_RESULTS)/logs/route.log | tail -3
	python3 $(FAS_ROOT)/scripts/def_splice.py --patched $(STATUS_RESULTS)/8_status_edit.def \
	  --routed $(STATUS_RESULTS)/8_status_routed_nets.def --nets $(STATUS_RESULTS)/8_status_changed_nets.txt \
	  --lef $(TOP_TECH_LEF) --out $@.new
	mv $@.new $@

# Checks, parasitics and timing of the spliced layout, and its database
$(STATUS_RESULTS)/final.sum: $(STATUS_RESULTS)/8_status.def FORCE_TOP
	$(call top_stamp,$(STATUS_RESULTS)/8_status.def $(STATUS_RESULTS)/reports/8_status_edit.txt $(TOP_SDC) \
	  $(STATUS_SCRIPTS) $(FLOW_DIR)/fas_top_status/final.tcl,$(TOP_LAYPNR_WORDS))

.PHONY: final-fas_top_status
final-fas_top_status: $(STATUS_RESULTS)/8_status.v
$(STATUS_RESULTS)/8_status.v: $(STATUS_RESULTS)/final.sum
	@echo "laypnr status final" && cd $(STATUS_RESULTS) && $(STATUS_LAYOUT_ENV) \
	  laypnr -threads $(THREADS) -exit $(FLOW_DIR)/fas_top_status/final.tcl > $(STATUS_RESULTS)/logs/final.log 2>&1 \
	  || { rm -f $@; tail -30 $(STATUS_RESULTS)/logs/final.log; exit 1; }
	@cat $(STATUS_RESULTS)/reports/8_status_timing.txt

# GDS, merged with the cells' and the partitions' layouts (KLayout)
$(STATUS_RESULTS)/gds.sum: $(STATUS_RESULTS)/8_status.v FORCE_TOP
	$(call top_stamp,$(STATUS_RESULTS)/8_status.def $(TOP_GDS_FILES) $(TOP_TECH_LEF) $(TOP_CELL_LEFS) \
	  $(TOP_SLICE_LEF) $(TOP_SCHED_LEF) $(FLOW_HOME)/util/def2stream.py $(FAS_ROOT)/scripts/gds_dates.py,$(shell klayout -v))

.PHONY: gds-fas_top_status
gds-fas_top_status: $(STATUS_RESULTS)/8_status.gds
$(STATUS_RESULTS)/8_status.gds: $(STATUS_RESULTS)/gds.sum
	@echo "fas_top_status: klayout gds"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(STATUS_RESULTS)/klayout.lyt --lef-files $(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(TOP_SLICE_LEF) $(TOP_SCHED_LEF) \
	  --reference-dir $(STATUS_RESULTS)
	@cd $(STATUS_RESULTS) && GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=fas_top \
	  -rd in_def=$(STATUS_RESULTS)/8_status.def -rd in_files="$(TOP_GDS_FILES)" -rd seal_file= \
	  -rd out_file=$(STATUS_RESULTS)/8_status.new.gds -rd tech_file=$(STATUS_RESULTS)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(STATUS_RESULTS)/logs/gds.log 2>&1 \
	  || { tail -20 $(STATUS_RESULTS)/logs/gds.log; exit 1; }
	@python3 $(FAS_ROOT)/scripts/gds_dates.py $(STATUS_RESULTS)/8_status.new.gds > /dev/null
	@mv $(STATUS_RESULTS)/8_status.new.gds $@
	@grep -c "WARNING\|ERROR" $(STATUS_RESULTS)/logs/gds.log | sed 's/^/fas_top_status: gds warnings and errors: /'

# Abstract and timing views of the 2.2 top, one corner a session
$(STATUS_RESULTS)/views.sum: $(STATUS_RESULTS)/8_status.v FORCE_TOP
	$(call top_stamp,$(STATUS_RESULTS)/8_status.def $(TOP_SDC) $(TOP_COMMON_SCRIPTS) $(FLOW_DIR)/fas_top/views.tcl \
	  $(TOP_VIEW_LIBS_tt) $(TOP_VIEW_FILES),$(TOP_LAYPNR_WORDS))

.PHONY: views-fas_top_status
views-fas_top_status: $(foreach corner,$(TOP_VIEW_CORNERS),$(STATUS_RESULTS)/views/fas_top_$(corner).lib)
$(STATUS_RESULTS)/views/fas_top_%.lib: $(STATUS_RESULTS)/views.sum
	@echo "fas_top_status: laypnr views $*"
	@mkdir -p $(STATUS_RESULTS)/views $(STATUS_RESULTS)/logs
	@grep -v set_driving_cell $(TOP_SDC) > $(STATUS_RESULTS)/views/fas_top_$*.sdc
	@cd $(STATUS_RESULTS) && $(STATUS_LAYOUT_ENV) VIEW_STAGE=8_status VIEW_CORNER=$* \
	  VIEW_LIBS="$(TOP_VIEW_LIBS_$*)" VIEW_SDC=$(STATUS_RESULTS)/views/fas_top_$*.sdc \
	  laypnr -threads $(THREADS) -exit $(FLOW_DIR)/fas_top/views.tcl \
	  > $(STATUS_RESULTS)/logs/views_$*.log 2>&1 || { tail -30 $(STATUS_RESULTS)/logs/views_$*.log; exit 1; }

.PHONY: layout-fas_top_status
layout-fas_top_status: gds-fas_top_status views-fas_top_status
