# Continuous integration

.PHONY: ci ci-a0 ci-model ci-function ci-flow ci-early check-floorplan check-floorplan-selftest check-constraints

SIGNOFF_CONFIG := signoff/tile_binner.toml
PLACED := $(BUILD)/4_place.odb

# A0 and B0 run side by side once A1's patched sources and cases, which
# both read, are written. B0's log is printed when both are done.
CI_B0_THREADS ?= 6
ci: a1-sources a1-cases
	@mkdir -p build
	@$(MAKE) --no-print-directory ci-b0 THREADS=$(CI_B0_THREADS) > build/ci_b0.log 2>&1 & b0=$$!; \
	$(MAKE) --no-print-directory ci-a0; a0_status=$$?; \
	wait $$b0; b0_status=$$?; \
	echo "ci: B0's log follows"; cat build/ci_b0.log; \
	echo "ci: A0 exit $$a0_status, B0 exit $$b0_status"; \
	test $$a0_status -eq 0 -a $$b0_status -eq 0

ci-a0: ci-model ci-function ci-flow ci-early check-floorplan check-floorplan-selftest check-power-sources ci-a1 pin-table-selftest reset-crossings reset-crossings-selftest ring-timed ring-timed-selftest \
    antenna-gds-selftest

# Check the reference model and that the committed cases are its output,
# with no case file that the repository lacks
ci-model: model-test cases
	git diff --exit-code -- tests/cases
	@new=$$(git ls-files --others --exclude-standard -- tests/cases); \
	if [ -n "$$new" ]; then echo "ci-model: case files not in the repository:" $$new; exit 1; fi

# Run the bench under sign-off, with its mutants and coverage
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci-function

# Run the flow through placement with its own checks
ci-flow: place check-paths check-constraints

# Hold the placed design's constraints and taps to the specification
ci-early: $(PLACED)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED) --out build/signoff/ci-early

# Check the placed design against the floorplan and scan targets. Every
# miss fails the run, since signoff/pending covers only the final database.
FLOORPLAN_ODB ?= $(PLACED)
FLOORPLAN_LOG ?= $(LOGS)/check_floorplan.log
check-floorplan: $(FLOORPLAN_ODB)
	@mkdir -p $(dir $(FLOORPLAN_LOG))
	CHECK_ODB=$(FLOORPLAN_ODB) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(FLOORPLAN_LOG) 2>&1 \
	    || { grep -E '^(pass|FAIL|floorplan check)' $(FLOORPLAN_LOG) || tail -20 $(FLOORPLAN_LOG); exit 1; }
	grep -E '^(pass|floorplan check)' $(FLOORPLAN_LOG)
	grep -q '^floorplan check: every target met$$' $(FLOORPLAN_LOG)

# Show the CI check failing on a database with a rotated macro and a moved
# pin, through the same target with the bad database in place of the placed one
BAD_FLOORPLAN := $(BUILD)/selftest/bad_floorplan.odb
check-floorplan-selftest: $(PLACED)
	CHECK_ODB=$(PLACED) BAD_ODB=$(BAD_FLOORPLAN) openroad -no_init -no_splash -exit scripts/make_bad_floorplan.tcl
	! $(MAKE) --no-print-directory check-floorplan FLOORPLAN_ODB=$(BAD_FLOORPLAN) \
	    FLOORPLAN_LOG=$(LOGS)/check_floorplan_selftest.log
	grep -E '^FAIL .* is in R90$$' $(LOGS)/check_floorplan_selftest.log
	grep -E '^FAIL port prim_valid is on north' $(LOGS)/check_floorplan_selftest.log
	echo "check-floorplan-selftest: the CI check fails on the bad database"

# Check that every endpoint is constrained and every constraint matches
check-constraints: $(PLACED)
	@mkdir -p $(LOGS)
	for sdc in constraints/func.sdc constraints/shift.sdc; do \
	    log=$(LOGS)/check_constraints_$$(basename $$sdc .sdc).log; \
	    CHECK_ODB=$(PLACED) CHECK_SDC=$$sdc openroad -no_init -no_splash -exit scripts/check_constraints.tcl > $$log 2>&1 || { cat $$log; exit 1; }; \
	    if grep -E '(STA|ORD)-[0-9]+.*(not found|no match|matches nothing)' $$log; then echo "constraints: $$sdc names something that is not there"; exit 1; fi; \
	    tail -1 $$log; \
	done

# Feed points for static IR drop, from the power grid
.PHONY: power-sources
power-sources: $(BUILD)/3_pdn.odb scripts/power_sources.tcl
	SOURCES_ODB=$(BUILD)/3_pdn.odb SOURCES_TOML=signoff/tile_binner.power.toml \
	    openroad -no_init -no_splash -exit scripts/power_sources.tcl

# Check that the committed feed points match the power grid
.PHONY: check-power-sources
check-power-sources: $(BUILD)/3_pdn.odb scripts/power_sources.tcl
	SOURCES_ODB=$(BUILD)/3_pdn.odb SOURCES_TOML=$(BUILD)/power_sources.toml \
	    openroad -no_init -no_splash -exit scripts/power_sources.tcl
	diff signoff/tile_binner.power.toml $(BUILD)/power_sources.toml

# Check that A1's patches apply to the frozen files and run A1's bench
.PHONY: ci-a1
ci-a1: a1-patch-check a1-patch-check-selftest a1-bench
