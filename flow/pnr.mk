# Floorplan, scan, power grid, placement and abstracts

LEVEL ?= lme_lane
BUILD_ROOT ?= build
BUILD ?= $(BUILD_ROOT)/$(LEVEL)
NETLIST ?= $(BUILD)/1_synth.v
SDC ?= constraints/$(LEVEL).func.sdc
OPENROAD ?= openroad -exit -no_init -no_splash -threads 4
PNR_DIR := flow/openroad
PARTITIONS := lme_lane lme_fitter

# Every stage reads the level and its files from the environment
PNR_ENV = LEVEL=$(LEVEL) BUILD_ROOT=$(BUILD_ROOT) BUILD=$(BUILD) NETLIST=$(NETLIST) SDC=$(SDC)
PNR_RUN = mkdir -p $(BUILD) && $(PNR_ENV) $(OPENROAD)
level_make = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) LEVEL=$(1) BUILD=$(BUILD_ROOT)/$(1) \
  NETLIST=$(BUILD_ROOT)/$(1)/1_synth.v SDC=constraints/$(1).func.sdc

PNR_COMMON := $(PNR_DIR)/load.tcl $(PNR_DIR)/sizes.tcl $(PNR_DIR)/$(LEVEL)/settings.tcl

# The top reads the partitions' abstracts
ifeq ($(LEVEL),basenji_lme)
PNR_ABSTRACTS := $(foreach partition,$(PARTITIONS),$(BUILD_ROOT)/$(partition)/abstract/$(partition).lef)
$(BUILD_ROOT)/lme_lane/abstract/lme_lane.lef:
	$(call level_make,lme_lane) abstract
$(BUILD_ROOT)/lme_fitter/abstract/lme_fitter.lef:
	$(call level_make,lme_fitter) abstract
endif

$(BUILD)/2_1_floorplan.odb: $(NETLIST) $(SDC) $(PNR_ABSTRACTS) $(PNR_COMMON) \
    $(PNR_DIR)/floorplan.tcl $(PNR_DIR)/$(LEVEL)/floorplan.tcl
	$(PNR_RUN) -log $(BUILD)/2_1_floorplan.log $(PNR_DIR)/floorplan.tcl

$(BUILD)/2_2_scan.odb: $(BUILD)/2_1_floorplan.odb $(PNR_DIR)/scan.tcl
	$(PNR_RUN) -log $(BUILD)/2_2_scan.log $(PNR_DIR)/scan.tcl

$(BUILD)/2_3_pdn.odb: $(BUILD)/2_2_scan.odb $(PNR_DIR)/pdn.tcl $(PNR_DIR)/partition_grid.tcl $(PNR_DIR)/top_grid.tcl
	$(PNR_RUN) -log $(BUILD)/2_3_pdn.log $(PNR_DIR)/pdn.tcl

$(BUILD)/3_1_global_place.odb: $(BUILD)/2_3_pdn.odb $(PNR_DIR)/global_place.tcl $(PNR_DIR)/scan_stitch.tcl
	$(PNR_RUN) -log $(BUILD)/3_1_global_place.log $(PNR_DIR)/global_place.tcl

$(BUILD)/3_2_place.odb: $(BUILD)/3_1_global_place.odb $(PNR_DIR)/place.tcl $(PNR_DIR)/picture.py
	$(PNR_RUN) -log $(BUILD)/3_2_place.log $(PNR_DIR)/place.tcl

# Write each corner's timing view in a session of its own
ABSTRACT_CORNERS := tt ff ss
$(BUILD)/abstract/$(LEVEL).lef: $(BUILD)/3_2_place.odb $(PNR_DIR)/abstract.tcl
	mkdir -p $(BUILD)/abstract
	$(foreach corner,$(ABSTRACT_CORNERS),$(PNR_ENV) CORNERS=$(corner) $(OPENROAD) -log $(BUILD)/abstract/$(corner).log $(PNR_DIR)/abstract.tcl &&) true

.PHONY: floorplan scan pdn global_place place abstract check-floorplan ci-place
floorplan: $(BUILD)/2_1_floorplan.odb
scan: $(BUILD)/2_2_scan.odb
pdn: $(BUILD)/2_3_pdn.odb
global_place: $(BUILD)/3_1_global_place.odb
place: $(BUILD)/3_2_place.odb
abstract: $(BUILD)/abstract/$(LEVEL).lef

# Hold the placed level to the floorplan and scan targets
CHECK_ODB ?= $(lastword $(wildcard $(BUILD)/3_1_global_place.odb $(BUILD)/3_2_place.odb))
check-floorplan:
	$(PNR_ENV) ODB=$(CHECK_ODB) $(OPENROAD) scripts/check_floorplan.tcl

# The lane through global placement, then the floorplan check, for CI
ci-place:
	$(call level_make,lme_lane) global_place
	$(call level_make,lme_lane) CHECK_ODB=$(BUILD_ROOT)/lme_lane/3_1_global_place.odb check-floorplan
