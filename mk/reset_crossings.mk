# Reset domain crossings

RDC_BUILD := build/rdc
RDC_REVISION ?= a0
RESET_CROSSINGS = python3 scripts/reset_crossings.py

ifeq ($(RDC_REVISION),b0)
RDC_OUT := $(RDC_BUILD)/b0
RDC_DESIGN := $(RDC_OUT)/design.json
else
RDC_OUT := $(RDC_BUILD)
RDC_DESIGN := design.json
endif

.PHONY: reset-crossings reset-crossings-selftest

# Check A0's RTL, or B0's with RDC_REVISION=b0, against the allow list
reset-crossings: $(RDC_DESIGN)
	$(RESET_CROSSINGS) --design $(RDC_DESIGN) --out $(RDC_OUT)

$(RDC_BUILD)/b0/design.json: design.json b0/b0_design.py $(wildcard b0/rtl/*.v)
	@mkdir -p $(@D)
	python3 b0/b0_design.py --out $@

# Show the check failing on the ring node of 927be87, whose request toggle
# reached registers of the ring reset domain with no synchroniser
RDC_OLD := $(RDC_BUILD)/old
reset-crossings-selftest:
	@mkdir -p $(RDC_OLD)
	@status=0; $(RESET_CROSSINGS) --replace rtl/tbin_ring.v=tests/cases/ring_node_927be87/tbin_ring.v --out $(RDC_OLD) \
	    > $(RDC_OLD)/check.log 2>&1 || status=$$?; \
	cat $(RDC_OLD)/check.log; \
	if [ $$status -eq 0 ]; then echo "reset-crossings-selftest: the check passed on the old ring node"; exit 1; fi
	grep -E '^ +u_ring\.req_toggle \(rst_n\) -> u_ring\.access_state \(ring_rst_n\) .*NOT ALLOWED$$' $(RDC_OLD)/check.log
	grep -E '^ +u_ring\.req_toggle \(rst_n\) -> u_ring\.ack_expected \(ring_rst_n\) .*NOT ALLOWED$$' $(RDC_OLD)/check.log
	@echo "reset-crossings-selftest: the check fails on the old ring node, naming req_toggle into access_state and ack_expected"
