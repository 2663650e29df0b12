# Antenna check on the final GDS

ANTENNA_CASES := tests/cases/antenna
ANTENNA_LAYOUT := $(BUILD)/6_final
ANTENNA_CHECKS = $(CHECKS)/antenna_gds
ANTENNA_GDS = $(LAYOUT_PYTHON) scripts/antenna_gds.py --threads $(THREADS)

.PHONY: antenna-gds antenna-gds-selftest

# Check the final GDS, with the cells' and macros' own layouts in it
antenna-gds: $(ANTENNA_LAYOUT).gds $(ANTENNA_LAYOUT).def
	@mkdir -p $(ANTENNA_CHECKS)
	set -o pipefail; $(ANTENNA_GDS) --gds $(ANTENNA_LAYOUT).gds --def $(ANTENNA_LAYOUT).def \
	    --report $(ANTENNA_CHECKS)/antenna_gds.txt \
	    2>&1 | tee $(ANTENNA_CHECKS)/antenna_gds.log

# Show the check reaching each case's expected result and violations on
# small layouts that the generator writes as the test runs. The committed
# case list and its notes must be the generator's own.
antenna-gds-selftest:
	@rm -rf $(ANTENNA_CHECKS)/selftest
	@mkdir -p $(ANTENNA_CHECKS)/selftest/cases
	$(LAYOUT_PYTHON) $(ANTENNA_CASES)/make_cases.py $(ANTENNA_CHECKS)/selftest/cases > /dev/null
	diff $(ANTENNA_CASES)/cases.txt $(ANTENNA_CHECKS)/selftest/cases/cases.txt
	diff $(ANTENNA_CASES)/README.rst $(ANTENNA_CHECKS)/selftest/cases/README.rst
	@failed=0; out=$(ANTENNA_CHECKS)/selftest; cases=$$out/cases; \
	while read -r case result message; do \
	    $(ANTENNA_GDS) --gds $$cases/$$case.gds --def $$cases/$$case.def \
	        --lef $$cases/cells.lef --report $$out/$$case.txt > $$out/$$case.log 2>&1; status=$$?; \
	    case $$result in pass) want=0;; fail) want=1;; *) want=2;; esac; \
	    if [ $$status -ne $$want ]; then \
	        echo "antenna self-test: $$case exited with $$status, expected $$result"; failed=1; continue; \
	    fi; \
	    if [ $$result = error ]; then \
	        grep "^antenna gds: ERROR $$message" $$out/$$case.log > /dev/null \
	            || { echo "antenna self-test: $$case stopped for another reason"; failed=1; continue; }; \
	    elif ! diff <(grep "^$$case violation " $(ANTENNA_CASES)/cases.txt | cut -d' ' -f3- | sort) \
	        <(awk '/^pin /{on=1; next} /^$$/{on=0} on {print $$1, $$3, $$4, $$5}' $$out/$$case.txt | sort); then \
	        echo "antenna self-test: $$case reported other violations"; failed=1; continue; \
	    fi; \
	    echo "antenna self-test: $$case gave $$result as expected"; \
	done < <(grep -v -e '^#' -e ' violation ' $(ANTENNA_CASES)/cases.txt); \
	test $$failed -eq 0
	@echo "antenna self-test: every case gave its expected result"
