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

# Run the check on a copy of the ring node, which it must fail
# ($(1) the copy, $(2) its build folder, $(3) what the copy is)
define rdc_must_fail
@mkdir -p $(2)
@status=0; $(RESET_CROSSINGS) --replace rtl/tbin_ring.v=$(1) --out $(2) > $(2)/check.log 2>&1 || status=$$?; \
cat $(2)/check.log; \
if [ $$status -eq 0 ]; then echo "reset-crossings-selftest: the check passed on $(3)"; exit 1; fi
endef

# Copy the present ring node with its launch reset line replaced by $(2)
# into $(1), and stop if the line is not found
define rdc_launch_variant
@mkdir -p $(dir $(1))
@sed 's/^  wire launch_rst_n = ring_rst_n & core_rst_ring_n;$$/  wire launch_rst_n = $(2);/' rtl/tbin_ring.v > $(1)
@grep -qF '  wire launch_rst_n = $(subst \&,&,$(2));' $(1) \
    || { echo "reset-crossings-selftest: the launch reset line of rtl/tbin_ring.v was not found"; exit 1; }
endef

# Show the check failing on the ring node of 927be87, whose request toggle
# reached registers of the ring reset domain with no synchroniser, and on
# two copies of the present one that clear launch_pulse by the OR of the
# two resets, or by the ring reset and core_down
RDC_OLD := $(RDC_BUILD)/old
RDC_OR := $(RDC_BUILD)/launch_reset_or
RDC_CORE_DOWN := $(RDC_BUILD)/launch_reset_core_down
reset-crossings-selftest:
	$(call rdc_must_fail,tests/cases/ring_node_927be87/tbin_ring.v,$(RDC_OLD),the old ring node)
	grep -E '^ +u_ring\.req_toggle \(rst_n\) -> u_ring\.access_state \(ring_rst_n\) .*NOT ALLOWED$$' $(RDC_OLD)/check.log
	grep -E '^ +u_ring\.req_toggle \(rst_n\) -> u_ring\.ack_expected \(ring_rst_n\) .*NOT ALLOWED$$' $(RDC_OLD)/check.log
	@echo "reset-crossings-selftest: the check fails on the old ring node, naming req_toggle into access_state and ack_expected"
	$(call rdc_launch_variant,$(RDC_OR)/rtl/tbin_ring.v,ring_rst_n | core_rst_ring_n)
	$(call rdc_must_fail,$(RDC_OR)/rtl/tbin_ring.v,$(RDC_OR),the launch reset made an OR)
	grep -E '^reset-crossings: FAIL reset net u_ring\.launch_rst_n through .* is asserted only while ring_rst_n and rst_n are asserted together$$' $(RDC_OR)/check.log
	@echo "reset-crossings-selftest: the check fails on the launch reset made an OR of the two resets"
	$(call rdc_launch_variant,$(RDC_CORE_DOWN)/rtl/tbin_ring.v,ring_rst_n \& !core_down)
	$(call rdc_must_fail,$(RDC_CORE_DOWN)/rtl/tbin_ring.v,$(RDC_CORE_DOWN),the launch reset taken from core_down)
	grep -E '^reset-crossings: FAIL reset comes from register u_ring\.u_core_down_sync\.sync_stage2(\[0\])?, which is not a reset synchroniser stage$$' $(RDC_CORE_DOWN)/check.log
	@echo "reset-crossings-selftest: the check fails on the launch reset taken from core_down, a data synchroniser"
