# Hand-off views of release 1.0 against those of the flag mask ECO

COMPARE_REPORT := $(ECO_OUT)/reports/compare_releases.txt
COMPARE_SELFTEST := build/compare_selftest
compare_releases = python3 flow/handoff/compare_releases.py --top $(TOP)

.PHONY: eco_compare_views eco_compare_views_selftest

eco_compare_views:
	@mkdir -p $(dir $(COMPARE_REPORT))
	@$(compare_releases) $(OUT) $(ECO_OUT) > $(COMPARE_REPORT) 2>&1; \
	    status=$$?; cat $(COMPARE_REPORT); exit $$status

# A copy of the ECO's views with the first pin's rectangle 2 um to the east,
# the first timing arc of the SS model gone and the first port budget of the
# func constraints 1 ps larger. The comparison must exit 1 and name all three,
# or the self-test fails.
eco_compare_views_selftest:
	@rm -rf $(COMPARE_SELFTEST)
	@mkdir -p $(COMPARE_SELFTEST)
	@cp -r $(ECO_OUT)/final $(COMPARE_SELFTEST)/final
	@awk -v planted=$(COMPARE_SELFTEST)/pin.txt \
	    '$$1 == "PIN" && !pin { pin = $$2 } \
	     pin && !moved && $$1 == "RECT" { $$2 = sprintf("%.3f", $$2 + 2); $$4 = sprintf("%.3f", $$4 + 2); moved = 1; print pin > planted } \
	     { print }' \
	    $(ECO_OUT)/final/$(TOP).lef > $(COMPARE_SELFTEST)/final/$(TOP).lef
	@awk -v planted=$(COMPARE_SELFTEST)/arc.txt \
	    '/^ *pin\("/ { split($$0, part, "\""); pin = part[2] } \
	     !dropped && /^ *timing\(\) *\{/ { skip = 1; print pin > planted } \
	     skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) { skip = 0; dropped = 1 } next } \
	     { print }' \
	    $(ECO_OUT)/final/$(TOP)_SS.lib > $(COMPARE_SELFTEST)/final/$(TOP)_SS.lib
	@awk '!done && /^set_input_delay [0-9.]+ .*-reference_pin/ { $$2 = sprintf("%.4f", $$2 + 1); done = 1 } { print }' \
	    $(ECO_OUT)/final/$(TOP)_func.sdc > $(COMPARE_SELFTEST)/final/$(TOP)_func.sdc
	@pin=$$(cat $(COMPARE_SELFTEST)/pin.txt 2>/dev/null); arc=$$(cat $(COMPARE_SELFTEST)/arc.txt 2>/dev/null); \
	    [ -n "$$pin" ] && [ -n "$$arc" ] || { echo "eco_compare_views_selftest: FAILED, no fault planted"; exit 1; }; \
	    ! cmp -s $(ECO_OUT)/final/$(TOP)_func.sdc $(COMPARE_SELFTEST)/final/$(TOP)_func.sdc || \
	        { echo "eco_compare_views_selftest: FAILED, no port budget changed"; exit 1; }; \
	    echo "planted: pin $$pin moved 2 um, first SS arc of pin $$arc dropped, first func port budget 1 ps larger"; \
	    $(compare_releases) $(ECO_OUT) $(COMPARE_SELFTEST) > $(COMPARE_SELFTEST)/compare_releases.txt 2>&1; \
	    status=$$?; \
	    grep '^FAIL:' $(COMPARE_SELFTEST)/compare_releases.txt; \
	    if [ $$status -eq 1 ] \
	        && grep -qF "FAIL: LEF pin $$pin moved by (+2.000, +0.000)" $(COMPARE_SELFTEST)/compare_releases.txt \
	        && grep -qF "FAIL: Liberty SS: arc removed: $$arc " $(COMPARE_SELFTEST)/compare_releases.txt \
	        && grep -qF "FAIL: SDC func: $(TOP)_func.sdc differs" $(COMPARE_SELFTEST)/compare_releases.txt; then \
	        echo "eco_compare_views_selftest: passed, the comparison exits 1 on all three faults"; \
	    else \
	        echo "eco_compare_views_selftest: FAILED, the comparison exits $$status and misses a fault"; exit 1; \
	    fi
