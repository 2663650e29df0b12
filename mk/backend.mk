# Scan, clock trees, routing and finish

KIT_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
KIT_SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
KIT_KLAYOUT := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech

SRAM_LEF := $(KIT_SRAM)/lef/$(SRAM).lef
SRAM_ANTENNA_LEF := $(BUILD)/views/$(SRAM)_antenna.lef
STREAM_LEFS := $(KIT_CELLS)/techlef/sky130_fd_sc_hd__nom.tlef $(KIT_CELLS)/lef/sky130_fd_sc_hd.lef $(SRAM_LEF)
STREAM_GDS := $(KIT_CELLS)/gds/sky130_fd_sc_hd.gds $(KIT_SRAM)/gds/$(SRAM).gds
BACKEND_COMMON := $(OPENROAD_COMMON) flow/backend_common.tcl
FINAL := $(BUILD)/6_final
CHECKS := $(BUILD)/checks
OPENROAD_RUN := openroad -no_init -no_splash -exit

.PHONY: scan cts grt drt eco finish flow signoff signoff-builds signoff-a0-inputs signoff-a0 own-checks own-checks-selftest \
    scan-sim scan-sim-selftest reset-xsim reset-xsim-selftest \
    check-final-floorplan check-final-floorplan-selftest clock-check clock-check-selftest

scan: $(BUILD)/5_scan.odb
cts: $(BUILD)/6_cts.odb
grt: $(BUILD)/7_grt.odb
drt: $(BUILD)/8_drt.odb
eco: $(BUILD)/8_ant2.odb
finish: $(FINAL).gds
flow: finish

# Stage stamps, as for the stages before
$(BUILD)/stamps/5_scan: flow/5_scan.tcl $(BACKEND_COMMON) $(BUILD)/4_place.odb FORCE
	$(call stamp)
$(BUILD)/stamps/6_cts: flow/6_cts.tcl flow/macro_clock_limits.tcl constraints/shift.sdc $(BACKEND_COMMON) $(BUILD)/5_scan.odb FORCE
	$(call stamp,$(CLOCK_GATES))
$(BUILD)/stamps/7_grt: flow/7_grt.tcl $(BACKEND_COMMON) flow/routed_repair.tcl flow/guides.tcl $(SRAM_ANTENNA_LEF) \
    $(BUILD)/6_cts.odb FORCE
	$(call stamp)
$(BUILD)/stamps/8_drt: flow/8_drt.tcl $(BACKEND_COMMON) flow/routed_repair.tcl flow/guides.tcl $(BUILD)/7_grt.odb FORCE
	$(call stamp)
$(BUILD)/stamps/8_eco: flow/8_eco.tcl constraints/shift.sdc $(BACKEND_COMMON) flow/routed_repair.tcl flow/guides.tcl flow/antenna_lift.tcl flow/drt_access.tcl flow/8_route.tcl \
    flow/macro_clock.tcl flow/macro_clock_limits.tcl $(BUILD)/8_drt.odb FORCE
	$(call stamp)
$(BUILD)/stamps/8_eco2: flow/8_eco2.tcl flow/8_eco.tcl constraints/shift.sdc $(BACKEND_COMMON) flow/routed_repair.tcl flow/guides.tcl flow/antenna_lift.tcl flow/drt_access.tcl flow/8_route.tcl \
    flow/macro_clock.tcl flow/macro_clock_limits.tcl $(BUILD)/8_eco.odb $(BUILD)/8_eco_slow.spef $(BUILD)/8_eco_fast.spef FORCE
	$(call stamp)
$(BUILD)/stamps/8_eco2_extract: flow/extract.tcl $(BACKEND_COMMON) flow/routed_repair.tcl $(BUILD)/8_eco2.odb FORCE
	$(call stamp)
FINAL_ECO_SCRIPTS := flow/8_eco3.tcl flow/macro_clock.tcl flow/macro_clock_limits.tcl $(BACKEND_COMMON) \
    flow/routed_repair.tcl flow/guides.tcl flow/antenna_lift.tcl flow/drt_access.tcl flow/8_route.tcl
$(BUILD)/stamps/8_eco3: $(FINAL_ECO_SCRIPTS) $(BUILD)/8_eco2.odb $(BUILD)/8_eco2_slow.spef $(BUILD)/8_eco2_fast.spef FORCE
	$(call stamp)
$(BUILD)/stamps/8_eco3_extract: flow/extract.tcl $(BACKEND_COMMON) flow/routed_repair.tcl $(BUILD)/8_eco3.odb FORCE
	$(call stamp)
$(BUILD)/stamps/8_eco4: $(FINAL_ECO_SCRIPTS) $(BUILD)/8_eco3.odb $(BUILD)/8_eco3_slow.spef $(BUILD)/8_eco3_fast.spef FORCE
	$(call stamp)
$(BUILD)/stamps/8_eco4_extract: flow/extract.tcl $(BACKEND_COMMON) flow/routed_repair.tcl $(BUILD)/8_eco4.odb FORCE
	$(call stamp)
$(BUILD)/stamps/8_ant_extract: flow/extract.tcl $(BACKEND_COMMON) flow/routed_repair.tcl $(BUILD)/8_ant.odb FORCE
	$(call stamp)
$(BUILD)/stamps/9_finish: flow/9_finish.tcl $(BACKEND_COMMON) flow/routed_repair.tcl flow/guides.tcl $(BUILD)/8_ant2.odb FORCE
	$(call stamp)
$(BUILD)/stamps/9_stream: flow/backend_stream.py $(FINAL).def $(STREAM_LEFS) $(STREAM_GDS) FORCE
	$(call stamp)

$(REPORTS)/scan_chains.txt: $(BUILD)/5_scan.odb ;
$(BUILD)/8_eco_slow.spef $(BUILD)/8_eco_fast.spef: $(BUILD)/8_eco.odb ;

# Extraction of the second pass's routes, in a session of its own, for
# the final targeted ECO
$(BUILD)/8_eco2_slow.spef: $(BUILD)/stamps/8_eco2_extract
	@mkdir -p $(LOGS)
	set -o pipefail; EXTRACT_STAGE=8_eco2 openroad -no_init -no_splash -exit flow/extract.tcl 2>&1 \
	    | tee $(LOGS)/8_eco2_extract.log | grep '^extract:'
$(BUILD)/8_eco2_fast.spef: $(BUILD)/8_eco2_slow.spef ;

# Final targeted ECO in two rounds: the edits and global route in one
# session, then detailed routing in sessions of flow/8_route.tcl. A route
# session that stops on a pin without access point moves that cell,
# writes the database and exits with code 3, and the next session goes
# on from it. $(1) is the round's stage, $(2) the stage it times, $(3) its
# pass number and $(4) the round.
define final_eco
$(BUILD)/$(1).odb: $(BUILD)/stamps/$(1)
	@mkdir -p $(LOGS)
	set -o pipefail; ECO_FROM=$(2) ECO_STAGE=$(1) ECO_ROUND=$(4) ECO_DIODE_PREFIX=eco$(3)_diode \
	    openroad -no_init -no_splash -exit flow/8_eco3.tcl 2>&1 | tee $(LOGS)/$(1).log > /dev/null
	@for session in 1 2 3 4; do \
	    echo "$(1): route session $$$$session"; \
	    ECO_STAGE=$(1) ECO_PASS=$(3) ECO_DIODE_PREFIX=eco$(3)_diode ROUTE_SESSION=$$$$session \
	        openroad -no_init -no_splash -exit flow/8_route.tcl >> $(LOGS)/$(1).log 2>&1; status=$$$$?; \
	    test $$$$status -eq 3 || exit $$$$status; \
	done; echo "$(1): still stopped after 4 route sessions"; exit 1
endef
$(eval $(call final_eco,8_eco3,8_eco2,3,1))
$(eval $(call final_eco,8_eco4,8_eco3,4,2))

# Extraction of the first round's routes, for the second
$(BUILD)/8_eco3_slow.spef: $(BUILD)/stamps/8_eco3_extract
	@mkdir -p $(LOGS)
	set -o pipefail; EXTRACT_STAGE=8_eco3 openroad -no_init -no_splash -exit flow/extract.tcl 2>&1 \
	    | tee $(LOGS)/8_eco3_extract.log | grep '^extract:'
$(BUILD)/8_eco3_fast.spef: $(BUILD)/8_eco3_slow.spef ;

# Extraction of the second round's routes, for the antenna repair
$(BUILD)/8_eco4_slow.spef: $(BUILD)/stamps/8_eco4_extract
	@mkdir -p $(LOGS)
	set -o pipefail; EXTRACT_STAGE=8_eco4 openroad -no_init -no_splash -exit flow/extract.tcl 2>&1 \
	    | tee $(LOGS)/8_eco4_extract.log | grep '^extract:'
$(BUILD)/8_eco4_fast.spef: $(BUILD)/8_eco4_slow.spef ;

# Antenna repair on the final routes with the corrected models, in two
# passes, since the routes of the first pass's changed nets can break the
# rule on them again. Each pass edits in one session and routes in
# sessions of flow/8_ant_route.tcl. $(1) is the pass's stage and $(2) the
# stage it repairs.
define antenna_pass
$(BUILD)/stamps/$(1): flow/8_ant.tcl flow/8_ant_route.tcl flow/antenna_models.tcl $(FINAL_ECO_SCRIPTS) $(SRAM_ANTENNA_LEF) \
    $(BUILD)/$(2).odb $(BUILD)/$(2)_slow.spef $(BUILD)/$(2)_fast.spef FORCE
	$$(call stamp)
$(BUILD)/$(1).odb: $(BUILD)/stamps/$(1)
	@mkdir -p $(LOGS)
	set -o pipefail; ECO_FROM=$(2) ECO_STAGE=$(1) ECO_DIODE_PREFIX=$(3) \
	    openroad -no_init -no_splash -exit flow/8_ant.tcl 2>&1 | tee $(LOGS)/$(1).log > /dev/null
	@for session in 1 2 3 4; do \
	    echo "$(1): route session $$$$session"; \
	    ECO_STAGE=$(1) ECO_DIODE_PREFIX=$(3) ROUTE_SESSION=$$$$session \
	        openroad -no_init -no_splash -exit flow/8_ant_route.tcl >> $(LOGS)/$(1).log 2>&1; status=$$$$?; \
	    test $$$$status -eq 3 || exit $$$$status; \
	done; echo "$(1): still stopped after 4 route sessions"; exit 1
endef
$(eval $(call antenna_pass,8_ant,8_eco4,ant_diode))
$(eval $(call antenna_pass,8_ant2,8_ant,ant2_diode))

# Extraction of the first antenna pass's routes, for the second
$(BUILD)/8_ant_slow.spef: $(BUILD)/stamps/8_ant_extract
	@mkdir -p $(LOGS)
	set -o pipefail; EXTRACT_STAGE=8_ant openroad -no_init -no_splash -exit flow/extract.tcl 2>&1 \
	    | tee $(LOGS)/8_ant_extract.log | grep '^extract:'
$(BUILD)/8_ant_fast.spef: $(BUILD)/8_ant_slow.spef ;

# Final database, DEF, netlist and parasitics
$(FINAL).odb: $(BUILD)/stamps/9_finish
	@mkdir -p $(LOGS)
	set -o pipefail; $(OPENROAD_RUN) flow/9_finish.tcl 2>&1 | tee $(LOGS)/9_finish.log > /dev/null
$(FINAL).def $(FINAL).v $(FINAL)_slow.spef $(FINAL)_fast.spef: $(FINAL).odb ;

# GDS and layout picture, with every kit file read in place
$(FINAL).gds: $(BUILD)/stamps/9_stream
	@mkdir -p $(LOGS) $(REPORTS)
	set -o pipefail; klayout -zz -r flow/backend_stream.py \
	    -rd def_file=$(FINAL).def -rd gds_file=$(FINAL)_partial.gds -rd png_file=$(REPORTS)/final.png \
	    -rd lef_files="$(STREAM_LEFS)" -rd cell_gds="$(STREAM_GDS)" \
	    -rd layer_map=$(KIT_KLAYOUT)/sky130A.map -rd layer_props=$(KIT_KLAYOUT)/sky130A.lyp \
	    -rd top_name=tile_binner 2>&1 | tee $(LOGS)/9_stream.log
	mv $(FINAL)_partial.gds $@

# Macro LEF with a gate area on every input, which the kit's LEF lacks,
# so that antenna repair protects the nets into the macros
$(SRAM_ANTENNA_LEF): $(SRAM_LEF)
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

# Own checks of the final views, each also run on a spoilt input that it
# must fail on
SCAN_SIM = tclsh scripts/scan_shift_sim.tcl $(FINAL).v $(REPORTS)/scan_chains.txt
RESET_XSIM = tclsh scripts/reset_xsim.tcl $(FINAL).v
CHECK_FLOORPLAN = $(OPENROAD_RUN) scripts/check_floorplan.tcl
CHECK_CLOCKS = $(OPENROAD_RUN) scripts/check_clock_tree.tcl
CHECK_INPUTS := $(FINAL).v $(REPORTS)/scan_chains.txt $(FINAL).odb $(FINAL)_slow.spef $(FINAL)_fast.spef

# Scan shift through every chain of the final netlist
scan-sim: $(CHECK_INPUTS)
	$(SCAN_SIM) $(CHECKS)/scan_sim

# Show it failing on a netlist whose chain 0 skips a flop
scan-sim-selftest: $(CHECK_INPUTS)
	! $(SCAN_SIM) $(CHECKS)/scan_sim_short short

# Four-state reset simulation of the final netlist
reset-xsim: $(CHECK_INPUTS)
	$(RESET_XSIM) $(CHECKS)/reset_xsim

# Show it failing on a netlist with an undriven prim_ready
reset-xsim-selftest: $(CHECK_INPUTS)
	! $(RESET_XSIM) $(CHECKS)/reset_xsim_cut prim_ready

# Floorplan, utilization and spare targets on the final database
check-final-floorplan: $(CHECK_INPUTS)
	@mkdir -p $(LOGS)
	CHECK_ODB=$(FINAL).odb $(CHECK_FLOORPLAN) > $(LOGS)/check_final_floorplan.log 2>&1 \
	    || { grep -E '^(pass|FAIL|floorplan check)' $(LOGS)/check_final_floorplan.log; exit 1; }
	grep -E '^(pass|floorplan check)' $(LOGS)/check_final_floorplan.log

# Show it failing once the spare gates are gone
check-final-floorplan-selftest: $(CHECK_INPUTS)
	@mkdir -p $(CHECKS) $(LOGS)
	CHECK_ODB=$(FINAL).odb BAD_ODB=$(CHECKS)/bad_spares.odb $(OPENROAD_RUN) scripts/make_bad_spares.tcl
	! CHECK_ODB=$(CHECKS)/bad_spares.odb $(CHECK_FLOORPLAN) > $(LOGS)/check_bad_spares.log 2>&1
	grep -E '^FAIL spare' $(LOGS)/check_bad_spares.log

# Clock skew and insertion delay, one corner a session
clock-check: $(CHECK_INPUTS)
	@mkdir -p $(LOGS)
	@failed=0; for corner in slow fast; do \
	    log=$(LOGS)/clock_check_$$corner.log; \
	    CHECK_ODB=$(FINAL).odb CHECK_SPEF=$(FINAL)_$$corner.spef CHECK_CORNER=$$corner \
	        $(CHECK_CLOCKS) > $$log 2>&1 || failed=1; \
	    grep -E '^(pass|FAIL|figure|clock check|clock +corner|[a-z_]+clk +(slow|fast))' $$log; \
	done; test $$failed -eq 0

# Show it failing with a macro clock pin moved to the root, with one pin
# late past its tolerance, and with one falling edge alone late past its
# limit, the last two on the extracted routes
clock-check-selftest: $(CHECK_INPUTS)
	@mkdir -p $(LOGS)
	! CHECK_ODB=$(FINAL).odb CHECK_CORNER=slow CHECK_MUTATE=macro_on_root \
	    $(CHECK_CLOCKS) > $(LOGS)/clock_check_selftest.log 2>&1
	grep -E '^FAIL .*macro pin' $(LOGS)/clock_check_selftest.log
	! CHECK_ODB=$(FINAL).odb CHECK_SPEF=$(FINAL)_slow.spef CHECK_CORNER=slow CHECK_MUTATE=macro_late \
	    $(CHECK_CLOCKS) > $(LOGS)/clock_check_selftest_late.log 2>&1
	grep -E '^FAIL .*macro pin .* rising edge .* off by \+' $(LOGS)/clock_check_selftest_late.log
	! CHECK_ODB=$(FINAL).odb CHECK_SPEF=$(FINAL)_slow.spef CHECK_CORNER=slow CHECK_MUTATE=macro_fall_late \
	    $(CHECK_CLOCKS) > $(LOGS)/clock_check_selftest_fall.log 2>&1
	grep -E '^FAIL .*macro pin .* falling edge' $(LOGS)/clock_check_selftest_fall.log
	! grep -E '^FAIL .*rising edge' $(LOGS)/clock_check_selftest_fall.log

own-checks-selftest: scan-sim-selftest reset-xsim-selftest check-final-floorplan-selftest clock-check-selftest \
    antenna-gds-selftest

# Run every own check, going on past a failure so that every miss shows
# in one run. The checks run in this make, not a recursive one, so that
# options such as -o reach them.
own-checks: $(CHECK_INPUTS) $(FINAL).gds $(FINAL).def
	@mkdir -p $(LOGS) $(CHECKS)
	@failed=""; \
	echo "== scan-sim"; $(SCAN_SIM) $(CHECKS)/scan_sim || failed="$$failed scan-sim"; \
	echo "== reset-xsim"; $(RESET_XSIM) $(CHECKS)/reset_xsim || failed="$$failed reset-xsim"; \
	echo "== check-final-floorplan"; CHECK_ODB=$(FINAL).odb $(CHECK_FLOORPLAN) > $(LOGS)/check_final_floorplan.log 2>&1 \
	    || failed="$$failed check-final-floorplan"; \
	grep -E '^(pass|FAIL|floorplan check)' $(LOGS)/check_final_floorplan.log; \
	echo "== clock-check"; for corner in slow fast; do \
	    log=$(LOGS)/clock_check_$$corner.log; \
	    CHECK_ODB=$(FINAL).odb CHECK_SPEF=$(FINAL)_$$corner.spef CHECK_CORNER=$$corner \
	        $(CHECK_CLOCKS) > $$log 2>&1 || failed="$$failed clock-check-$$corner"; \
	    grep -E '^(pass|FAIL|figure|clock check)' $$log; \
	done; \
	echo "== antenna-gds"; mkdir -p $(CHECKS)/antenna_gds; \
	$(ANTENNA_GDS) --gds $(FINAL).gds --def $(FINAL).def --report $(CHECKS)/antenna_gds/antenna_gds.txt \
	    > $(CHECKS)/antenna_gds/antenna_gds.log 2>&1 || failed="$$failed antenna-gds"; \
	grep -E '^antenna gds: (PASS|FAIL|ERROR|  )' $(CHECKS)/antenna_gds/antenna_gds.log \
	    || tail -5 $(CHECKS)/antenna_gds/antenna_gds.log; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks: all passed"

# Rebuild A0, A1 and B0 to GDS from a clean checkout, then run sign-off and
# the own checks on A0 and B0, and sign-off, the spare count and the layout
# XOR against A0 on A1. RECORD=--record writes a release run's figures to
# runs/signoff.csv.
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
ifneq ($(BUILD),build/flow)
$(error signoff/tile_binner.toml reads build/flow, so run make signoff without BUILD)
endif
endif
RECORD ?=
# The builds come first: B0 builds in its own folder, so make -j2 signoff
# builds it beside A0 and A1. Sign-off and the checks then run one
# revision at a time, each with the machine to itself, since sign-off's
# equivalence check has decided differently on the same inputs when it
# shared the machine with other runs (run record *A1's equivalence on
# rel12's databases*).
signoff:
	$(MAKE) --no-print-directory signoff-builds
	@status=0; \
	$(MAKE) --no-print-directory -j1 signoff-a0 || status=1; \
	$(MAKE) --no-print-directory -j1 b0-signoff || status=1; \
	exit $$status

signoff-builds: signoff-a0-inputs b0-build

signoff-a0-inputs: $(FINAL).gds $(CHECK_INPUTS) a1-layout a1-synth a1-cases a1-design

signoff-a0: signoff-a0-inputs
	@status=0; \
	signoff run signoff/tile_binner.toml $(RECORD) --out build/signoff/tile_binner || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	signoff run signoff/tile_binner_a1.toml $(RECORD) --out build/signoff/tile_binner_a1 || status=1; \
	$(MAKE) --no-print-directory spare-count layout-xor || status=1; \
	$(MAKE) --no-print-directory antenna-gds ANTENNA_LAYOUT=$(A1_FINAL) ANTENNA_CHECKS=$(A1_BUILD)/checks/antenna_gds \
	    || status=1; \
	exit $$status
