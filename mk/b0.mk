# Revision B0

# B0 builds in its own folders with A1's patched bench. Its outline is A0's:
# the floorplan sizes the core from A0's standard-cell area (floorplan
# report of rel9) and not from B0's own netlist.
B0_BUILD ?= build/b0
B0_FLOW := $(B0_BUILD)/flow
B0_CONFIG := signoff/tile_binner_b0.toml
B0_STDCELL_AREA := 698199
B0_UNITS := $(wildcard b0/rtl/*.v)
B0_FLOW_VARS := BUILD=$(B0_FLOW) RTL_LIST=$(B0_BUILD)/rtl.list STDCELL_AREA=$(B0_STDCELL_AREA) \
    CLOCK_GATES=1 XOR_ISLANDS=none

.PHONY: b0 b0-design b0-synth b0-place b0-cts b0-finish b0-build b0-signoff b0-function b0-early ci-b0

b0: b0-place

b0-design: $(B0_BUILD)/design.json

$(B0_BUILD)/design.json: design.json b0/b0_design.py $(B0_UNITS) $(A1_BUILD)/stamps/sources
	@mkdir -p $(@D)
	python3 b0/b0_design.py --a1-build $(A1_BUILD) --list $(B0_BUILD)/rtl.list --out $@

b0-synth: b0-design
	$(MAKE) --no-print-directory synth $(B0_FLOW_VARS)

b0-place: b0-design
	$(MAKE) --no-print-directory place place-image check-paths $(B0_FLOW_VARS)

b0-cts: b0-design
	$(MAKE) --no-print-directory cts $(B0_FLOW_VARS)

b0-finish: b0-design
	$(MAKE) --no-print-directory finish $(B0_FLOW_VARS)

# Sign off B0's final design and run the own checks on it
B0_THREADS ?= $(THREADS)
b0-build:
	$(MAKE) --no-print-directory b0-finish THREADS=$(B0_THREADS)

b0-signoff: b0-build
	@status=0; \
	signoff run $(B0_CONFIG) $(RECORD) --out build/signoff/tile_binner_b0 || status=1; \
	$(MAKE) --no-print-directory own-checks $(B0_FLOW_VARS) || status=1; \
	exit $$status

# Run B0's bench, mutants and coverage under sign-off
b0-function: b0-design a1-cases
	signoff run $(B0_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/b0_function

# Hold B0's placed design to its constraints, taps and floorplan
b0-early: b0-place
	signoff run $(B0_CONFIG) --early $(B0_FLOW)/4_place.odb --out build/signoff/b0_early
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_ODB=$(B0_FLOW)/4_place.odb \
	    FLOORPLAN_LOG=$(B0_FLOW)/logs/check_floorplan.log

ci-b0: b0-function b0-early

# Estimate the workload's power at an earlier stage, on placement
# parasitics. Sign-off's power check on that stage's database gives the
# workload activity of its netlist and then stops at extraction, since the
# database has no routes; any other outcome fails here.
ESTIMATE_CONFIG ?= $(B0_CONFIG)
ESTIMATE_BUILD ?= $(B0_FLOW)
ESTIMATE_STAGE ?= 6_cts
ESTIMATE_NAME ?= $(basename $(notdir $(ESTIMATE_CONFIG)))_$(ESTIMATE_STAGE)
ESTIMATE_DIR := build/power/$(ESTIMATE_NAME)
ESTIMATE_MACRO_MW := $(shell python3 -c 'import tomllib; print(tomllib.load(open("signoff/tile_binner.limits.toml", "rb"))["power"]["macro_mw"]["$(SRAM)"])' 2>/dev/null)

.PHONY: power-estimate
power-estimate: $(ESTIMATE_BUILD)/$(ESTIMATE_STAGE).odb
	@mkdir -p $(ESTIMATE_DIR)
	signoff run $(ESTIMATE_CONFIG) --only power -D flow=$(ESTIMATE_BUILD) -D stage=$(ESTIMATE_STAGE) --out build/signoff/activity_$(ESTIMATE_NAME) \
	    > $(ESTIMATE_DIR)/activity.log 2>&1 || true
	@grep -q 'extraction found no routed net' $(ESTIMATE_DIR)/activity.log \
	    || { tail -5 $(ESTIMATE_DIR)/activity.log; echo "power-estimate: sign-off's power check did not stop where expected"; exit 1; }
	@test -s build/signoff/activity_$(ESTIMATE_NAME)/activity/activity.tcl \
	    || { echo "power-estimate: no workload activity"; exit 1; }
	FLOW_BUILD=$(ESTIMATE_BUILD) ESTIMATE_ODB=$< ESTIMATE_ACTIVITY=build/signoff/activity_$(ESTIMATE_NAME)/activity/activity.tcl \
	    ESTIMATE_SDC=constraints/func.sdc ESTIMATE_MACRO_MW=$(ESTIMATE_MACRO_MW) ESTIMATE_OUT=$(ESTIMATE_DIR)/power.txt \
	    $(OPENROAD_RUN) scripts/power_estimate.tcl > $(ESTIMATE_DIR)/estimate.log 2>&1 \
	    || { tail -5 $(ESTIMATE_DIR)/estimate.log; exit 1; }
	cat $(ESTIMATE_DIR)/power.txt

# Show the estimate failing on an activity file cut to its first tenth
.PHONY: power-estimate-selftest
power-estimate-selftest: $(ESTIMATE_BUILD)/$(ESTIMATE_STAGE).odb
	@test -s build/signoff/activity_$(ESTIMATE_NAME)/activity/activity.tcl \
	    || { echo "power-estimate-selftest: run make power-estimate first"; exit 1; }
	@mkdir -p $(ESTIMATE_DIR)/selftest
	lines=$$(wc -l < build/signoff/activity_$(ESTIMATE_NAME)/activity/activity.tcl); \
	    head -n $$((lines / 10)) build/signoff/activity_$(ESTIMATE_NAME)/activity/activity.tcl > $(ESTIMATE_DIR)/selftest/activity.tcl
	! FLOW_BUILD=$(ESTIMATE_BUILD) ESTIMATE_ODB=$< ESTIMATE_ACTIVITY=$(ESTIMATE_DIR)/selftest/activity.tcl \
	    ESTIMATE_SDC=constraints/func.sdc ESTIMATE_MACRO_MW=$(ESTIMATE_MACRO_MW) ESTIMATE_OUT=$(ESTIMATE_DIR)/selftest/power.txt \
	    $(OPENROAD_RUN) scripts/power_estimate.tcl > $(ESTIMATE_DIR)/selftest/estimate.log 2>&1
	grep '^power estimate: the activity covers' $(ESTIMATE_DIR)/selftest/estimate.log
	@echo "power-estimate-selftest: the estimate fails on a cut activity file"
