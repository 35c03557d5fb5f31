# Basenji-LME build

SHELL := bash
LEVELS := basenji_lme lme_lane lme_fitter

# Keep every stage output, which make would delete as an intermediate file
.SECONDARY:
LEVEL ?= lme_lane
BUILD_ROOT ?= build
PYTHON_EXE ?= python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
SIGNOFF_ARGS ?=

.DEFAULT_GOAL := synth

# Synthesis
design_of = $(if $(filter basenji_lme,$(1)),design.json,designs/$(1).json)

SYNTH_LIB := $(BUILD_ROOT)/synth/lib
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACROS := fakeram_256x64 fakeregfile_128x64 fakeram7_128x64
RTL := $(wildcard rtl/*.sv)

# Unpack the slow-corner LVT cells and the macros for Yosys and ABC
# Each file is written under a private name and then renamed, because the
# partitions' hand-off builds run as separate makes and can unpack at once.
$(SYNTH_LIB)/.unpacked:
	mkdir -p $(SYNTH_LIB)
	set -e; \
	for group in AO INVBUF OA SIMPLE; do \
	  target=$(SYNTH_LIB)/asap7sc7p5t_$${group}_LVT_SS_nldm.lib; \
	  zcat $(KIT_LIB)/asap7sc7p5t_$${group}_LVT_SS_nldm_*.lib.gz > $$target.$$$$; \
	  mv -f $$target.$$$$ $$target; \
	done; \
	target=$(SYNTH_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm.lib; \
	cp -f $(KIT_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $$target.$$$$; \
	mv -f $$target.$$$$ $$target; \
	for macro in $(MACROS); do \
	  cp -f $(KIT_LIB)/$$macro.lib $(SYNTH_LIB)/$$macro.lib.$$$$; \
	  mv -f $(SYNTH_LIB)/$$macro.lib.$$$$ $(SYNTH_LIB)/$$macro.lib; \
	done
	touch $@

# Yosys runs on one thread. TMPDIR is short because ABC can hang on a long one.
# Each level depends on its own RTL only
level_rtl = $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('$(call design_of,$(1))'))['files']))")
$(foreach level,$(LEVELS),$(eval RTL_$(level) := $(call level_rtl,$(level))))

.SECONDEXPANSION:
$(BUILD_ROOT)/%/1_synth.v: $(SYNTH_LIB)/.unpacked flow/yosys/synth.tcl $$(RTL_$$*) $$(call design_of,$$*)
	mkdir -p $(@D)
	@echo "synth: $* in $(@D)"
	TMPDIR=/tmp LEVEL=$* SYNTH_DESIGN=$(call design_of,$*) SYNTH_OUT=$(@D) SYNTH_LIB=$(SYNTH_LIB) \
	  yosys -q -l $(@D)/1_synth.log -c flow/yosys/synth.tcl
	@grep -E ' cells$$' $(@D)/1_synth.stat | sed 's/^ */synth: $* /'

# Size the fitter at both moment widths, outside the build
SIZING := $(BUILD_ROOT)/synth/lme_fitter_moment1
synth-sizing: $(BUILD_ROOT)/lme_fitter/1_synth.v $(SYNTH_LIB)/.unpacked
	mkdir -p $(SIZING)
	TMPDIR=/tmp LEVEL=lme_fitter SYNTH_DESIGN=designs/lme_fitter.json SYNTH_OUT=$(SIZING) SYNTH_LIB=$(SYNTH_LIB) \
	  SYNTH_PARAMS=MOMENT_PIXELS=1 yosys -q -l $(SIZING)/1_synth.log -c flow/yosys/synth.tcl
	@grep -E ' cells$$' $(BUILD_ROOT)/lme_fitter/1_synth.stat | sed 's/^ */sizing: MOMENT_PIXELS=2 /'
	@grep -E ' cells$$' $(SIZING)/1_synth.stat | sed 's/^ */sizing: MOMENT_PIXELS=1 /'

synth: $(BUILD_ROOT)/$(LEVEL)/1_synth.v
synth-%: $(BUILD_ROOT)/%/1_synth.v ;
synth-all: $(foreach level,$(LEVELS),synth-$(level))

include flow/pnr.mk
include flow/sim_checks.mk
include flow/timing_checks.mk

# Sign-off configuration
lock:
	$(SIGNOFF) lock

validate:
	for file in $(foreach level,$(LEVELS),signoff/$(level).limits.toml signoff/$(level).toml); do \
	  echo "validate: $$file"; $(SIGNOFF) validate $$file || exit 1; \
	done

# The top's mutants are drawn over every module, the partitions' among them
FUNCTION_CHECKS := lock,design,bench,coverage
FUNCTION_CHECKS_basenji_lme := lock,design,bench,coverage,mutants

function-%:
	$(SIGNOFF) run signoff/$*.toml --only $(or $(FUNCTION_CHECKS_$*),$(FUNCTION_CHECKS)) -j $(SIGNOFF_JOBS)

# The lane is judged placed, the other levels from their netlists
early_input = $(if $(filter lme_lane,$(1)),$(BUILD_ROOT)/lme_lane/3_1_global_place.odb,$(BUILD_ROOT)/$(1)/1_synth.v)
early-%:
	$(SIGNOFF) run signoff/$*.toml --early $(call early_input,$*) -j $(SIGNOFF_JOBS)

# Testbench in Verilator, for quick local runs
BENCH_DIR := $(BUILD_ROOT)/bench
BENCH_FILES := $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
bench_plusargs = $(PYTHON_EXE) -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))"

$(BENCH_DIR)/Vbasenji_lme_tb: $(RTL) tb/basenji_lme_tb.sv $(wildcard tb/macros/*.v tb/models/*.v) design.json
	mkdir -p $(BENCH_DIR)
	# Turn on the RTL's assertions, which the sign-off bench build leaves off
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --build-jobs 4 \
	  --top-module basenji_lme_tb -Mdir $(BENCH_DIR)/obj -o ../Vbasenji_lme_tb \
	  $(BENCH_FILES) tb/macros/*.v tb/models/*.v tb/basenji_lme_tb.sv

bench: $(BENCH_DIR)/Vbasenji_lme_tb
	@passed=0; failed=0; \
	while read -r plusargs; do \
	  name=$$(echo $$plusargs | tr -d '+' | tr ' ' ','); \
	  echo "bench: $$name"; \
	  $(BENCH_DIR)/Vbasenji_lme_tb $$plusargs +period_ns=1.0 > $(BENCH_DIR)/$$name.log 2>&1; \
	  status=$$?; last=$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); tail -n 5 $(BENCH_DIR)/$$name.log; fi; \
	done < <($(bench_plusargs)); \
	echo "bench: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Reference model self-check and the committed cases against it
model:
	cd model && $(PYTHON_EXE) check_model.py
	for case in tests/cases/*/; do \
	  echo "model: $$case"; $(PYTHON_EXE) model/lme_model.py $$case || exit 1; \
	done

# Hand-off views of every level: GDS, abstract, timing views, netlist, SPEF, SDC
HANDOFF := $(BUILD_ROOT)/handoff
handoff-%:
	$(MAKE) LEVEL=$* gds abstract
	mkdir -p $(HANDOFF)
	cp $(BUILD_ROOT)/$*/6_final.gds $(HANDOFF)/$*.gds
	cp $(BUILD_ROOT)/$*/6_final.v $(HANDOFF)/$*.v
	cp $(BUILD_ROOT)/$*/6_final.spef $(HANDOFF)/$*.spef
	cp $(BUILD_ROOT)/$*/abstract/$*.lef $(foreach corner,ss tt ff,$(BUILD_ROOT)/$*/abstract/$*_$(corner).lib) $(HANDOFF)/
	cp constraints/$*.func.sdc constraints/$*.shift.sdc $(HANDOFF)/
	@echo "handoff: $* in $(HANDOFF)"

# The manifest stops the hand-off when any level's file is missing
handoff: $(foreach level,lme_lane lme_fitter basenji_lme,handoff-$(level))
	$(PYTHON_EXE) scripts/handoff_manifest.py --handoff $(HANDOFF) --build-root $(BUILD_ROOT) \
	  lme_lane lme_fitter basenji_lme

# Sign-off of every level, partitions first, then the project's own checks.
# The partitions build side by side, and their sign-off runs beside the top's
# build, which starts only once both partitions are built because it would
# otherwise rebuild them itself.
signoff-%: handoff-%
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff:
	@status=0; \
	echo "signoff: lme_lane, lme_fitter and the top's synthesis"; \
	$(MAKE) --no-print-directory -j3 handoff-lme_lane handoff-lme_fitter $(BUILD_ROOT)/basenji_lme/1_synth.v || status=1; \
	echo "signoff: signoff-lme_lane, signoff-lme_fitter and the top's build"; \
	$(MAKE) --no-print-directory -j3 -k signoff-lme_lane signoff-lme_fitter handoff-basenji_lme || status=1; \
	for target in signoff-basenji_lme own-checks; do \
	  echo "signoff: $$target"; \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	test $$status -eq 0

# Continuous integration
# Every step runs even after a failure, so that the summary counts them all.
CI_STEPS := $(foreach level,$(LEVELS),function-$(level)) synth-all ci-global-place ci-floorplan \
	$(foreach level,$(LEVELS),early-$(level)) reset-split

ci-global-place:
	$(MAKE) LEVEL=lme_lane global_place

ci-floorplan:
	$(MAKE) LEVEL=lme_lane CHECK_ODB=$(BUILD_ROOT)/lme_lane/3_1_global_place.odb check-floorplan

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory -j 3 $$step; then passed=$$((passed + 1)); result=passed; \
	  else failed=$$((failed + 1)); result=FAILED; fi; \
	  echo "ci: $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	mkdir -p $(BUILD_ROOT)/ci; \
	echo "$$passed passed, $$failed failed" | tee $(BUILD_ROOT)/ci/summary.txt; \
	test $$failed -eq 0

.PHONY: synth synth-all synth-sizing lock validate bench model ci ci-global-place ci-floorplan handoff signoff FORCE
FORCE:
