# FUMITORY-MDET build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

include tools/tools.mk

# Levels
# mdet is the released block with three candidate evaluators, mdet_e4 the full-rate
# grade with four, and mdet_m4 the compact derivative with four 512-word macros. All
# build from the same RTL, and the level picks the macros that set the evaluator count
# and the memory depth, the SRAM views and the bench's case set.
LEVELS := mdet mdet_e4 mdet_m4
LEVEL ?= mdet
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL is '$(LEVEL)', not one of $(LEVELS))
endif
RTL_DEFINES_mdet :=
RTL_DEFINES_mdet_e4 := MDET_NUM_EVAL=4
RTL_DEFINES_mdet_m4 := MDET_SRAM_WORDS=512
CASE_SET_mdet := s43
CASE_SET_mdet_e4 := s32
CASE_SET_mdet_m4 := s43
LEVEL_SETTINGS_mdet :=
LEVEL_SETTINGS_mdet_e4 := flow/settings_mdet_e4.tcl
LEVEL_SETTINGS_mdet_m4 := flow/settings_mdet_m4.tcl
SRAM_WRAPPER_mdet := rtl/sky130/mdet_sram_256x32.sv
SRAM_WRAPPER_mdet_e4 := rtl/sky130/mdet_sram_256x32.sv
SRAM_WRAPPER_mdet_m4 := rtl/sky130/mdet_sram_512x32.sv
SRAM_MODEL_mdet := tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv
SRAM_MODEL_mdet_e4 := tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv
SRAM_MODEL_mdet_m4 := tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv
KIT_VIEWS_NAME_mdet := sky130hd
KIT_VIEWS_NAME_mdet_e4 := sky130hd
KIT_VIEWS_NAME_mdet_m4 := sky130hd_sram512
# The IHP reference of mdet_m4 is that of mdet, so it keeps mdet's RTL macros.
IHP_DEFINES_mdet :=
IHP_DEFINES_mdet_e4 := MDET_NUM_EVAL=4
IHP_DEFINES_mdet_m4 :=
RTL_DEFINES := $(RTL_DEFINES_$(LEVEL))
CASE_SET := $(CASE_SET_$(LEVEL))
LEVEL_SETTINGS := $(LEVEL_SETTINGS_$(LEVEL))
IHP_DEFINES := $(IHP_DEFINES_$(LEVEL))
SRAM_WRAPPER := $(SRAM_WRAPPER_$(LEVEL))
SRAM_MODEL := $(SRAM_MODEL_$(LEVEL))
export LEVEL RTL_DEFINES CASE_SET LEVEL_SETTINGS SRAM_WRAPPER SRAM_MODEL

BUILD ?= build/$(LEVEL)
KIT_FOLDER ?= build/kit
KIT ?= sky130hd
SIGNOFF ?= signoff
SIGNOFF_HOME ?= /opt/signoff
SIGNOFF_CONFIG ?= signoff/$(LEVEL).toml
SIGNOFF_OUT ?= build/signoff/$(LEVEL)

# Sources
RTL := $(sort $(wildcard rtl/*.sv))
# Each level reads the wrapper of its own SRAM only.
RTL_SKY130 := $(RTL) $(sort rtl/sky130/mdet_clock_gate.sv rtl/sky130/mdet_clock_mux.sv rtl/sky130/mdet_sync.sv $(SRAM_WRAPPER_$(LEVEL)))
RTL_IHP := $(RTL) $(sort $(wildcard rtl/ihp/*.sv))
SDC_FUNC := constraints/mdet_func.sdc
SDC_SHIFT := constraints/mdet_shift.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc))

# Content stamps
# A stage's stamp holds a hash of its input files and settings, and is rewritten only when that
# hash changes, so a stage is redone when content changes and never for a newer date alone.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "changed: $@"; fi
endef

.PHONY: FORCE
FORCE:

# Kit views
# The sky130 views come in one set for each SRAM, and a level reads the set of its own.
KIT_VIEWS_NAME := $(KIT_VIEWS_NAME_$(LEVEL))
KIT_VIEWS := $(KIT_FOLDER)/$(KIT_VIEWS_NAME).tcl
IHP_VIEWS := $(KIT_FOLDER)/ihp-sg13g2.tcl
KIT_VIEW_SETS := sky130hd sky130hd_sram512 ihp-sg13g2

$(foreach set,$(KIT_VIEW_SETS),$(KIT_FOLDER)/$(set).hash): FORCE
	$(call stamp,flow/kit.tcl,$(basename $(@F)) $(PDK_ROOT) $(FLOW_HOME))

$(KIT_FOLDER)/%.tcl $(KIT_FOLDER)/%.mk: $(KIT_FOLDER)/%.hash
	tclsh flow/kit.tcl $* $(KIT_FOLDER)

.PHONY: kit
kit: $(foreach set,$(KIT_VIEW_SETS),$(KIT_FOLDER)/$(set).tcl)

ifeq ($(filter clean,$(MAKECMDGOALS)),)
include $(KIT_FOLDER)/$(KIT_VIEWS_NAME).mk
endif

# Synthesis
$(BUILD)/synth.hash: FORCE
	$(call stamp,$(RTL_SKY130) $(SDC_FILES) $(SYNTH_SCRIPT) $(KIT_VIEWS) $(KIT_MACRO_LIB) $(KIT_MACRO_LEF),$(SYNTH_VERSION) $(RTL_DEFINES))

$(BUILD)/synth.v: $(BUILD)/synth.hash
	rm -rf $(BUILD)/synth_stages
	printf '%s\n' $(RTL_SKY130) > $(BUILD)/synth.files
	$(SYNTH) $(SYNTH_SCRIPT) $(KIT_VIEWS) $(BUILD)/synth.files $(SDC_FUNC) $(SIGNOFF_HOME) $(BUILD) 2>&1 | tee $(BUILD)/synth.log

.PHONY: synth
synth: $(BUILD)/synth.v

# IHP reference synthesis
$(BUILD)/ihp/synth.hash: FORCE $(IHP_VIEWS)
	$(call stamp,$(RTL_IHP) $(SDC_FILES) $(SYNTH_SCRIPT) $(SYNTH_IHP_SCRIPT) $(IHP_VIEWS),$(SYNTH_VERSION) $(IHP_DEFINES))

$(BUILD)/ihp/synth.v: $(BUILD)/ihp/synth.hash
	rm -rf $(BUILD)/ihp/synth_stages
	printf '%s\n' $(RTL_IHP) > $(BUILD)/ihp/synth.files
	RTL_DEFINES='$(IHP_DEFINES)' $(SYNTH) $(SYNTH_IHP_SCRIPT) $(IHP_VIEWS) $(BUILD)/ihp/synth.files $(SDC_FUNC) $(SIGNOFF_HOME) $(BUILD)/ihp 2>&1 | tee $(BUILD)/ihp/synth.log

.PHONY: ihp
ihp: $(BUILD)/ihp/synth.v

# Layout stages
-include flow/layout.mk
-include flow/backend.mk
-include flow/eco_metal.mk

.PHONY: place
place: spares

# Netlist and layout that CI checks
CI_NETLIST ?= $(BUILD)/spares.v
PLACED_DEF ?= $(BUILD)/spares.def
FINAL_DEF ?= $(BUILD)/final.def

$(PLACED_DEF) $(CI_NETLIST): $(BUILD)/spares.odb ;

# Equivalence with the RTL
EQUIV_NETLIST ?= $(CI_NETLIST)

$(BUILD)/equiv.hash: FORCE $(EQUIV_NETLIST) $(BUILD)/synth.v
	$(call stamp,$(RTL_SKY130) $(EQUIV_NETLIST) $(BUILD)/synth.v $(EQUIV_SCRIPT) $(EQUIV_JOB) $(KIT_VIEWS),$(EQUIV_VERSION) $(SYNTH_VERSION) $(RTL_DEFINES))

$(BUILD)/equiv.pass: $(BUILD)/equiv.hash
	rm -f $@
	$(EQUIV_SCRIPT) $(KIT_VIEWS) $(BUILD)/synth.files $(EQUIV_NETLIST) $(BUILD)/synth_stages $(BUILD)/equiv
	cp $(BUILD)/equiv/result.txt $@

.PHONY: equiv
equiv: $(BUILD)/equiv.pass

# Early sign-off of constraints and taps
.PHONY: early
early: $(PLACED_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D build=$(BUILD) --early $(PLACED_DEF)

# Checks of every landing
CI_CHECKS ?= lock,design,bench,coverage,mutants

SIGNOFF_CI_OUT ?= build/signoff/ci_$(LEVEL)

.PHONY: signoff-ci
signoff-ci:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D build=$(BUILD) --only $(CI_CHECKS) --out $(SIGNOFF_CI_OUT)

# Hold share of the gated register banks on the workload
# RELEASED names the sign-off folder whose power and activity price the clock pins.
RELEASED ?= $(SIGNOFF_OUT)

.PHONY: hold_share
hold_share: $(BUILD)/synth.v
	BUILD=$(BUILD) scripts/hold_share.py --released $(RELEASED)

# Die, pins, macro placements and regions against a released build
# RELEASED_BUILD names the released level's build folder, which has no default.
RELEASED_BUILD ?=

.PHONY: drop_in
drop_in: $(BUILD)/final.odb
	@test -n '$(RELEASED_BUILD)' || { echo 'drop_in: set RELEASED_BUILD to the released build folder'; exit 1; }
	scripts/drop_in.py --released $(RELEASED_BUILD) --build $(BUILD)

# Unit harnesses against the model
.PHONY: unit
unit:
	status=0; for harness in tests/unit/*/run.sh; do \
	    echo "unit: level $(LEVEL), $$harness"; \
	    UNIT_WORK=$(BUILD)/unit/$$(basename $$(dirname $$harness)) sh $$harness || status=1; \
	done; exit $$status

# Four-state simulation of the outputs after reset
.PHONY: fourstate
fourstate:
	BUILD=$(BUILD) scripts/fourstate.sh

# Scan shift through every chain of the placed netlist
.PHONY: scan_shift
scan_shift: $(CI_NETLIST)
	BUILD=$(BUILD) scripts/scan_shift.sh $(CI_NETLIST) $(BUILD)/scan_chains.txt

# Model tests
# The model and the case files are the same for every level.
.PHONY: model_tests
model_tests:
	status=0; for test in tests/model/test_*.py; do \
	    echo "model: $$test"; \
	    python3 $$test || { echo "model: $$test FAILED"; status=1; }; \
	done; exit $$status

# Landing checks of every level
# make ci runs the model tests once, then tells each level that they ran.
CI_MODEL_TESTS ?= run

.PHONY: ci ci-level
ci:
	missed=(); start=$$SECONDS; \
	echo "ci: model tests, once for every level"; \
	if $(MAKE) --no-print-directory model_tests; then \
	    echo "ci: model tests passed ($$((SECONDS - start)) s)"; \
	else \
	    echo "ci: model tests FAILED ($$((SECONDS - start)) s)"; missed+=("model tests"); \
	fi; \
	for level in $(LEVELS); do \
	    $(MAKE) --no-print-directory ci-level LEVEL=$$level CI_MODEL_TESTS=ran || missed+=("level $$level"); \
	done; \
	for name in "$${missed[@]}"; do echo "ci: missed: $$name"; done; \
	if [ $${#missed[@]} -ne 0 ]; then echo "ci: FAIL after $$((SECONDS - start)) s"; exit 1; fi; \
	echo "ci: the model tests and every level passed in $$((SECONDS - start)) s"

ci-level:
	BUILD=$(BUILD) CI_MODEL_TESTS=$(CI_MODEL_TESTS) scripts/ci.sh

# Sign-off
# The command judges the routed layout, then the project's own scripts cover what it does not measure.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff: all
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	BUILD=$(BUILD) scripts/own_checks.sh || status=1; \
	exit $$status

# Clock insertion delay and skew from the routed layout with sign-off's parasitics
.PHONY: clock_report
clock_report: $(BUILD)/final.odb
	KIT_VIEWS=$(KIT_VIEWS) CLOCK_DEF=$(BUILD)/final.def CLOCK_SPEF=$(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef \
	    $(PNR_RUN) scripts/clock_report.tcl

# SRAM timing budgets from the routed layout with sign-off's parasitics
# Each corner and mode is timed in a session of its own, with one corner's views loaded.
SRAM_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

.PHONY: sram_budget
sram_budget: $(BUILD)/final.odb
	for corner in $(SRAM_CORNERS); do for sdc in $(SDC_FUNC) $(SDC_SHIFT); do \
	    KIT_VIEWS=$(KIT_VIEWS) SRAM_DEF=$(BUILD)/final.def SRAM_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef \
	    SRAM_CORNER=$$corner SRAM_SDC=$$sdc SRAM_OUT=$(BUILD)/sram_budget \
	    $(PNR_RUN) scripts/sram_budget.tcl || exit 1; \
	done; done

# Workload power by class, clock tree level and unit
# The workload runs on the routed netlist and its dump becomes SAIF on the way. A timing session at the
# typical corner, with sign-off's parasitics and propagated clocks, takes the power of every cell, and
# again for the registers with their data at rest.
POWER_DIR = $(BUILD)/power_report
POWER_SPEF = $(SIGNOFF_OUT)/parasitics/tt_025C_1v80.spef
POWER_UNANNOTATED_MAX ?= 0.5

.PHONY: power_report
power_report: $(BUILD)/final.odb
	@test -f $(POWER_SPEF) || { echo "power_report: missing parasitics $(POWER_SPEF), which sign-off extracts"; \
	    echo "power_report: FAIL"; exit 1; }
	rm -f $(POWER_DIR)/report.txt $(POWER_DIR)/summary.json
	BUILD=$(BUILD) POWER_DIR=$(POWER_DIR) SIMULATE=$(SIMULATE) scripts/power_activity.sh $(BUILD)/final.v
	KIT_VIEWS=$(KIT_VIEWS) POWER_DEF=$(BUILD)/final.def POWER_SPEF=$(POWER_SPEF) POWER_SAIF=$(POWER_DIR)/activity.saif \
	    POWER_SDC=$(SDC_FUNC) POWER_DIR=$(POWER_DIR) $(PNR_RUN) scripts/power_report.tcl 2>&1 | tee $(POWER_DIR)/session.log
	python3 scripts/power_report.py --dir $(POWER_DIR) --level $(LEVEL) --signoff $(SIGNOFF_OUT) \
	    --unannotated-max $(POWER_UNANNOTATED_MAX)

# LLR stream of the IHP reference against the routed sky130 netlist
.PHONY: compare_ihp
compare_ihp: $(BUILD)/final.odb $(BUILD)/ihp/synth.v
	BUILD=$(BUILD) scripts/compare_ihp.sh $(BUILD)/final.v

.PHONY: all
all: synth ihp place equiv finish gds views picture_routed spares_picture

.PHONY: clean
clean:
	rm -rf $(BUILD) $(KIT_FOLDER)

# IHP reference timing at the slow corner, ideal clocks and no wires
# Each mode is timed in a run of its own, and the report fails if a section of either is missing.
IHP_REPORT_SECTIONS := Size,Wrapper cells,Setup,Worst paths,High fan-out nets

$(BUILD)/ihp/timing_%.rpt: $(BUILD)/ihp/synth.v flow/ihp_timing.tcl $(SDC_FILES) $(IHP_VIEWS)
	rm -f $@
	KIT_VIEWS=$(IHP_VIEWS) NETLIST=$< MODE=$* SDC_FILE=constraints/mdet_$*.sdc REPORT=$@ \
	    $(PNR_RUN) flow/ihp_timing.tcl 2>&1 | tee $(BUILD)/ihp/timing_$*.log

$(BUILD)/ihp/timing.rpt: $(BUILD)/ihp/timing_func.rpt $(BUILD)/ihp/timing_shift.rpt
	rm -f $@
	IFS=,; sections='$(IHP_REPORT_SECTIONS)'; for part in $^; do for section in $$sections; do \
	    grep -qx "== $$section" $$part || { echo "ihp_report: no section '$$section' in $$part"; exit 1; }; \
	done; done
	cat $^ > $@
	@echo "ihp_report: every section of both modes written to $@"

.PHONY: ihp_report
ihp_report: $(BUILD)/ihp/timing.rpt

# Single-gate changes in the bit minimums and evaluators of the routed netlist, each seen by a run
# A change that only the scan capture run sees must be listed as redundant, with proofs that passed on
# this netlist, so the proofs that the list names for the level run first.
.PHONY: gate_faults
gate_faults: $(BUILD)/final.odb
	status=0; proofs=$$(scripts/gate_faults.py --proofs) || status=1; \
	for proof in $$proofs; do \
	    $(MAKE) --no-print-directory $$proof LEVEL=$(LEVEL) BUILD=$(BUILD) NETLIST_mdet= || status=1; \
	done; \
	BUILD=$(BUILD) GATE_FAULT_JOBS=$(THREADS) scripts/gate_faults.py $(BUILD)/final.v || status=1; \
	exit $$status

# Proofs that the sorting network's valid and order muxes see equal inputs at four evaluators
# The RTL proof needs no build. The netlist proof reads the routed netlist of mdet_e4, that of this
# build at that level, and that of mdet for its three-evaluator controls unless NETLIST_mdet is empty.
NETLIST_mdet ?= build/mdet/final.v
NETLIST_mdet_e4 ?= $(if $(filter mdet_e4,$(LEVEL)),$(BUILD),build/mdet_e4)/final.v
.PHONY: formal_lanes formal_lanes_netlist
formal_lanes:
	FORMAL_WORK=$(BUILD)/formal/bit_min_lanes FORMAL_PASS=$(abspath $(BUILD)/formal/$@.pass) \
	    tests/formal/bit_min_lanes/run.sh

formal_lanes_netlist:
	FORMAL_WORK=$(BUILD)/formal/bit_min_lanes_netlist FORMAL_PASS=$(abspath $(BUILD)/formal/$@.pass) \
	    FORMAL_NETLIST_E4=$(abspath $(NETLIST_mdet_e4)) FORMAL_NETLIST=$(abspath $(NETLIST_mdet)) \
	    tests/formal/bit_min_lanes/netlist.sh

# Proofs that the fourth sorted lane at three evaluators is the unused one, so that a listed change
# that shows only through that lane is redundant on this build's routed netlist
.PHONY: formal_unused_lane formal_unused_lane_netlist
formal_unused_lane:
	FORMAL_WORK=$(BUILD)/formal/bit_min_unused_lane FORMAL_PASS=$(abspath $(BUILD)/formal/$@.pass) \
	    tests/formal/bit_min_unused_lane/run.sh

formal_unused_lane_netlist:
	FORMAL_WORK=$(BUILD)/formal/bit_min_unused_lane_netlist FORMAL_PASS=$(abspath $(BUILD)/formal/$@.pass) \
	    FORMAL_LEVEL=$(LEVEL) FORMAL_NETLIST=$(abspath $(BUILD)/final.v) \
	    tests/formal/bit_min_unused_lane/netlist.sh

# Proof that a changed lane bit of a sorting stage shows only between elements of equal metric, so
# that a listed change of it is redundant on this build's routed netlist
.PHONY: formal_tie_lane_netlist
formal_tie_lane_netlist:
	FORMAL_WORK=$(BUILD)/formal/bit_min_tie_lane_netlist FORMAL_PASS=$(abspath $(BUILD)/formal/$@.pass) \
	    FORMAL_LEVEL=$(LEVEL) FORMAL_NETLIST=$(abspath $(BUILD)/final.v) \
	    tests/formal/bit_min_tie_lane/netlist.sh
