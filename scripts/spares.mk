# Spare cells and version cells of releases 2.1, 2.3 and 2.4, on the placed
# levels for CI and on the routed ones for make signoff, with the maps for the
# hand-off

BUILD ?= build
ifeq ($(RELEASE),2.3)
SPARE_LEVELS := fas_slice_fix fas_sched_fix fas_top_fix
SPARES_VERSION := 0x03
else ifeq ($(RELEASE),2.4)
SPARE_LEVELS := fas_slice_fix fas_sched_credit fas_top_credit
SPARES_VERSION := 0x04
else
SPARE_LEVELS := fas_slice_spare fas_sched_spare fas_top_spare
SPARES_VERSION := 0x01
endif
SPARES_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
SPARES_CELL_LEFS := $(SPARES_LEF_DIR)/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(SPARES_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Each release's levels: kind, LEFs and DEFs
define spare_level
SPARES_KIND_$(1) := $(2)
SPARES_PLACED_$(1) := $(BUILD)/$(1)/$(if $(filter top,$(2)),2_place,PLACED).def
SPARES_ROUTED_$(1) := $(BUILD)/$(1)/$(if $(filter top,$(2)),7_eco,6_final).def
endef
$(foreach level,fas_slice_spare fas_sched_spare fas_slice_fix fas_sched_fix fas_sched_credit,$(eval $(call spare_level,$(level),partition)))
$(foreach level,fas_top_spare fas_top_fix fas_top_credit,$(eval $(call spare_level,$(level),top)))
SPARES_LEFS_fas_slice_spare := $(SPARES_CELL_LEFS) $(SPARES_LEF_DIR)/fakeram_256x128.lef
SPARES_LEFS_fas_slice_fix := $(SPARES_LEFS_fas_slice_spare)
SPARES_LEFS_fas_sched_spare := $(SPARES_CELL_LEFS) $(SPARES_LEF_DIR)/fakeregfile_64x64.lef \
	$(SPARES_LEF_DIR)/fakeregfile_128x64.lef
SPARES_LEFS_fas_sched_fix := $(SPARES_LEFS_fas_sched_spare)
SPARES_LEFS_fas_sched_credit := $(SPARES_LEFS_fas_sched_spare)
SPARES_LEFS_fas_top_spare := $(SPARES_CELL_LEFS) $(BUILD)/fas_slice_spare/views/fas_slice.lef \
	$(BUILD)/fas_sched_spare/views/fas_sched.lef
SPARES_LEFS_fas_top_fix := $(SPARES_CELL_LEFS) $(BUILD)/fas_slice_fix/views/fas_slice.lef \
	$(BUILD)/fas_sched_fix/views/fas_sched.lef
SPARES_LEFS_fas_top_credit := $(SPARES_CELL_LEFS) $(BUILD)/fas_slice_fix/views/fas_slice.lef \
	$(BUILD)/fas_sched_credit/views/fas_sched.lef
SPARES_TOP := $(BUILD)/$(lastword $(SPARE_LEVELS))
SPARES_MAPS := $(BUILD)/spares
# The hand-off names a level's map by its partition
spares_handoff_name = $(firstword $(subst _, ,$(1)))_$(word 2,$(subst _, ,$(1)))

.PHONY: spares-placed spares-routed version-placed version-routed
.PHONY: $(addprefix spares-placed-,$(SPARE_LEVELS)) $(addprefix spares-routed-,$(SPARE_LEVELS))

# CI: the placed levels, and the version cells in the synthesized netlist
# and the placed DEF
spares-placed: $(addprefix spares-placed-,$(SPARE_LEVELS)) version-placed
$(addprefix spares-placed-,$(SPARE_LEVELS)): spares-placed-%:
	@mkdir -p $(SPARES_MAPS)
	@python3 scripts/check_spares.py --kind $(SPARES_KIND_$*) --def $(SPARES_PLACED_$*) --lef $(SPARES_LEFS_$*) \
	  > $(SPARES_MAPS)/$*-placed.txt || { cat $(SPARES_MAPS)/$*-placed.txt; exit 1; }
	@tail -1 $(SPARES_MAPS)/$*-placed.txt | sed 's/^/$*: /'
version-placed:
	@mkdir -p $(SPARES_MAPS)
	@python3 scripts/check_version.py $(SPARES_TOP)/synth/fas_top.v --version $(SPARES_VERSION) --def $(SPARES_TOP)/2_place.def \
	  --lef $(SPARES_CELL_LEFS) > $(SPARES_MAPS)/version-placed.txt || { cat $(SPARES_MAPS)/version-placed.txt; exit 1; }
	@tail -1 $(SPARES_MAPS)/version-placed.txt

# make signoff: the routed levels, with the maps
spares-routed: $(addprefix spares-routed-,$(SPARE_LEVELS)) version-routed
$(addprefix spares-routed-,$(SPARE_LEVELS)): spares-routed-%:
	@mkdir -p $(SPARES_MAPS)
	python3 scripts/check_spares.py --kind $(SPARES_KIND_$*) --def $(SPARES_ROUTED_$*) --lef $(SPARES_LEFS_$*) \
	  --map $(SPARES_MAPS)/$*.tsv > $(SPARES_MAPS)/$*.txt || { cat $(SPARES_MAPS)/$*.txt; exit 1; }
	@cat $(SPARES_MAPS)/$*.txt
version-routed:
	@mkdir -p $(SPARES_MAPS)
	python3 scripts/check_version.py $(SPARES_TOP)/7_eco.v --version $(SPARES_VERSION) --def $(SPARES_TOP)/7_eco.def \
	  --lef $(SPARES_CELL_LEFS) --map $(SPARES_MAPS)/version_cells.tsv > $(SPARES_MAPS)/version.txt || { cat $(SPARES_MAPS)/version.txt; exit 1; }
	@cat $(SPARES_MAPS)/version.txt

# Hand-off: the maps in the hand-off folder held to the routed DEFs
.PHONY: handoff-maps-check $(addprefix handoff-map-,$(SPARE_LEVELS))
handoff-maps-check: $(addprefix handoff-map-,$(SPARE_LEVELS))
	@python3 scripts/check_version.py $(SPARES_TOP)/7_eco.v --version $(SPARES_VERSION) --def $(SPARES_TOP)/7_eco.def \
	  --lef $(SPARES_CELL_LEFS) --check-map $(HANDOFF)/version_cells.tsv > $(SPARES_MAPS)/version-handoff.txt \
	  || { cat $(SPARES_MAPS)/version-handoff.txt; exit 1; }
	@tail -1 $(SPARES_MAPS)/version-handoff.txt | sed 's/^/version cells map: /'
$(addprefix handoff-map-,$(SPARE_LEVELS)): handoff-map-%:
	@mkdir -p $(SPARES_MAPS)
	@python3 scripts/check_spares.py --kind $(SPARES_KIND_$*) --def $(SPARES_ROUTED_$*) --lef $(SPARES_LEFS_$*) \
	  --check-map $(HANDOFF)/spares_$(call spares_handoff_name,$*).tsv > $(SPARES_MAPS)/$*-handoff.txt \
	  || { cat $(SPARES_MAPS)/$*-handoff.txt; exit 1; }
	@tail -1 $(SPARES_MAPS)/$*-handoff.txt | sed 's/^/$* map: /'

# Release 2.2: the 2.1 top's spare cells with those that the ECO used, held to
# the 2.1 map, and the version cells at 0x02, on the ECO's layout; in CI, the
# version cells of the synthesized 2.2 netlist
STATUS_TOP := $(BUILD)/fas_top_status
STATUS_VERSION := 0x02
.PHONY: spares-status version-status
spares-status: $(addprefix spares-routed-,fas_slice_spare fas_sched_spare)
	@mkdir -p $(SPARES_MAPS)
	python3 scripts/check_spares.py --kind top --def $(STATUS_TOP)/8_status.def --lef $(SPARES_LEFS_fas_top_spare) \
	  --used $(STATUS_TOP)/8_status_used_spares.txt --check-map $(STATUS_TOP)/base_spares.tsv \
	  --map $(SPARES_MAPS)/fas_top_status.tsv > $(SPARES_MAPS)/fas_top_status.txt \
	  || { cat $(SPARES_MAPS)/fas_top_status.txt; exit 1; }
	@cat $(SPARES_MAPS)/fas_top_status.txt
	python3 scripts/check_version.py $(STATUS_TOP)/8_status.v --version $(STATUS_VERSION) --def $(STATUS_TOP)/8_status.def \
	  --lef $(SPARES_CELL_LEFS) --map $(SPARES_MAPS)/version_cells_status.tsv > $(SPARES_MAPS)/version_status.txt \
	  || { cat $(SPARES_MAPS)/version_status.txt; exit 1; }
	@cat $(SPARES_MAPS)/version_status.txt
# CI builds the partitions to placement, so the top reads their placed views.
version-status: ci-flow
	$(MAKE) --no-print-directory synth-fas_top_status VIEW_STAGE=2_place
	@mkdir -p $(SPARES_MAPS)
	@python3 scripts/check_version.py $(STATUS_TOP)/synth/fas_top.v --version $(STATUS_VERSION) \
	  > $(SPARES_MAPS)/version-status-synth.txt || { cat $(SPARES_MAPS)/version-status-synth.txt; exit 1; }
	@tail -1 $(SPARES_MAPS)/version-status-synth.txt

# Hand-off at 2.2: the maps in the hand-off folder held to the ECO's layout
.PHONY: handoff-maps-status
handoff-maps-status: $(addprefix handoff-map-,fas_slice_spare fas_sched_spare)
	@python3 scripts/check_spares.py --kind top --def $(STATUS_TOP)/8_status.def --lef $(SPARES_LEFS_fas_top_spare) \
	  --used $(STATUS_TOP)/8_status_used_spares.txt --check-map $(HANDOFF)/spares_fas_top.tsv \
	  > $(SPARES_MAPS)/fas_top_status-handoff.txt || { cat $(SPARES_MAPS)/fas_top_status-handoff.txt; exit 1; }
	@tail -1 $(SPARES_MAPS)/fas_top_status-handoff.txt | sed 's/^/fas_top_status map: /'
	@python3 scripts/check_version.py $(STATUS_TOP)/8_status.v --version $(STATUS_VERSION) --def $(STATUS_TOP)/8_status.def \
	  --lef $(SPARES_CELL_LEFS) --check-map $(HANDOFF)/version_cells.tsv > $(SPARES_MAPS)/version-status-handoff.txt \
	  || { cat $(SPARES_MAPS)/version-status-handoff.txt; exit 1; }
	@tail -1 $(SPARES_MAPS)/version-status-handoff.txt | sed 's/^/version cells map: /'

# The floorplan check on the ECO's layout, with the 2.1 floorplan and rules:
# its used scan flop counts on its chain
.PHONY: floorplan-status
floorplan-status:
	@mkdir -p $(SPARES_MAPS)
	python3 scripts/check_floorplan.py --def $(STATUS_TOP)/8_status.def --floorplan-def $(SPARES_TOP)/1_floorplan.def \
	  --rules flow/fas_top_narrow/floorplan.rules --lef $(SPARES_CELL_LEFS) $(BUILD)/fas_slice_spare/views/fas_slice.lef \
	  $(BUILD)/fas_sched_spare/views/fas_sched.lef > $(SPARES_MAPS)/floorplan-status.txt \
	  || { cat $(SPARES_MAPS)/floorplan-status.txt; exit 1; }
	@tail -3 $(SPARES_MAPS)/floorplan-status.txt
