# Scan shift, four-state and register file reset simulations

SHELL := bash
BUILD_ROOT ?= build
PYTHON_EXE ?= python3
SIM_ROOT ?= $(BUILD_ROOT)/sim
SIM_TIMEOUT ?= 3600

# Scan shift through every chain of a level's final netlist
# SCAN_NETLIST_LEVEL points a level at another netlist, such as one written from a placed database.
scan_netlist = $(or $(SCAN_NETLIST_$(1)),$(BUILD_ROOT)/$(1)/6_final.v)

scan-shift-%:
	$(PYTHON_EXE) scripts/scan_shift.py $* --build-root $(BUILD_ROOT) --work $(SIM_ROOT)/scan_shift_$* \
	  --netlist $(call scan_netlist,$*) --lane-netlist $(call scan_netlist,lme_lane) \
	  --fitter-netlist $(call scan_netlist,lme_fitter) --timeout $(SIM_TIMEOUT)

scan-shift: scan-shift-lme_lane scan-shift-lme_fitter scan-shift-basenji_lme

# Four-state simulation of the RTL from reset
FOUR_STATE_DIR := $(SIM_ROOT)/four_state
FOUR_STATE_FILES ?= $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FOUR_STATE_MODELS := $(wildcard tb/macros/*.v tb/models/*.v)

# Icarus cannot index the fitter's multi-dimensional packed arrays or take an
# unpacked array parameter, so read_slang first flattens the RTL to Verilog.
# Its multiplexers pass an unknown select on as unknown, which is more
# pessimistic than an if statement in the RTL.
four-state:
	@command -v iverilog > /dev/null || { echo "four-state: FAIL, iverilog is not installed"; exit 1; }
	@command -v yosys > /dev/null || { echo "four-state: FAIL, yosys is not installed"; exit 1; }
	mkdir -p $(FOUR_STATE_DIR)
	@echo "four-state: converting the RTL"
	yosys -q -l $(FOUR_STATE_DIR)/convert.log -p "read_verilog -lib $(FOUR_STATE_MODELS); \
	  read_slang --top basenji_lme --ignore-assertions $(FOUR_STATE_FILES); hierarchy -check -top basenji_lme; \
	  bwmuxmap; demuxmap; write_verilog -noattr $(FOUR_STATE_DIR)/basenji_lme.v"
	@echo "four-state: compiling"
	iverilog -g2012 -o $(FOUR_STATE_DIR)/four_state.vvp -s four_state_tb \
	  scripts/four_state.sv $(FOUR_STATE_DIR)/basenji_lme.v $(FOUR_STATE_MODELS)
	@echo "four-state: simulating"
	set -o pipefail; timeout $(SIM_TIMEOUT) vvp -n $(FOUR_STATE_DIR)/four_state.vvp | tee $(FOUR_STATE_DIR)/four_state.log
	grep -qx "four-state: PASS" $(FOUR_STATE_DIR)/four_state.log

# Register file read with a core reset that reaches done and read_data on
# either side of the capture edge, which a zero-delay simulation of the RTL
# cannot show by itself. RTL_DIR can point at another copy of the RTL.
RTL_DIR ?= rtl
RESET_SPLIT_DIR := $(SIM_ROOT)/reset_split

reset-split:
	@command -v iverilog > /dev/null || { echo "reset-split: FAIL, iverilog is not installed"; exit 1; }
	mkdir -p $(RESET_SPLIT_DIR)
	@echo "reset-split: compiling $(RTL_DIR)/lme_regfile.sv"
	iverilog -g2012 -o $(RESET_SPLIT_DIR)/reset_split.vvp -s lme_regfile_reset_tb \
	  tb/lme_regfile_reset_tb.sv $(RTL_DIR)/lme_regfile.sv $(RTL_DIR)/lme_sync.sv
	@echo "reset-split: simulating"
	set -o pipefail; timeout $(SIM_TIMEOUT) vvp -n $(RESET_SPLIT_DIR)/reset_split.vvp | tee $(RESET_SPLIT_DIR)/reset_split.log
	grep -qx "reset-split: PASS" $(RESET_SPLIT_DIR)/reset_split.log

.PHONY: scan-shift four-state reset-split
