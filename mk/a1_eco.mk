# Revision A1 layout, a metal-only ECO on A0's final database
#
# This file is read ahead of mk/backend.mk, so its prerequisites name only
# the main Makefile's variables.

A1_BUILD ?= build/a1
A1_START ?= $(BUILD)/6_final.odb
A1_FINAL := $(A1_BUILD)/6_final
A1_REPORTS := $(A1_BUILD)/reports
A1_LOGS := $(A1_BUILD)/logs
A1_VIEWS := $(A1_BUILD)/views/$(SRAM)_TT_1p8V_25C.lib
A1_ACCESS := $(A1_BUILD)/a1_access.odb
A1_ECO_RUN = A1_START_ODB=$(A1_START) A1_ACCESS_ODB=$(A1_ACCESS) FLOW_BUILD=$(A1_BUILD) $(OPENROAD_RUN) eco/a1_eco.tcl

.PHONY: a1 a1-layout a1-eco-selftest a1-resume-selftest

a1: a1-layout
a1-layout: $(A1_FINAL).gds

# The ECO session reads the macro's timing view from its own build folder.
# The synthesis make of A1 writes the same file, so the rule is left out there.
ifneq ($(A1_BUILD),$(BUILD))
$(A1_VIEWS): $(SRAM_LIB)
	@mkdir -p $(@D)
	cp $< $@
endif

$(A1_BUILD)/stamps/a1_access: eco/a1_pin_access.py $(A1_START) FORCE
	$(call stamp)
$(A1_BUILD)/stamps/a1_eco: eco/a1_eco.tcl flow/backend_common.tcl flow/guides.tcl flow/antenna_lift.tcl $(OPENROAD_COMMON) $(A1_ACCESS) $(A1_VIEWS) FORCE
	$(call stamp)
$(A1_BUILD)/stamps/a1_stream: flow/backend_stream.py $(A1_FINAL).def $(KIT_LEFS) FORCE
	$(call stamp)

# A0's database with each cell's own access points, at A0's vias
$(A1_ACCESS): $(A1_BUILD)/stamps/a1_access
	@mkdir -p $(A1_LOGS)
	set -o pipefail; A1_START_ODB=$(A1_START) A1_ACCESS_ODB=$@ openroad -python -no_init -exit eco/a1_pin_access.py \
	    2>&1 | tee $(A1_LOGS)/a1_access.log | grep -E '^access:'

# Final database, DEF, netlist and parasitics of A1. A session whose route
# stops on a pin without access point ends with exit code 3 after writing
# its database and state, and the next session resumes from them.
A1_SESSIONS := 1 2 3 4
$(A1_FINAL).odb: $(A1_BUILD)/stamps/a1_eco
	@mkdir -p $(A1_LOGS)
	@rm -f $(A1_LOGS)/a1_eco.log; for session in $(A1_SESSIONS); do \
	    echo "a1 eco: session $$session"; \
	    A1_RESUME=$$(( session > 1 ? 1 : 0 )) $(A1_ECO_RUN) > $(A1_LOGS)/a1_eco_$$session.log 2>&1; status=$$?; \
	    cat $(A1_LOGS)/a1_eco_$$session.log >> $(A1_LOGS)/a1_eco.log; \
	    grep -E '^(eco|time):' $(A1_LOGS)/a1_eco_$$session.log; \
	    test $$status -eq 3 || exit $$status; \
	done; echo "a1 eco: still stopped after $(words $(A1_SESSIONS)) sessions"; exit 1
$(A1_FINAL).def $(A1_FINAL).v $(A1_FINAL)_slow.spef $(A1_FINAL)_fast.spef: $(A1_FINAL).odb ;

# GDS and layout picture, streamed as for A0
$(A1_FINAL).gds: $(A1_BUILD)/stamps/a1_stream
	@mkdir -p $(A1_LOGS) $(A1_REPORTS)
	set -o pipefail; klayout -zz -r flow/backend_stream.py \
	    -rd def_file=$(A1_FINAL).def -rd gds_file=$(A1_FINAL)_partial.gds -rd png_file=$(A1_REPORTS)/final.png \
	    -rd lef_files="$(STREAM_LEFS)" -rd cell_gds="$(STREAM_GDS)" \
	    -rd layer_map=$(KIT_KLAYOUT)/sky130A.map -rd layer_props=$(KIT_KLAYOUT)/sky130A.lyp \
	    -rd top_name=tile_binner 2>&1 | tee $(A1_LOGS)/a1_stream.log
	mv $(A1_FINAL)_partial.gds $@

# Show the ECO's placement check stopping on a fill cell moved by a site
a1-eco-selftest: $(A1_ACCESS) $(A1_VIEWS)
	@mkdir -p $(A1_LOGS)
	! A1_ECO_SELFTEST=1 $(A1_ECO_RUN) > $(A1_LOGS)/a1_eco_selftest.log 2>&1
	grep -E '^eco: FAIL placement' $(A1_LOGS)/a1_eco_selftest.log

# Show a route that stopped on a pin without access point resuming in a new
# session. The first session blocks the compare's moved pin, so its route
# must stop there with DRT-1231 and exit code 3, a later session must
# resume, and the last route report must be empty. It writes A1's views, so
# it refuses the A1 build folder itself. With A1_RESUME_BLOCK=0 no pin is
# blocked and the test must fail.
A1_RESUME_BLOCK ?= 1
a1-resume-selftest: $(A1_ACCESS) $(A1_VIEWS)
	@test "$$(readlink -m $(A1_BUILD))" != "$$(readlink -m build/a1)" \
	    || { echo "a1 resume selftest: FAIL, give it an A1_BUILD of its own, not build/a1"; exit 1; }
	@mkdir -p $(A1_LOGS)
	@rm -f $(A1_LOGS)/a1_resume_*.log $(A1_REPORTS)/a1_drt_violations.rpt $(A1_REPORTS)/a1_eco_figures.txt
	@echo "a1 resume selftest: session 1, A1_TEST_BLOCK_PIN=$(A1_RESUME_BLOCK)"; \
	log=$(A1_LOGS)/a1_resume_1.log; \
	A1_TEST_BLOCK_PIN=$(A1_RESUME_BLOCK) A1_RESUME=0 $(A1_ECO_RUN) > $$log 2>&1; status=$$?; \
	grep -E '^(eco: (test|route|resumed)|time:)|DRT-1231' $$log; \
	pin=$$(sed -n 's/^eco: test moved [0-9]* access points of \([^ ]*\) .*/\1/p' $$log); \
	test $$status -eq 3 || { echo "a1 resume selftest: FAIL, session 1 ended with exit code $$status, not 3"; exit 1; }; \
	test -n "$$pin" || { echo "a1 resume selftest: FAIL, session 1 blocked no pin"; exit 1; }; \
	grep -qF "[ERROR DRT-1231] Pin $$pin does not have access point" $$log \
	    || { echo "a1 resume selftest: FAIL, session 1 did not stop with DRT-1231 on $$pin"; exit 1; }; \
	grep -qF "eco: route stopped on $$pin without access point (DRT-1231)" $$log \
	    || { echo "a1 resume selftest: FAIL, session 1 did not handle the stop on $$pin"; exit 1; }; \
	echo "a1 resume selftest: session 1 stopped on $$pin with DRT-1231, exit code 3"; \
	for session in 2 3 4; do \
	    echo "a1 resume selftest: session $$session resumes"; \
	    log=$(A1_LOGS)/a1_resume_$$session.log; \
	    A1_RESUME=1 $(A1_ECO_RUN) > $$log 2>&1; status=$$?; \
	    grep -E '^(eco: (test|route|resumed)|time:)|DRT-1231' $$log; \
	    grep -q '^eco: resumed from ' $$log \
	        || { echo "a1 resume selftest: FAIL, session $$session did not resume (exit code $$status)"; exit 1; }; \
	    test $$status -eq 3 || break; \
	done; \
	test $$status -eq 0 || { echo "a1 resume selftest: FAIL, last session ended with exit code $$status"; exit 1; }
	@report=$(A1_REPORTS)/a1_drt_violations.rpt; \
	test -f $$report || { echo "a1 resume selftest: FAIL, no router report $$report"; exit 1; }; \
	test ! -s $$report || { echo "a1 resume selftest: FAIL, $$(grep -c 'violation type' $$report) router violations in $$report"; exit 1; }; \
	grep -qx 'router_violations 0' $(A1_REPORTS)/a1_eco_figures.txt \
	    || { echo "a1 resume selftest: FAIL, the figures do not give 0 router violations"; exit 1; }; \
	echo "a1 resume selftest: PASS, the route resumed in a new session and ended with 0 router violations"
