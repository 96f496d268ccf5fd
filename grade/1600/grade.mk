# Release 2.0, the 1.6 GHz grade: the RTL of release 1.4 laid out anew at
# 625 ps in the outline and with the pins of release 1.4, by the stage scripts
# of release 1.0 with the grade's settings (grade/1600/settings.tcl) and
# constraints (constraints/1600/)

GR := 1600
GR_DIR := grade/$(GR)
GR_OUT := build/$(TOP)_$(GR)
GR_SRC := $(GR_OUT)/src
GR_DESIGN_JSON := $(GR_DIR)/design.json
GR_SETTINGS := $(GR_DIR)/settings.tcl
GR_CONFIG := signoff/$(TOP)_$(GR).toml
GR_CONSTRAINTS := constraints/caiman_ddc.sdc $(sort $(wildcard constraints/$(GR)/*.sdc))

# The patches of releases 1.1 and 1.4 first, then those of the grade
GR_PATCHES := $(FO_PATCHES) $(sort $(wildcard $(GR_DIR)/*.patch))

gr_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GR_DESIGN_JSON)")).get("$(1)") or []))')
GR_RTL_FILES = $(call gr_list,files)

# The flow of release 1.0 with the grade's build folder, sources, settings and
# constraints
export GRADE_SETTINGS
GR_PINS := $(GR_DIR)/pins_1_4.txt
GR_INPUTS := $(GR_PINS) $(GR_DIR)/bank_edge_strap.tcl $(GR_DIR)/port_buffers.tcl $(GR_DIR)/spares.tcl $(GR_DIR)/spare_plan.tcl $(SP_DIR)/insert.tcl $(SP_DIR)/plan.py $(SP_DIR)/settings.tcl
gr_make = $(MAKE) --no-print-directory OUT=$(GR_OUT) DESIGN_JSON=$(GR_DESIGN_JSON) GRADE_SETTINGS=$(GR_SETTINGS) \
    GRADE_INPUTS="$(GR_INPUTS)" CONSTRAINTS="$(GR_CONSTRAINTS)"

# The pins of release 1.4, which the grade keeps (a generated list, committed
# with its generator; make gr_pins writes it again from a build of 1.4)
.PHONY: gr_pins
gr_pins: $(FO_OUT)/6_2_final.odb
	@python3 $(GR_DIR)/pin_list.py $(FO_OUT)/6_2_final.def $(GR_PINS) \
	    --source "the final DEF of release 1.4 ($(FO_OUT)/6_2_final.def)"

.PHONY: gr_src gr_synth gr_place gr_cts gr_route gr_final gr_views
gr_src: $(GR_SRC)/applied
$(GR_OUT)/stamps/src: FORCE
	$(call write_stamp,$(GR_PATCHES) $(ECO_FROZEN) $(GR_DESIGN_JSON),patch --version | head -n 1)

$(GR_SRC)/applied: $(GR_OUT)/stamps/src
	@echo "$(GR) sources"
	@rm -rf $(GR_SRC).new
	@mkdir -p $(GR_SRC).new
	@cp -r rtl model tb $(GR_SRC).new/
	@for patch in $(GR_PATCHES); do \
	    patch -p1 -s -d $(GR_SRC).new --no-backup-if-mismatch < $$patch || { echo "$(GR): $$patch does not apply"; exit 1; }; \
	done
	@touch $(GR_SRC).new/applied
	@rm -rf $(GR_SRC).old
	@if [ -d $(GR_SRC) ]; then mv $(GR_SRC) $(GR_SRC).old; fi
	@mv $(GR_SRC).new $(GR_SRC)
	@rm -rf $(GR_SRC).old

gr_synth: gr_src
	@$(gr_make) synth
gr_place: gr_src
	@$(gr_make) place
gr_cts: gr_src
	@$(gr_make) cts
gr_route: gr_src
	@$(gr_make) route

gr_stage = @mkdir -p $(GR_OUT)/logs; echo "$(GR) $(1)"; \
    OUT_DIR=$(GR_OUT) GRADE_SETTINGS=$(GR_SETTINGS) $(2) $(ROUTER) $(3) > $(GR_OUT)/logs/$(1).log 2>&1 || { tail -n 30 $(GR_OUT)/logs/$(1).log; exit 1; }

# The routed layout of release 1.4 timed at 625 ps, with no rebuild: failing
# endpoints by unit and path group, and the cells of each unit's worst path
.PHONY: gr_timing_1_4
gr_timing_1_4: $(FO_OUT)/5_4_eco.odb
	$(call gr_stage,timing_1_4,START_DIR=$(FO_OUT),$(GR_DIR)/timing_1_4.tcl)
	@sed -n '1,/^failing endpoints/p' $(GR_OUT)/reports/timing_1_4_at_625.rpt

gr_final: gr_src
	@$(gr_make) final
gr_views: gr_src
	@$(gr_make) views


# Power estimate at TT on the sustained workload at 625 ps, for the plan and
# its goal: the port waveforms from the bench on the grade's RTL, played
# through a stage's netlist as for release 1.2
GR_WORKLOAD_VCD := $(GR_OUT)/workload/ports.vcd
$(GR_WORKLOAD_VCD): $(GR_SRC)/applied $(PR_DIR)/port_dump.sv
	@mkdir -p $(@D)
	@python3 -c 'import json; d=json.load(open("$(GR_DESIGN_JSON)")); print("\n".join(d["files"] + d["bench"]["files"]))' > $(@D)/files.f
	@printf '%s\n' $(MACRO_MODELS) tests/reset_x/icg_model.sv $(PR_DIR)/port_dump.sv >> $(@D)/files.f
	$(call check_simulation,$(call simulate,$(@D)/files.f,caiman_ddc_tb) +test=workload +period_ns=0.625 +dump=$@,$(@D)/sim.log,0,workload ports)
	@grep -q '^BENCH PASS' $(@D)/sim.log || { echo "workload ports: the bench run failed"; exit 1; }

GR_ESTIMATE_BUILD ?= $(GR_OUT)
GR_ESTIMATE_STAGE ?= 5_4_eco
.PHONY: gr_estimate
gr_estimate: $(GR_WORKLOAD_VCD)
	@echo "power estimate $(GR_ESTIMATE_BUILD) $(GR_ESTIMATE_STAGE)"
	@OUT_DIR=$(GR_ESTIMATE_BUILD) GRADE_SETTINGS=$(GR_SETTINGS) ESTIMATE_STAGE=$(GR_ESTIMATE_STAGE) \
	    ESTIMATE_OUT=$(GR_ESTIMATE_BUILD)/estimate/$(GR_ESTIMATE_STAGE) WORKLOAD_VCD=$(GR_WORKLOAD_VCD) POWER_HOOKS=$(POWER_HOOKS) \
	    $(ROUTER) $(PR_DIR)/estimate.tcl > $(GR_ESTIMATE_BUILD)/logs/estimate_$(GR_ESTIMATE_STAGE).log 2>&1 || \
	    { tail -n 30 $(GR_ESTIMATE_BUILD)/logs/estimate_$(GR_ESTIMATE_STAGE).log; exit 1; }
	@sed -n '/^Group/,/^Total/p' $(GR_ESTIMATE_BUILD)/estimate/$(GR_ESTIMATE_STAGE)/summary.txt

# Own checks on the grade's layout, on the routed database, whose chains are in
# the order that the clock tree left them
GR_INHERITED_CHECKS := $(ECO_INHERITED_CHECKS)
GR_TEST_OUT := build/tests_$(GR)
gr_env = GRADE_SETTINGS=$(GR_SETTINGS)
gr_tests_vars = DESIGN_JSON=$(GR_DESIGN_JSON) TEST_OUT=$(GR_TEST_OUT) TEST_NETLIST=$(GR_OUT)/final/$(TOP).v \
    SCAN_CHAINS=$(GR_OUT)/scan/chains_cts.txt SCAN_SPARES='spare_g*_sdfh*' BENCH_PERIOD_NS=0.625 \
    GRADE_SETTINGS=$(GR_SETTINGS) CONSTRAINTS="$(GR_CONSTRAINTS)"

.PHONY: gr_checks gr_routed_check gr_equiv gr_tests gr_view_checks gr_compare_views gr_spare_check \
    gr_spare_check_selftest gr_ci
gr_checks: gr_route
	@failed=0; for check in $(CHECKS); do \
	    if echo " $(GR_INHERITED_CHECKS) " | grep -q " $$check "; then build=$(GR_OUT); db=; \
	    else build=$(GR_OUT); db=$(GR_OUT)/5_4_eco.odb; fi; \
	    case $$check in \
	        *.py) $(gr_env) OUT_DIR=$$build python3 $$check $$build ;; \
	        *.tcl) $(gr_env) OUT_DIR=$$build CHECK_DB=$${db:-$$build/2_4_grid.odb} CHECK_CHAINS=$$build/scan/chains_cts.txt \
	            CHECK_SPARES='spare_g*_sdfh*' $(ROUTER) $$check ;; \
	    esac > $(GR_OUT)/logs/$$(basename $$check).log 2>&1; \
	    status=$$?; tail -n 3 $(GR_OUT)/logs/$$(basename $$check).log; \
	    [ $$status -eq 0 ] || { echo "FAILED $$check"; failed=1; }; \
	done; exit $$failed

# Both modes at 625 ps; the spare flip-flops' clock pins are tied low
gr_routed_check: gr_route
	@failed=0; for mode in $(CHECK_MODES); do \
	    log=$(GR_OUT)/logs/routed_$$mode.log; \
	    $(gr_env) OUT_DIR=$(GR_OUT) CHECK_MODE=$$mode CHECK_UNCLOCKED='spare_g*_sdfh*/CLK' $(ROUTER) flow/checks/routed.tcl > $$log 2>&1 || failed=1; \
	    grep -E '^(FAIL|LISTED|routed_)|^[a-z]+ (SS|TT|FF): |^[0-9]+ macros' $$log || tail -n 5 $$log; \
	done; exit $$failed

# The grade's routed netlist, spares included, against its RTL
gr_equiv: gr_route
	@$(MAKE) --no-print-directory equiv DESIGN_JSON=$(GR_DESIGN_JSON) EQUIV_NETLIST=$(GR_OUT)/5_4_eco.v EQUIV_DIR=$(GR_OUT)/equiv

gr_tests: gr_final
	@failed=""; for target in $(ECO_TESTS); do \
	    echo "== $(GR) $$target"; \
	    $(MAKE) --no-print-directory $$target $(gr_tests_vars) || failed="$$failed $$target"; \
	done; [ -z "$$failed" ] || { echo "gr_tests: failed:$$failed"; exit 1; }

gr_view_checks: gr_views
	@$(gr_env) $(handoff_settings) bash flow/handoff/view_checks.sh check $(GR_OUT) $(GR_OUT)/handoff

# Hand-off views against those of release 1.4: die, pins, pin order and arcs
# equal, the constraints' lines that the period changes listed, and the
# largest Liberty table changes
GR_COMPARE_REPORT := $(GR_OUT)/reports/compare_releases.txt
gr_compare_views: gr_views
	@mkdir -p $(dir $(GR_COMPARE_REPORT))
	@$(compare_releases) --other-grade $(FO_OUT) $(GR_OUT) > $(GR_COMPARE_REPORT) 2>&1; \
	    status=$$?; cat $(GR_COMPARE_REPORT); exit $$status

# Spares by the rule of release 1.3 (groups, ties and reach) on the final
# database, or on the routed one in CI (GR_CHECK_STAGE); with half the groups
# taken out the reach must fail
GR_CHECK_STAGE ?= 6_2_final
gr_spare_check: gr_route
	@$(call spare_check,$(GR_OUT)/$(GR_CHECK_STAGE).def) --report $(GR_OUT)/reports/check_spares.txt

gr_spare_check_selftest: gr_final
	@mkdir -p $(GR_TEST_OUT)
	@python3 tests/spares/drop_groups.py $(GR_OUT)/6_2_final.def $(GR_TEST_OUT)/half_groups.def --every 2
	@$(call spare_check,$(GR_TEST_OUT)/half_groups.def) > $(GR_TEST_OUT)/half_groups.log 2>&1; status=$$?; \
	    grep '^FAIL' $(GR_TEST_OUT)/half_groups.log | head -n 3; \
	    if [ $$status -ne 0 ] && grep -q '^FAIL: reach' $(GR_TEST_OUT)/half_groups.log; then \
	        echo "check_spares on half the groups: failed as it must"; \
	    else echo "check_spares passed a layout with half the groups"; exit 1; fi

# The grade in CI: sources, synthesis and layout through detailed routing, with
# the routed gates, equivalence and the spare check on the routed database
gr_ci: gr_route
	@$(MAKE) --no-print-directory gr_routed_check
	@$(MAKE) --no-print-directory gr_equiv
	@$(MAKE) --no-print-directory gr_spare_check GR_CHECK_STAGE=5_4_eco

# Own checks and simulations of the grade in make signoff
GR_SIGNOFF_TARGETS := gr_checks gr_routed_check gr_equiv gr_tests gr_sram_enables_mutants gr_view_checks gr_compare_views \
    gr_spare_check gr_spare_check_selftest

# The SRAM enable test on mutated copies of the grade's RTL, each of which it
# must fail
.PHONY: gr_sram_enables_mutants
gr_sram_enables_mutants: gr_src
	@$(MAKE) --no-print-directory sram_enables_mutants $(gr_tests_vars) MUTATE_RTL_DIR=$(GR_SRC)/rtl

# Layout picture of the grade, for the README
.PHONY: gr_picture
gr_picture: gr_src
	@$(gr_make) picture
