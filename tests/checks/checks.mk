# Each own floorplan check run once on a database made bad on purpose; the
# target fails unless every check fails on its case

CHECK_CASES := check_outline:bad_outline check_pins:bad_bus_pins
CHECK_CASE_DIR := build/tests/checks

.PHONY: check_selftest
check_selftest: $(OUT)/3_3_place.odb
	@mkdir -p $(CHECK_CASE_DIR)
	@failed=0; for case in $(CHECK_CASES); do \
	    check=$${case%%:*}; bad=$${case##*:}; log=$(CHECK_CASE_DIR)/$$bad.log; \
	    BAD_DB=$(CHECK_CASE_DIR)/$$bad.odb $(ROUTER) tests/checks/$$bad.tcl > $(CHECK_CASE_DIR)/$$bad.make.log 2>&1 || \
	        { echo "$$bad: could not be made"; failed=1; continue; }; \
	    CHECK_DB=$(CHECK_CASE_DIR)/$$bad.odb $(ROUTER) flow/checks/$$check.tcl > $$log 2>&1; status=$$?; \
	    grep '^FAIL' $$log | head -n 3; \
	    if [ $$status -ne 0 ] && grep -q '^FAIL' $$log; then echo "$$check on $$bad: failed as it must"; \
	    else echo "$$check on $$bad: PASSED a bad database"; failed=1; fi; \
	done; exit $$failed
