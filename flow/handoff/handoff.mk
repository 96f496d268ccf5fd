# Checks of the views that the chip reads, and the pin table. They read the
# views of $(OUT) as they are and build nothing, so run them after views.

HANDOFF_OUT ?= $(OUT)/handoff
# Liberty and flat port slack may differ by this much (ps), the setup margin
# that the flow keeps, which also covers the model's interpolation between the
# points of its tables. Any arc further apart fails the check.
HANDOFF_TOLERANCE := 5
# The corners that the final stage reads the constraints in
HANDOFF_SDC_CORNERS := SS FF

handoff_settings = ROUTER="$(ROUTER)" TOP=$(TOP) CORNERS="$(VIEW_CORNERS)" MODES="$(CHECK_MODES)" \
    SDC_CORNERS="$(HANDOFF_SDC_CORNERS)" TOLERANCE=$(HANDOFF_TOLERANCE)

.PHONY: view_checks view_checks_selftest pin_table
view_checks:
	@$(handoff_settings) bash flow/handoff/view_checks.sh check $(OUT) $(HANDOFF_OUT)

view_checks_selftest:
	@$(handoff_settings) bash flow/handoff/view_checks.sh selftest $(OUT) $(HANDOFF_OUT)/selftest

pin_table:
	@python3 flow/handoff/pin_table.py $(OUT)/6_2_final.def doc/pins.rst
