# Hand-off views, spare map and A1 checks

VIEWS := build/views
A1_CHECKS := build/checks_a1
VIEW_A0 ?= $(FINAL)
VIEW_A1 ?= $(or $(A1_FINAL),build/a1/6_final)
VIEW_SCRIPT := scripts/write_views.tcl
VIEW_SDCS := constraints/func.sdc constraints/shift.sdc
VIEW_CORNERS := ss tt ff
VIEW_FILES := tile_binner.gds tile_binner.lef tile_binner.v tile_binner_power.v \
    $(foreach corner,$(VIEW_CORNERS),tile_binner_$(corner).spef tile_binner_$(corner).lib) \
    tile_binner_func.sdc tile_binner_shift.sdc $(foreach corner,$(VIEW_CORNERS),clock_insertion_$(corner).txt)

.PHONY: views views-a0 views-a1 views-b0

views: views-a0 views-a1

# Views of one revision: $(1) is its name, $(2) its final database and
# GDS without the extension. Each step is a session of its own, and each
# Liberty corner is written from an SDC without set_driving_cell, whose
# cell write_timing_model would count into every arc.
define view_rules
views-$(1): $(VIEWS)/$(1)/done

$(VIEWS)/$(1)/done: $(2).odb $(2).gds $(VIEW_SCRIPT) $(VIEW_SDCS) $(SRAM_LIB)
	@rm -rf $(VIEWS)/$(1) && mkdir -p $(VIEWS)/$(1)/logs $(VIEWS)/$(1)/work
	cp $(2).gds $(VIEWS)/$(1)/tile_binner.gds
	@echo "views $(1): abstract, netlists and parasitics"
	set -o pipefail; VIEW_STEP=layout VIEW_ODB=$(2).odb VIEW_OUT=$(VIEWS)/$(1) \
	    $(OPENROAD_RUN) $(VIEW_SCRIPT) 2>&1 | tee $(VIEWS)/$(1)/logs/layout.log | grep '^views:'
	sed '/^set_driving_cell/d' constraints/func.sdc > $(VIEWS)/$(1)/work/func_model.sdc
	! grep -q set_driving_cell $(VIEWS)/$(1)/work/func_model.sdc
	@for corner in $(VIEW_CORNERS); do \
	    echo "views $(1): Liberty at $$$$corner"; \
	    VIEW_STEP=model VIEW_CORNER=$$$$corner VIEW_SDC=$(VIEWS)/$(1)/work/func_model.sdc \
	        VIEW_ODB=$(2).odb VIEW_OUT=$(VIEWS)/$(1) \
	        $(OPENROAD_RUN) $(VIEW_SCRIPT) > $(VIEWS)/$(1)/logs/model_$$$$corner.log 2>&1 \
	        || { tail -20 $(VIEWS)/$(1)/logs/model_$$$$corner.log; exit 1; }; \
	    grep '^views:' $(VIEWS)/$(1)/logs/model_$$$$corner.log; \
	done
	@for mode in func shift; do \
	    echo "views $(1): constraints of $$$$mode"; \
	    VIEW_STEP=sdc VIEW_CORNER=ss VIEW_MODE=$$$$mode VIEW_SDC=constraints/$$$$mode.sdc \
	        VIEW_ODB=$(2).odb VIEW_OUT=$(VIEWS)/$(1) \
	        $(OPENROAD_RUN) $(VIEW_SCRIPT) > $(VIEWS)/$(1)/logs/sdc_$$$$mode.log 2>&1 \
	        || { tail -20 $(VIEWS)/$(1)/logs/sdc_$$$$mode.log; exit 1; }; \
	    grep '^views:' $(VIEWS)/$(1)/logs/sdc_$$$$mode.log; \
	done
	@rm -rf $(VIEWS)/$(1)/work
	@missing=0; for file in $(VIEW_FILES); do \
	    test -s $(VIEWS)/$(1)/$$$$file || { echo "views $(1): missing $$$$file"; missing=1; }; \
	done; test $$$$missing -eq 0
	touch $$@
endef

$(eval $(call view_rules,a0,$(VIEW_A0)))
$(eval $(call view_rules,a1,$(VIEW_A1)))

# B0's views, from its final database (make b0-finish first)
VIEW_B0 ?= $(B0_FLOW)/6_final
$(eval $(call view_rules,b0,$(VIEW_B0)))

# Spare map, spare count and layout XOR of A1 against A0
.PHONY: spare-map spare-map-a1 spare-map-doc spare-count spare-count-selftest \
    layout-xor layout-xor-selftest a1-standin

LAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)
KIT_LAYERS := $(KIT_KLAYOUT)/sky130A.lyp
SPARE_MAP = $(OPENROAD_RUN) scripts/spare_map.tcl
COUNT_SPARES = $(OPENROAD_RUN) scripts/count_spares.tcl
LAYOUT_XOR = $(LAYOUT_PYTHON) scripts/layout_xor.py --layers $(KIT_LAYERS) --threads $(THREADS)

# Map every spare of A0, and of A1 with the change that uses it
spare-map: $(VIEW_A0).odb
	@mkdir -p $(A1_CHECKS)
	set -o pipefail; SPARE_A0=$(VIEW_A0).odb SPARE_MAP=$(A1_CHECKS)/spare_map_a0.txt $(SPARE_MAP) 2>&1 | grep -E '^(spare map|FAIL)'
	@cmp -s $(A1_CHECKS)/spare_map_a0.txt doc/spare_map.txt \
	    || echo "spare map: doc/spare_map.txt differs from this database; make spare-map-doc updates it"

spare-map-a1: $(VIEW_A0).odb $(VIEW_A1).odb
	@mkdir -p $(A1_CHECKS)
	set -o pipefail; SPARE_A0=$(VIEW_A0).odb SPARE_A1=$(VIEW_A1).odb SPARE_MAP=$(A1_CHECKS)/spare_map_a1.txt \
	    $(SPARE_MAP) 2>&1 | grep -E '^(spare map|FAIL)'

# Refresh the committed copy of A0's map
spare-map-doc: spare-map
	cp $(A1_CHECKS)/spare_map_a0.txt doc/spare_map.txt

# Count A1's spares by change, with every other instance unchanged
spare-count: $(VIEW_A0).odb $(VIEW_A1).odb
	@mkdir -p $(A1_CHECKS)
	set -o pipefail; COUNT_A0=$(VIEW_A0).odb COUNT_A1=$(VIEW_A1).odb COUNT_REPORT=$(A1_CHECKS)/spare_count.txt \
	    $(COUNT_SPARES) 2>&1 | tee $(A1_CHECKS)/spare_count.log | grep -E '^(count|pass|FAIL|    |spare count)'

# Show it failing on a database made from A0 with a cell moved, resized,
# re-mastered, added and removed, and 31 spares on the seed change
spare-count-selftest: $(VIEW_A0).odb
	@mkdir -p $(A1_CHECKS)/bad
	set -o pipefail; COUNT_A0=$(VIEW_A0).odb COUNT_CASE=bad COUNT_OUT=$(A1_CHECKS)/bad/6_final.odb \
	    $(OPENROAD_RUN) scripts/count_spares_inputs.tcl 2>&1 | grep -E '^inputs'
	! COUNT_A0=$(VIEW_A0).odb COUNT_A1=$(A1_CHECKS)/bad/6_final.odb COUNT_REPORT=$(A1_CHECKS)/bad/spare_count.txt \
	    $(COUNT_SPARES) > $(A1_CHECKS)/bad/spare_count.log 2>&1
	@failed=0; for fault in 'instances added' 'instances removed' 'instances moved' 'instances resized' \
	    'instances re-mastered' 'change 2 .* uses 31 spare gates'; do \
	    grep -E "^FAIL .*$$fault" $(A1_CHECKS)/bad/spare_count.log || { echo "spare count self-test: no failure for $$fault"; failed=1; }; \
	done; test $$failed -eq 0
	grep -q '^pass change 1' $(A1_CHECKS)/bad/spare_count.log
	@echo "spare count self-test: every fault was found"

# XOR A1's GDS against A0's through li1
layout-xor: $(VIEW_A0).gds $(VIEW_A1).gds
	@mkdir -p $(A1_CHECKS)
	set -o pipefail; $(LAYOUT_XOR) $(VIEW_A0).gds $(VIEW_A1).gds --report $(A1_CHECKS)/layout_xor.txt \
	    2>&1 | tee $(A1_CHECKS)/layout_xor.log | grep -v ' 0 differences'

# Show it failing on A0's GDS with one cell moved by two sites
layout-xor-selftest: $(VIEW_A0).gds
	@mkdir -p $(A1_CHECKS)/xor_moved
	$(LAYOUT_PYTHON) scripts/layout_xor_inputs.py $(VIEW_A0).gds $(A1_CHECKS)/xor_moved/6_final.gds moved
	! $(LAYOUT_XOR) $(VIEW_A0).gds $(A1_CHECKS)/xor_moved/6_final.gds --report $(A1_CHECKS)/xor_moved/layout_xor.txt \
	    > $(A1_CHECKS)/xor_moved/layout_xor.log 2>&1
	grep -E '^layout xor: FAIL differences on .*diff.drawing.*poly.drawing' $(A1_CHECKS)/xor_moved/layout_xor.log

# Stand-in for A1 until its database exists: spare XORs inserted as
# buffers for both changes, and a metal-only edit of A0's GDS
a1-standin: $(VIEW_A0).odb $(VIEW_A0).gds
	@mkdir -p $(A1_CHECKS)/standin
	set -o pipefail; COUNT_A0=$(VIEW_A0).odb COUNT_CASE=standin COUNT_OUT=$(A1_CHECKS)/standin/6_final.odb \
	    $(OPENROAD_RUN) scripts/count_spares_inputs.tcl 2>&1 | grep -E '^inputs'
	$(LAYOUT_PYTHON) scripts/layout_xor_inputs.py $(VIEW_A0).gds $(A1_CHECKS)/standin/6_final.gds metal
