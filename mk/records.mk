# Release record figures

RECORD_SIGNOFF ?= build/signoff/tile_binner
RECORD_RUN ?=
OUT ?= $(REPORTS)
SLEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
RELEASE_PATHS = python3 scripts/release_paths.py
CLOCK_SLEW = openroad -no_init -no_splash -exit scripts/clock_pin_slew.tcl
SHIFT_CROSSINGS = openroad -no_init -no_splash -exit scripts/shift_crossings.tcl
CROSS_SDC ?= constraints/shift.sdc
CROSS_NAME ?= shift
RECORD_SELFTEST = $(OUT)/records_selftest

.PHONY: release-paths release-paths-selftest clock-slew clock-slew-selftest \
    shift-crossings shift-crossings-selftest

# Worst setup and hold endpoints, clock pin slew and port-register skew
# of a sign-off run, as reStructuredText tables. It reads the clock pin
# slew that make clock-slew wrote to the same OUT.
release-paths:
	@$(RELEASE_PATHS) $(RECORD_SIGNOFF) --slew $(OUT) $(if $(RECORD_RUN),--run $(RECORD_RUN))

# Time the clock pins on the sign-off's own layout and parasitics, one
# corner a session, since several corners in one session mix latencies
clock-slew:
	@mkdir -p $(OUT)
	@for corner in $(SLEW_CORNERS); do \
	    log=$(OUT)/clock_slew_$$corner.log; \
	    echo "clock-slew: timing $$corner"; \
	    SLEW_SIGNOFF=$(RECORD_SIGNOFF) SLEW_CORNER=$$corner SLEW_REPORT=$(OUT)/clock_slew_$$corner.tsv \
	        $(CLOCK_SLEW) > $$log 2>&1 || { grep '^clock slew' $$log || tail -5 $$log; exit 1; }; \
	    grep '^clock slew: .* worst' $$log; \
	done

# Show the tables passing on the sign-off run, then failing on a
# truncated setup report, a missing hold report, a line that no rule
# reads, and an unknown line in a latch path's time borrowing block. Each bad folder links every other file to the run's own.
release-paths-selftest:
	@rm -rf $(RECORD_SELFTEST)/paths && mkdir -p $(RECORD_SELFTEST)/paths
	$(RELEASE_PATHS) $(RECORD_SIGNOFF) --slew $(OUT) --output $(RECORD_SELFTEST)/paths/good.rst
	@failed=0; run=$(abspath $(RECORD_SIGNOFF)); \
	for fault in 'truncated:func/ss_100C_1v60/setup.rpt:ends before its slack line' \
	    'missing:shift/ff_n40C_1v95/hold.rpt:no report' \
	    'unparsed:func/ff_n40C_1v95/hold.rpt:cannot parse line' \
	    'borrow:func/ss_100C_1v60/setup.rpt:cannot parse line in the time borrowing block'; do \
	    bad=$${fault%%:*}; rest=$${fault#*:}; report=$${rest%%:*}; message=$${rest#*:}; \
	    folder=$(RECORD_SELFTEST)/paths/$$bad; \
	    mkdir -p $$folder && cp -rs $$run/timing $$folder/ && ln -s $$run/report.json $$folder/; \
	    rm $$folder/timing/$$report; \
	    lines=$$(wc -l < $$run/timing/$$report); \
	    case $$bad in \
	        truncated) head -n $$((lines / 2)) $$run/timing/$$report > $$folder/timing/$$report;; \
	        unparsed) { head -n 20 $$run/timing/$$report; echo '  0.1000 slack (GUESSED)'; \
	            tail -n +21 $$run/timing/$$report; } > $$folder/timing/$$report;; \
	        borrow) grep -q '^Time Borrowing Information$$' $$run/timing/$$report \
	            || { echo "release-paths self-test: $$report has no time borrowing block"; exit 1; }; \
	            sed '/^Time Borrowing Information$$/a open edge guessed    0.1000' $$run/timing/$$report \
	            > $$folder/timing/$$report;; \
	    esac; \
	    if $(RELEASE_PATHS) $$folder --slew $(OUT) > $$folder.log 2>&1; then \
	        echo "release-paths self-test: $$bad passed"; failed=1; \
	    elif ! grep "^release paths: FAIL .*$$message" $$folder.log; then \
	        echo "release-paths self-test: $$bad failed for another reason"; cat $$folder.log; failed=1; \
	    fi; \
	done; test $$failed -eq 0
	@echo "release-paths self-test: every bad case failed"

# Show the slew script failing on parasitics cut after their first 200
# nets, where most clock nets then have none
clock-slew-selftest:
	@rm -rf $(RECORD_SELFTEST)/slew && mkdir -p $(RECORD_SELFTEST)/slew/signoff/parasitics
	ln -s $(abspath $(RECORD_SIGNOFF))/layout $(RECORD_SELFTEST)/slew/signoff/layout
	awk '/^\*D_NET/ { nets++ } nets > 200 { exit } { print }' $(RECORD_SIGNOFF)/parasitics/tt_025C_1v80.spef \
	    > $(RECORD_SELFTEST)/slew/signoff/parasitics/tt_025C_1v80.spef
	! SLEW_SIGNOFF=$(RECORD_SELFTEST)/slew/signoff SLEW_CORNER=tt_025C_1v80 \
	    SLEW_REPORT=$(RECORD_SELFTEST)/slew/clock_slew_tt_025C_1v80.tsv \
	    $(CLOCK_SLEW) > $(RECORD_SELFTEST)/slew/cut.log 2>&1
	grep '^clock slew: FAIL .* has no parasitics' $(RECORD_SELFTEST)/slew/cut.log
	@echo "clock-slew self-test: the cut parasitics failed"

# Crossing slacks between the two clocks in scan shift, at each corner,
# on the sign-off's own layout and parasitics, one corner a session.
# CROSS_SDC names the constraints (CROSS_NAME tags the reports), so that
# an earlier release's shift constraints can be timed on the same layout.
shift-crossings:
	@mkdir -p $(OUT)
	@for corner in $(SLEW_CORNERS); do \
	    log=$(OUT)/crossings_$(CROSS_NAME)_$$corner.log; \
	    CROSS_SIGNOFF=$(RECORD_SIGNOFF) CROSS_CORNER=$$corner SHIFT_SDC=$(CROSS_SDC) \
	        CROSS_REPORT=$(OUT)/crossings_$(CROSS_NAME)_$$corner.tsv \
	        $(SHIFT_CROSSINGS) > $$log 2>&1 || { grep '^shift crossings' $$log || tail -5 $$log; exit 1; }; \
	    grep '^shift crossings: .* worst' $$log; \
	done

# Show the crossing script failing on parasitics cut after their first
# 200 nets, and on constraints that make the two clocks asynchronous, so
# that no crossing is timed
shift-crossings-selftest:
	@rm -rf $(RECORD_SELFTEST)/crossings && mkdir -p $(RECORD_SELFTEST)/crossings/signoff/parasitics
	ln -s $(abspath $(RECORD_SIGNOFF))/layout $(RECORD_SELFTEST)/crossings/signoff/layout
	awk '/^\*D_NET/ { nets++ } nets > 200 { exit } { print }' $(RECORD_SIGNOFF)/parasitics/tt_025C_1v80.spef \
	    > $(RECORD_SELFTEST)/crossings/signoff/parasitics/tt_025C_1v80.spef
	! CROSS_SIGNOFF=$(RECORD_SELFTEST)/crossings/signoff CROSS_CORNER=tt_025C_1v80 \
	    CROSS_REPORT=$(RECORD_SELFTEST)/crossings/cut.tsv \
	    $(SHIFT_CROSSINGS) > $(RECORD_SELFTEST)/crossings/cut.log 2>&1
	grep '^shift crossings: FAIL .* clock net drivers have no parasitics' $(RECORD_SELFTEST)/crossings/cut.log
	{ cat constraints/shift.sdc; echo 'set_clock_groups -asynchronous -group core_clk -group ring_clk'; } \
	    > $(RECORD_SELFTEST)/crossings/asynchronous.sdc
	! CROSS_SIGNOFF=$(RECORD_SIGNOFF) CROSS_CORNER=tt_025C_1v80 SHIFT_SDC=$(RECORD_SELFTEST)/crossings/asynchronous.sdc \
	    CROSS_REPORT=$(RECORD_SELFTEST)/crossings/asynchronous.tsv \
	    $(SHIFT_CROSSINGS) > $(RECORD_SELFTEST)/crossings/asynchronous.log 2>&1
	grep '^shift crossings: FAIL no crossing from ring_clk to core_clk' $(RECORD_SELFTEST)/crossings/asynchronous.log
	@echo "shift-crossings self-test: both bad inputs failed"

# Worst hold into the macros' input pins at ff, on the sign-off's own
# layout and parasitics, for the reason in the SDC that keeps the macros'
# hold checks at their typical value
MACRO_HOLD = openroad -no_init -no_splash -exit scripts/macro_hold.tcl
.PHONY: macro-hold macro-hold-selftest
macro-hold:
	@mkdir -p $(OUT)
	@HOLD_SIGNOFF=$(RECORD_SIGNOFF) HOLD_CORNER=ff_n40C_1v95 $(MACRO_HOLD) > $(OUT)/macro_hold.log 2>&1 \
	    || { grep '^macro hold' $(OUT)/macro_hold.log || tail -5 $(OUT)/macro_hold.log; exit 1; }
	@grep -A8 '^Endpoint' $(OUT)/macro_hold.log; grep '^macro hold: .* worst' $(OUT)/macro_hold.log

# Show it failing on a sign-off folder without parasitics
macro-hold-selftest:
	@rm -rf $(RECORD_SELFTEST)/hold && mkdir -p $(RECORD_SELFTEST)/hold/signoff
	ln -s $(abspath $(RECORD_SIGNOFF))/layout $(RECORD_SELFTEST)/hold/signoff/layout
	! HOLD_SIGNOFF=$(RECORD_SELFTEST)/hold/signoff HOLD_CORNER=ff_n40C_1v95 $(MACRO_HOLD) \
	    > $(RECORD_SELFTEST)/hold/missing.log 2>&1
	grep '^macro hold: FAIL no file .*ff_n40C_1v95.spef' $(RECORD_SELFTEST)/hold/missing.log
	@echo "macro-hold-selftest: the report fails without parasitics"
