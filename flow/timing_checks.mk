# Project checks beyond sign-off

BUILD_ROOT ?= build
CHECKS_DIR = $(BUILD_ROOT)/checks
LAYOUT_ROOT ?= $(BUILD_ROOT)
SIGNOFF_OUT ?= $(LAYOUT_ROOT)/signoff
FINAL_STAGE ?= 6_final
CHECK_STA ?= sta -no_init -no_splash -exit -threads 4
CHECK_OPENROAD ?= openroad -exit -no_init -no_splash -threads 4
CHECK_PYTHON ?= python3
CHECK_TIMEOUT ?= 1800
FLAT_TIMING_TIMEOUT ?= 3600

# Limits and names that a run may change
TAP_PATTERN ?= ^clk_tap_(west|channel[0-9]|east)$$
TAP_COUNT ?= 6
SKEW_LIMIT ?= 30.0
VT_LIMIT ?= 32.0
UTILIZATION_TARGET ?= 54.0
UTILIZATION_TOLERANCE ?= 3.0
CHANNEL_LIMIT ?= 12.0
IR_LIMIT ?= 3.0
PORT_SKEW_ODB ?= $(SIGNOFF_OUT)/basenji_lme/layout/final.odb
PORT_SKEW_PARASITICS ?= $(SIGNOFF_OUT)/basenji_lme/parasitics

CHECK_LEVELS := basenji_lme lme_lane lme_fitter
final_netlist = $(LAYOUT_ROOT)/$(1)/$(FINAL_STAGE).v
final_odb = $(LAYOUT_ROOT)/$(1)/$(FINAL_STAGE).odb

# Run a check under a time limit and keep its output as the report. A check
# that stops early, or whose last line is not PASS, gets FAIL as its last line.
run_check = mkdir -p $(CHECKS_DIR); \
  ( timeout $(2) $(3) 2>&1; echo $$? > $(CHECKS_DIR)/$(1).status ) | tee $(CHECKS_DIR)/$(1).rpt; \
  status=$$(cat $(CHECKS_DIR)/$(1).status); rm -f $(CHECKS_DIR)/$(1).status; \
  if [ "$$status" = 124 ]; then echo "$(1): timed out after $(2) s" | tee -a $(CHECKS_DIR)/$(1).rpt; fi; \
  last=$$(tail -n 1 $(CHECKS_DIR)/$(1).rpt); \
  if [ "$$status" != 0 ] || [ "$$last" != PASS ]; then \
    if [ "$$last" != FAIL ]; then echo FAIL | tee -a $(CHECKS_DIR)/$(1).rpt; fi; \
    echo "$(1): failed, see $(CHECKS_DIR)/$(1).rpt"; exit 1; \
  fi

# Flat timing, one corner and mode a session
flat_timing = $(call run_check,$(1),$(FLAT_TIMING_TIMEOUT),env CORNER=$(2) MODE=$(3) SIGNOFF_OUT=$(SIGNOFF_OUT) \
  WORK=$(CHECKS_DIR)/flat_timing $(CHECK_STA) scripts/flat_timing.tcl)

flat-timing-ss:
	@$(call flat_timing,flat_timing_ss,SS,func)

flat-timing-ff:
	@$(call flat_timing,flat_timing_ff,FF,func)

flat-timing-shift-ff:
	@$(call flat_timing,flat_timing_shift_ff,FF,shift)

flat-timing: flat-timing-ss flat-timing-ff flat-timing-shift-ff

# Tap-to-tap skew of the top's clock tree
port_skew = $(call run_check,$(1),$(CHECK_TIMEOUT),env CORNER=$(2) BUILD_ROOT=$(LAYOUT_ROOT) ODB=$(PORT_SKEW_ODB) \
  SPEF=$(PORT_SKEW_PARASITICS)/$(2).spef WORK=$(CHECKS_DIR)/port_skew TAP_PATTERN='$(TAP_PATTERN)' \
  TAP_COUNT=$(TAP_COUNT) SKEW_LIMIT=$(SKEW_LIMIT) $(CHECK_OPENROAD) scripts/port_skew.tcl)

port-skew-ss:
	@$(call port_skew,port_skew_ss,SS)

port-skew-ff:
	@$(call port_skew,port_skew_ff,FF)

port-skew: port-skew-ss port-skew-ff

# SLVT share of each level, and of the whole design with every instance
vt_share = $(call run_check,$(1),$(CHECK_TIMEOUT),$(CHECK_PYTHON) scripts/vt_share.py --limit $(VT_LIMIT) $(2))

$(foreach level,$(CHECK_LEVELS),vt-share-$(level)):
	@$(call vt_share,vt_share_$(@:vt-share-%=%),$(call final_netlist,$(@:vt-share-%=%)))

vt-share-flat:
	@$(call vt_share,vt_share_flat,$(foreach level,$(CHECK_LEVELS),$(call final_netlist,$(level))))

vt-share: $(foreach level,$(CHECK_LEVELS),vt-share-$(level)) vt-share-flat

# Partition utilization, and the channels at the top
$(foreach level,$(CHECK_LEVELS),utilization-$(level)):
	@$(call run_check,utilization_$(@:utilization-%=%),$(CHECK_TIMEOUT),env LEVEL=$(@:utilization-%=%) \
	  ODB=$(call final_odb,$(@:utilization-%=%)) UTILIZATION_TARGET=$(UTILIZATION_TARGET) \
	  UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE) CHANNEL_LIMIT=$(CHANNEL_LIMIT) $(CHECK_OPENROAD) scripts/utilization.tcl)

utilization: $(foreach level,$(CHECK_LEVELS),utilization-$(level))

# IR drop of the top and the worst partition together
ir-share:
	@$(call run_check,ir_share,$(CHECK_TIMEOUT),$(CHECK_PYTHON) scripts/ir_share.py --signoff $(SIGNOFF_OUT) --limit $(IR_LIMIT))

# Every check, each run even after another fails
OWN_CHECKS := flat-timing-ss flat-timing-ff flat-timing-shift-ff port-skew-ss port-skew-ff \
  $(foreach level,$(CHECK_LEVELS),vt-share-$(level)) vt-share-flat \
  $(foreach level,$(CHECK_LEVELS),utilization-$(level)) ir-share \
  four-state $(foreach level,lme_lane lme_fitter basenji_lme,scan-shift-$(level))

own-checks:
	@mkdir -p $(CHECKS_DIR); passed=0; failed=0; rows=""; \
	for check in $(OWN_CHECKS); do \
	  echo "own-checks: $$check"; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then \
	    result=PASS; passed=$$((passed + 1)); \
	  else \
	    result=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  rows="$$rows$$(printf '%-26s %s' $$check $$result)\n"; \
	done; \
	{ printf "$$rows"; echo "$$passed passed, $$failed failed"; \
	  if [ $$failed -eq 0 ]; then echo PASS; else echo FAIL; fi; } > $(CHECKS_DIR)/own_checks.rpt; \
	cat $(CHECKS_DIR)/own_checks.rpt; \
	test $$failed -eq 0

# Build the aggregates' parts one at a time, since each session takes four threads
.NOTPARALLEL: flat-timing port-skew vt-share utilization

.PHONY: flat-timing flat-timing-ss flat-timing-ff flat-timing-shift-ff port-skew port-skew-ss port-skew-ff \
  vt-share vt-share-flat $(foreach level,$(CHECK_LEVELS),vt-share-$(level) utilization-$(level)) \
  utilization ir-share own-checks
