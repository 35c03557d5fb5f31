# Floorplan, scan, power grid, placement and abstracts

LEVEL ?= lme_lane
BUILD_ROOT ?= build
BUILD ?= $(BUILD_ROOT)/$(LEVEL)
NETLIST ?= $(BUILD)/1_synth.v
SDC ?= constraints/$(LEVEL).func.sdc
OPENROAD ?= openroad -exit -no_init -no_splash
PNR_DIR := flow/openroad
PARTITIONS := lme_lane lme_fitter

# Levels whose routed database goes through the timing ECO before the final
# stage. The ECO swaps cells to their RVT or SLVT twins and leaves the routing
# alone, because a detailed route of an edited routed database crashed on the lane
# and on the top.
ECO_LEVELS := basenji_lme
ROUTED_ODB = $(if $(filter $(ECO_LEVELS),$(LEVEL)),$(BUILD)/5_3_eco.odb,$(BUILD)/5_2_route.odb)

# A level with its own tap balance on a first global route routes from that
# stage's database
BALANCE_SCRIPT = $(wildcard $(PNR_DIR)/$(LEVEL)/route_balance.tcl)
CTS_ODB = $(if $(BALANCE_SCRIPT),$(BUILD)/4_2_balance.odb,$(BUILD)/4_1_cts.odb)

# Every stage reads the level and its files from the environment
PNR_ENV = LEVEL=$(LEVEL) BUILD_ROOT=$(BUILD_ROOT) BUILD=$(BUILD) NETLIST=$(NETLIST) SDC=$(SDC) \
  CTS_ODB=$(CTS_ODB) ROUTED_ODB=$(ROUTED_ODB)
PNR_RUN = mkdir -p $(BUILD) && $(PNR_ENV) $(OPENROAD)
level_make = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) LEVEL=$(1) BUILD=$(BUILD_ROOT)/$(1) \
  NETLIST=$(BUILD_ROOT)/$(1)/1_synth.v SDC=constraints/$(1).func.sdc

PNR_COMMON := $(PNR_DIR)/load.tcl $(PNR_DIR)/sizes.tcl $(PNR_DIR)/$(LEVEL)/settings.tcl

# The top reads the partitions' abstracts
ifeq ($(LEVEL),basenji_lme)
PNR_ABSTRACTS := $(foreach partition,$(PARTITIONS),$(BUILD_ROOT)/$(partition)/abstract/$(partition).lef)
$(BUILD_ROOT)/lme_lane/abstract/lme_lane.lef: FORCE
	$(call level_make,lme_lane) abstract
$(BUILD_ROOT)/lme_fitter/abstract/lme_fitter.lef: FORCE
	$(call level_make,lme_fitter) abstract
$(BUILD_ROOT)/lme_lane/6_final.gds: FORCE
	$(call level_make,lme_lane) gds
$(BUILD_ROOT)/lme_fitter/6_final.gds: FORCE
	$(call level_make,lme_fitter) gds
endif

$(BUILD)/2_1_floorplan.odb: $(NETLIST) $(SDC) $(PNR_ABSTRACTS) $(PNR_COMMON) \
    $(PNR_DIR)/floorplan.tcl $(PNR_DIR)/$(LEVEL)/floorplan.tcl
	$(PNR_RUN) -log $(BUILD)/2_1_floorplan.log $(PNR_DIR)/floorplan.tcl

$(BUILD)/2_2_scan.odb: $(BUILD)/2_1_floorplan.odb $(PNR_DIR)/scan.tcl
	$(PNR_RUN) -log $(BUILD)/2_2_scan.log $(PNR_DIR)/scan.tcl

$(BUILD)/2_3_pdn.odb: $(BUILD)/2_2_scan.odb $(PNR_DIR)/pdn.tcl $(PNR_DIR)/partition_grid.tcl $(PNR_DIR)/top_grid.tcl
	$(PNR_RUN) -log $(BUILD)/2_3_pdn.log $(PNR_DIR)/pdn.tcl

$(BUILD)/3_1_global_place.odb: $(BUILD)/2_3_pdn.odb $(PNR_DIR)/global_place.tcl $(PNR_DIR)/scan_stitch.tcl \
    $(wildcard $(PNR_DIR)/$(LEVEL)/stages.tcl)
	$(PNR_RUN) -log $(BUILD)/3_1_global_place.log $(PNR_DIR)/global_place.tcl

$(BUILD)/3_2_place.odb: $(BUILD)/3_1_global_place.odb $(PNR_DIR)/place.tcl $(PNR_DIR)/picture.py
	$(PNR_RUN) -log $(BUILD)/3_2_place.log $(PNR_DIR)/place.tcl

# The top builds its own trunk and balanced tree
$(BUILD)/4_1_cts.odb: $(BUILD)/3_2_place.odb $(PNR_DIR)/cts.tcl $(wildcard $(PNR_DIR)/$(LEVEL)/clock_tree.tcl)
	$(PNR_RUN) -log $(BUILD)/4_1_cts.log $(PNR_DIR)/cts.tcl

$(BUILD)/4_2_balance.odb: $(BUILD)/4_1_cts.odb $(BALANCE_SCRIPT)
	$(PNR_RUN) -log $(BUILD)/4_2_balance.log $(BALANCE_SCRIPT)

$(BUILD)/5_1_grt.odb: $(CTS_ODB) $(PNR_DIR)/global_route.tcl $(wildcard $(PNR_DIR)/$(LEVEL)/scan_hops.tcl)
	$(PNR_RUN) -log $(BUILD)/5_1_grt.log $(PNR_DIR)/global_route.tcl

$(BUILD)/5_2_route.odb: $(BUILD)/5_1_grt.odb $(PNR_DIR)/detail_route.tcl
	$(PNR_RUN) -log $(BUILD)/5_2_route.log $(PNR_DIR)/detail_route.tcl

# The hold ECO chooses its swaps on extracted wires, then applies them to the
# routed database in a session of its own
$(BUILD)/5_3_eco.odb: $(BUILD)/5_2_route.odb $(PNR_DIR)/eco.tcl $(PNR_DIR)/eco_apply.tcl
	$(PNR_RUN) -log $(BUILD)/5_3_eco.log $(PNR_DIR)/eco.tcl
	$(PNR_RUN) -log $(BUILD)/5_3_eco_apply.log $(PNR_DIR)/eco_apply.tcl

$(BUILD)/6_final.odb: $(ROUTED_ODB) $(PNR_DIR)/final.tcl $(PNR_DIR)/picture.py
	$(PNR_RUN) -log $(BUILD)/6_final.log $(PNR_DIR)/final.tcl

KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
PNR_LEFS := $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(if $(filter $(ECO_LEVELS),$(LEVEL)),$(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef) \
  $(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeram7_128x64,$(KIT_LEF)/$(macro).lef) $(PNR_ABSTRACTS)

# Stream out the layout with the cells' and partitions' GDS. The macros have
# no layout in the kit, so their cells stay empty.
GDS_CELLS := $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
  $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds \
  $(if $(filter $(ECO_LEVELS),$(LEVEL)),$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds)
GDS_PARTITIONS := $(if $(filter basenji_lme,$(LEVEL)),$(foreach partition,$(PARTITIONS),$(BUILD_ROOT)/$(partition)/6_final.gds))
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(GDS_PARTITIONS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(BUILD)/klayout.lyt --reference-dir $(BUILD) \
	  --lef-files $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(PNR_LEFS)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(LEVEL) -rd in_def=$(BUILD)/6_final.def \
	  -rd in_files="$(GDS_CELLS) $(GDS_PARTITIONS)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/6_final.gds.log 2>&1 \
	  || (tail -n 20 $(BUILD)/6_final.gds.log; rm -f $@; false)
	grep -E 'ERROR|WARNING' $(BUILD)/6_final.gds.log || true

# Write each corner's timing view in a session of its own
ABSTRACT_CORNERS := tt ff ss
$(BUILD)/abstract/$(LEVEL).lef: $(BUILD)/6_final.odb $(PNR_DIR)/abstract.tcl
	mkdir -p $(BUILD)/abstract
	$(foreach corner,$(ABSTRACT_CORNERS),$(PNR_ENV) CORNERS=$(corner) $(OPENROAD) -log $(BUILD)/abstract/$(corner).log $(PNR_DIR)/abstract.tcl &&) true

.PHONY: floorplan scan pdn global_place place cts balance global_route route eco final gds abstract check-floorplan ci-place
floorplan: $(BUILD)/2_1_floorplan.odb
scan: $(BUILD)/2_2_scan.odb
pdn: $(BUILD)/2_3_pdn.odb
global_place: $(BUILD)/3_1_global_place.odb
place: $(BUILD)/3_2_place.odb
cts: $(BUILD)/4_1_cts.odb
balance: $(BUILD)/4_2_balance.odb
global_route: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_2_route.odb
eco: $(BUILD)/5_3_eco.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds
abstract: $(BUILD)/abstract/$(LEVEL).lef

# Hold the placed level to the floorplan and scan targets
CHECK_ODB ?= $(lastword $(wildcard $(BUILD)/3_1_global_place.odb $(BUILD)/3_2_place.odb))
check-floorplan:
	$(PNR_ENV) ODB=$(CHECK_ODB) $(OPENROAD) scripts/check_floorplan.tcl

# The lane through global placement, then the floorplan check, for CI
ci-place:
	$(call level_make,lme_lane) global_place
	$(call level_make,lme_lane) CHECK_ODB=$(BUILD_ROOT)/lme_lane/3_1_global_place.odb check-floorplan
