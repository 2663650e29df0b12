# Ring node with gate delays

RING_TIMED_BUILD ?= build/ring_timed
RING_TIMED_RTL ?= rtl/tbin_ring.v
RING_TIMED_UNITS := rtl/tbin_sync.v rtl/tbin_reset_sync.v rtl/tbin_clock_gate.v
RING_TIMED_BENCH := tb/ring_timed/gates.v tb/ring_timed/ring_timed_tb.v
RING_TIMED_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# Ring node of the last commit that takes the request toggle straight into ring-reset registers
RING_TIMED_OLD := tests/cases/ring_node_927be87/tbin_ring.v

# Ring node of the last commit whose registered launch only the ring reset clears
RING_TIMED_LAUNCH := tests/cases/ring_node_07a4085/tbin_ring.v

.PHONY: ring-timed ring-timed-selftest

# Synthesize the ring node into generic gates, simulate it with a delay on
# every gate, and sweep the core reset over the last nanosecond before the
# edge that launches a write and before the edge after it. Then sweep resets
# from 5 ns to three ring cycles wide, falling anywhere from the write's
# first byte to its answer, with the request toggle at 0 and at 1, and check
# that an error answer leaves the write without effect and a normal answer
# follows a write that took effect.
ring-timed:
	@mkdir -p $(RING_TIMED_BUILD)
	@rm -f $(RING_TIMED_BUILD)/ring_gates.v $(RING_TIMED_BUILD)/ring_timed.vvp $(RING_TIMED_BUILD)/sweep.log
	@for file in $(RING_TIMED_RTL) $(RING_TIMED_UNITS) $(RING_TIMED_BENCH) tb/ring_timed/synth.tcl \
	    $(RING_TIMED_KIT)/primitives.v $(RING_TIMED_KIT)/sky130_fd_sc_hd.v $(RING_TIMED_KIT)/sky130_fd_sc_hd__blackbox.v; do \
	    test -f $$file || { echo "ring-timed: FAIL, $$file is missing"; exit 1; }; \
	done
	@echo "ring-timed: synthesizing $(RING_TIMED_RTL) into $(RING_TIMED_BUILD)/ring_gates.v"
	@RING_TIMED_BUILD=$(RING_TIMED_BUILD) RING_TIMED_RTL="$(RING_TIMED_RTL) $(RING_TIMED_UNITS)" \
	    yosys -q -l $(RING_TIMED_BUILD)/synth.log -c tb/ring_timed/synth.tcl > /dev/null \
	    || { tail -20 $(RING_TIMED_BUILD)/synth.log; echo "ring-timed: FAIL, synthesis stopped"; exit 1; }
	@iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s ring_timed_tb -o $(RING_TIMED_BUILD)/ring_timed.vvp \
	    $(RING_TIMED_KIT)/primitives.v $(RING_TIMED_KIT)/sky130_fd_sc_hd.v $(RING_TIMED_BUILD)/ring_gates.v \
	    $(RING_TIMED_BENCH) > $(RING_TIMED_BUILD)/compile.log 2>&1 \
	    || { tail -20 $(RING_TIMED_BUILD)/compile.log; echo "ring-timed: FAIL, iverilog stopped"; exit 1; }
	@vvp -n $(RING_TIMED_BUILD)/ring_timed.vvp > $(RING_TIMED_BUILD)/sweep.log 2>&1; \
	    grep '^ring-timed' $(RING_TIMED_BUILD)/sweep.log; \
	    grep -q '^ring-timed: PASS' $(RING_TIMED_BUILD)/sweep.log

# Show the bench failing on the ring node of 927be87, where a reset just
# before the launching edge gives a normal response, and on that of 07a4085,
# where a short reset just after the last byte gives an error response for a
# write that the core then makes
ring-timed-selftest:
	@mkdir -p $(RING_TIMED_BUILD)/old $(RING_TIMED_BUILD)/launch
	! $(MAKE) --no-print-directory ring-timed RING_TIMED_BUILD=$(RING_TIMED_BUILD)/old \
	    RING_TIMED_RTL=$(RING_TIMED_OLD)
	grep -q '^ring-timed: FAIL, [0-9]* of [0-9]* checks failed, [1-9][0-9]* writes answered without the error bit' \
	    $(RING_TIMED_BUILD)/old/sweep.log
	@echo "ring-timed-selftest: the bench fails on the ring node of 927be87"
	! $(MAKE) --no-print-directory ring-timed RING_TIMED_BUILD=$(RING_TIMED_BUILD)/launch \
	    RING_TIMED_RTL=$(RING_TIMED_LAUNCH)
	grep -q '^ring-timed: FAIL, .*, [1-9][0-9]* errors answered for writes that took effect' \
	    $(RING_TIMED_BUILD)/launch/sweep.log
	@echo "ring-timed-selftest: the bench fails on the ring node of 07a4085"
