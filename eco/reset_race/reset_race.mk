# Releases 1.6 and 2.1: the core reset repairs (render_ready after a short
# rst_n pulse, bridge operations after a core reset, the rst_n to render_ready
# bound) as an ECO on the routed and filled layouts of release 1.5 (1.47 GHz)
# and release 2.0 (1.6 GHz). Both take the RTL of release 1.4 with this
# release's patches, and its bench with the new cases.

RR := reset_race
RR_DIR := eco/$(RR)
RR_SRC := build/$(TOP)_$(RR)/src
RR_PATCHES := $(FO_PATCHES) $(sort $(wildcard $(RR_DIR)/*.patch))
RR_SCRIPTS := $(RR_DIR)/eco.tcl $(RR_DIR)/timing.tcl eco/tree/held_routing.tcl $(RR_DIR)/chains.py

# Release 1.6 on release 1.5, release 2.1 on release 2.0
RR_OUT := build/$(TOP)_$(RR)
RR_DESIGN_JSON := $(RR_DIR)/design.json
RR_SETTINGS := $(RR_DIR)/settings.tcl
RR_CONFIG := signoff/$(TOP)_$(RR).toml
RR_CONSTRAINTS := constraints/caiman_ddc.sdc constraints/func.sdc constraints/shift.sdc $(sort $(wildcard constraints/release_1_6/*.sdc))
RR_START := $(TR_OUT)
RR_PLAN := $(RR_DIR)/plan_1_6.txt

RG_OUT := build/$(TOP)_$(RR)_1600
RG_DESIGN_JSON := $(RR_DIR)/design_1600.json
RG_SETTINGS := $(RR_DIR)/settings_1600.tcl
RG_CONFIG := signoff/$(TOP)_$(RR)_1600.toml
RG_CONSTRAINTS := $(GR_CONSTRAINTS) $(sort $(wildcard constraints/release_2_1/*.sdc))
RG_START := $(GR_OUT)
RG_PLAN := $(RR_DIR)/plan_2_1.txt

rr_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(RR_DESIGN_JSON)")).get("$(1)") or []))')
RR_RTL_FILES = $(call rr_list,files)

.PHONY: rr_src rr_synth rg_synth
rr_src: $(RR_SRC)/applied
$(RR_OUT)/stamps/src: FORCE
	$(call write_stamp,$(RR_PATCHES) $(ECO_FROZEN) $(RR_DESIGN_JSON) $(RG_DESIGN_JSON),patch --version | head -n 1)

$(RR_SRC)/applied: $(RR_OUT)/stamps/src
	@echo "$(RR) sources"
	@rm -rf $(RR_SRC).new
	@mkdir -p $(RR_SRC).new
	@cp -r rtl model tb $(RR_SRC).new/
	@for patch in $(RR_PATCHES); do \
	    patch -p1 -s -d $(RR_SRC).new --no-backup-if-mismatch < $$patch || { echo "$(RR): $$patch does not apply"; exit 1; }; \
	done
	@touch $(RR_SRC).new/applied
	@rm -rf $(RR_SRC).old
	@if [ -d $(RR_SRC) ]; then mv $(RR_SRC) $(RR_SRC).old; fi
	@mv $(RR_SRC).new $(RR_SRC)
	@rm -rf $(RR_SRC).old

# Synthesis of the patched RTL with each grade's settings and constraints, the
# netlist that sign-off holds against the RTL
rr_make = $(MAKE) --no-print-directory OUT=$(RR_OUT) DESIGN_JSON=$(RR_DESIGN_JSON) GRADE_SETTINGS=$(RR_SETTINGS) \
    CONSTRAINTS="$(RR_CONSTRAINTS)"
rg_make = $(MAKE) --no-print-directory OUT=$(RG_OUT) DESIGN_JSON=$(RG_DESIGN_JSON) GRADE_SETTINGS=$(RG_SETTINGS) \
    GRADE_INPUTS="$(GR_INPUTS)" CONSTRAINTS="$(RG_CONSTRAINTS)"
rr_synth: rr_src
	@$(rr_make) synth
rg_synth: rr_src
	@$(rg_make) synth

# The ECO stage: the plan on the final database of the release below, with
# the scan chains' files of the new order; then the final stage, GDS and views
# by the stage scripts of release 1.0 with this release's settings
# (eco_layout: name, build, start, plan, settings, constraints)
define eco_layout
$(2)/stamps/5_4_eco: $(addprefix $(3)/,6_2_final.odb 5_4_eco.spef scan/chains.txt scan/chains_cts.txt) FORCE
	$$(call write_stamp,$(RR_SCRIPTS) $(4) $(5) $(addprefix $(3)/,6_2_final.odb 5_4_eco.spef scan/chains.txt scan/chains_cts.txt) $$(SETTINGS) $(6),$$(ROUTER_VERSION))

$(2)/5_4_eco.odb: $(2)/stamps/5_4_eco
	@mkdir -p $(2)/scan $(2)/logs
	@for file in chains.txt chains_cts.txt; do \
	    python3 $(RR_DIR)/chains.py $(3)/scan/$$$$file $(2)/scan/$$$$file $(4) || exit 1; \
	done
	@echo "$(1) 5_4_eco"
	@OUT_DIR=$(2) GRADE_SETTINGS=$(5) START_DIR=$(3) RESET_RACE_PLAN=$(4) $$(ROUTER) $(RR_DIR)/eco.tcl \
	    > $(2)/logs/5_4_eco.log 2>&1 || { tail -n 30 $(2)/logs/5_4_eco.log; exit 1; }
	@grep -E '^(release|plan|cells|nets)' $(2)/reports/reset_race.rpt
	@OUT_DIR=$(2) GRADE_SETTINGS=$(5) RESET_RACE_PLAN=$(4) $$(ROUTER) $(RR_DIR)/timing.tcl \
	    > $(2)/logs/5_4_eco_timing.log 2>&1 || { tail -n 30 $(2)/logs/5_4_eco_timing.log; exit 1; }
	@grep -E '^(after|rst_n)' $(2)/reports/reset_race_timing.rpt

$(2)/6_1_fill.odb: $(2)/5_4_eco.odb

$(2)/stamps/6_2_final: $(2)/6_1_fill.odb FORCE
	$$(call write_stamp,flow/final.tcl $(RR_DIR)/handoff_sdc.tcl $(2)/6_1_fill.odb $$(SETTINGS) $(5) $(6),$$(ROUTER_VERSION))

$(2)/6_2_final.odb: $(2)/stamps/6_2_final
	@echo "$(1) 6_2_final"
	@OUT_DIR=$(2) GRADE_SETTINGS=$(5) $$(ROUTER) flow/final.tcl > $(2)/logs/6_2_final.log 2>&1 || \
	    { tail -n 30 $(2)/logs/6_2_final.log; exit 1; }
	@OUT_DIR=$(2) GRADE_SETTINGS=$(5) $$(ROUTER) $(RR_DIR)/handoff_sdc.tcl > $(2)/logs/6_2_handoff_sdc.log 2>&1 || \
	    { tail -n 30 $(2)/logs/6_2_handoff_sdc.log; exit 1; }

$(2)/6_2_final.gds: $(2)/6_2_final.odb flow/gds_merge.py
	@echo "$(1) gds"
	@$$(LAYOUT_EDITOR) -r flow/gds_merge.py -rd def_file=$(2)/6_2_final.def -rd out_file=$$@ \
	    -rd sources=$(2)/final/gds_sources.txt -rd tech_file=$$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    > $(2)/logs/6_3_gds.log 2>&1 || { tail -n 30 $(2)/logs/6_3_gds.log; exit 1; }

$(2)/final/$$(TOP)_%.lib: $(2)/6_2_final.odb flow/views.tcl
	@echo "$(1) views $$*"
	@OUT_DIR=$(2) GRADE_SETTINGS=$(5) VIEW_CORNER=$$* $$(ROUTER) flow/views.tcl > $(2)/logs/6_4_views_$$*.log 2>&1 || \
	    { tail -n 30 $(2)/logs/6_4_views_$$*.log; exit 1; }
endef
$(eval $(call eco_layout,$(RR),$(RR_OUT),$(RR_START),$(RR_PLAN),$(RR_SETTINGS),$(RR_CONSTRAINTS)))
$(eval $(call eco_layout,$(RR)_1600,$(RG_OUT),$(RG_START),$(RG_PLAN),$(RG_SETTINGS),$(RG_CONSTRAINTS)))

.PHONY: rr_route rr_final rr_views rg_route rg_final rg_views
rr_route: rr_src $(RR_OUT)/5_4_eco.odb
rr_final: rr_route $(RR_OUT)/6_2_final.odb $(RR_OUT)/6_2_final.gds
rr_views: rr_final $(patsubst $(OUT)/%,$(RR_OUT)/%,$(VIEWS))
rg_route: rr_src gr_final $(RG_OUT)/5_4_eco.odb
rg_final: rg_route $(RG_OUT)/6_2_final.odb $(RG_OUT)/6_2_final.gds
rg_views: rg_final $(patsubst $(OUT)/%,$(RG_OUT)/%,$(VIEWS))

# Equivalence of each routed netlist with the patched RTL
.PHONY: rr_equiv rg_equiv
rr_equiv: rr_route
	@$(MAKE) --no-print-directory equiv DESIGN_JSON=$(RR_DESIGN_JSON) EQUIV_NETLIST=$(RR_OUT)/5_4_eco.v EQUIV_DIR=$(RR_OUT)/equiv
rg_equiv: rg_route
	@$(MAKE) --no-print-directory equiv DESIGN_JSON=$(RG_DESIGN_JSON) EQUIV_NETLIST=$(RG_OUT)/5_4_eco.v EQUIV_DIR=$(RG_OUT)/equiv

# Own checks of the release below on each layout; the outline, grid and feed
# points are those of the release below
rr_env = GRADE_SETTINGS=$(RR_SETTINGS)
rg_env = GRADE_SETTINGS=$(RG_SETTINGS)
define eco_checks
	@failed=0; for check in $(CHECKS); do \
	    if echo " $(ECO_INHERITED_CHECKS) " | grep -q " $$check "; then build=$(2); db=; \
	    else build=$(1); db=$(1)/5_4_eco.odb; fi; \
	    case $$check in \
	        *.py) $(3) OUT_DIR=$$build python3 $$check $$build ;; \
	        *.tcl) $(3) OUT_DIR=$$build CHECK_DB=$${db:-$$build/2_4_grid.odb} CHECK_CHAINS=$(1)/scan/chains_cts.txt \
	            CHECK_SPARES='spare_g*_sdfh*' CHECK_SPARES_USED='$(4)' $(ROUTER) $$check ;; \
	    esac > $(1)/logs/$$(basename $$check).log 2>&1; \
	    status=$$?; tail -n 3 $(1)/logs/$$(basename $$check).log; \
	    [ $$status -eq 0 ] || { echo "FAILED $$check"; failed=1; }; \
	done; exit $$failed
endef
define eco_routed_check
	@failed=0; for mode in $(CHECK_MODES); do \
	    log=$(1)/logs/routed_$$mode.log; \
	    $(2) OUT_DIR=$(1) CHECK_MODE=$$mode CHECK_UNCLOCKED='spare_g*_sdfh*/CLK' $(ROUTER) flow/checks/routed.tcl > $$log 2>&1 || failed=1; \
	    grep -E '^(FAIL|LISTED|routed_)|^[a-z]+ (SS|TT|FF): |^[0-9]+ macros' $$log || tail -n 5 $$log; \
	done; exit $$failed
endef

.PHONY: rr_checks rr_routed_check rg_checks rg_routed_check
rr_checks: rr_route
	$(call eco_checks,$(RR_OUT),$(OUT),$(rr_env),$(FO_SPARES_USED))
rg_checks: rg_route
	$(call eco_checks,$(RG_OUT),$(GR_OUT),$(rg_env),)
rr_routed_check: rr_route
	$(call eco_routed_check,$(RR_OUT),$(rr_env))
rg_routed_check: rg_route
	$(call eco_routed_check,$(RG_OUT),$(rg_env))

# Simulations of the release below on each layout netlist: scan shift through
# every chain, the four-state reset runs, the bench with X and the SRAM enables;
# FLAGS_OFF known after reset in the 1.47 GHz netlist as in release 1.5
RR_TEST_OUT := build/tests_$(RR)
RG_TEST_OUT := build/tests_$(RR)_1600
RR_SCAN_FLOPS := spare_g*_sdfh*
rr_tests_vars = DESIGN_JSON=$(RR_DESIGN_JSON) TEST_OUT=$(RR_TEST_OUT) TEST_NETLIST=$(RR_OUT)/final/$(TOP).v \
    SCAN_CHAINS=$(RR_OUT)/scan/chains_cts.txt SCAN_SPARES='$(RR_SCAN_FLOPS)' SCAN_SPARES_USED='$(FO_SPARES_USED)' \
    GRADE_SETTINGS=$(RR_SETTINGS) CONSTRAINTS="$(RR_CONSTRAINTS)"
rg_tests_vars = DESIGN_JSON=$(RG_DESIGN_JSON) TEST_OUT=$(RG_TEST_OUT) TEST_NETLIST=$(RG_OUT)/final/$(TOP).v \
    SCAN_CHAINS=$(RG_OUT)/scan/chains_cts.txt SCAN_SPARES='$(RR_SCAN_FLOPS)' BENCH_PERIOD_NS=0.625 \
    GRADE_SETTINGS=$(RG_SETTINGS) CONSTRAINTS="$(RG_CONSTRAINTS)"

.PHONY: rr_tests rg_tests rr_reset_x_bit
rr_tests: rr_final
	@failed=""; for target in $(ECO_TESTS); do \
	    echo "== $(RR) $$target"; \
	    $(MAKE) --no-print-directory $$target $(rr_tests_vars) || failed="$$failed $$target"; \
	done; \
	echo "== $(RR) reset_x_bit"; $(MAKE) --no-print-directory rr_reset_x_bit || failed="$$failed rr_reset_x_bit"; \
	[ -z "$$failed" ] || { echo "rr_tests: failed:$$failed"; exit 1; }

rg_tests: rg_final
	@failed=""; for target in $(ECO_TESTS); do \
	    echo "== $(RR)_1600 $$target"; \
	    $(MAKE) --no-print-directory $$target $(rg_tests_vars) || failed="$$failed $$target"; \
	done; [ -z "$$failed" ] || { echo "rg_tests: failed:$$failed"; exit 1; }

rr_reset_x_bit: rr_src lvt_models
	@mkdir -p $(RR_TEST_OUT)/reset_x
	@sed 's/FLAGS_OFF_BIT/$(FO_NETLIST_BIT)/' tests/reset_x/flags_off_probe.sv > $(RR_TEST_OUT)/reset_x/probe_netlist.sv
	@printf '%s\n' $(NETLIST_MODELS) $(RR_OUT)/final/$(TOP).v tests/reset_x/reset_x_tb.sv \
	    $(RR_TEST_OUT)/reset_x/probe_netlist.sv > $(RR_TEST_OUT)/reset_x/bit_netlist.f
	$(call check_simulation,$(call simulate_netlist,$(RR_TEST_OUT)/reset_x/bit_netlist.f,reset_x_tb),$(RR_TEST_OUT)/reset_x/bit_netlist.log,2,rr_reset_x_bit netlist)

# Hand-off views: their own checks, and against those of the release below,
# with the differences that the repairs make listed: the constraints, and
# hresetn, which now reaches the fabric reset register's data pin through the
# synchronizer's clear
RR_VIEW_CHANGES := --allow 'SDC (func|shift): ' --allow 'hresetn (setup|hold)_rising from hclk'
.PHONY: rr_view_checks rg_view_checks rr_compare_views rg_compare_views
rr_view_checks: rr_views
	@$(rr_env) $(handoff_settings) bash flow/handoff/view_checks.sh check $(RR_OUT) $(RR_OUT)/handoff
rg_view_checks: rg_views
	@$(rg_env) $(handoff_settings) bash flow/handoff/view_checks.sh check $(RG_OUT) $(RG_OUT)/handoff

rr_compare_views: rr_views
	@mkdir -p $(RR_OUT)/reports
	@$(compare_releases) $(RR_VIEW_CHANGES) $(TR_OUT) $(RR_OUT) > $(RR_OUT)/reports/compare_releases.txt 2>&1; \
	    status=$$?; cat $(RR_OUT)/reports/compare_releases.txt; exit $$status
rg_compare_views: rg_views
	@mkdir -p $(RG_OUT)/reports
	@$(compare_releases) $(RR_VIEW_CHANGES) $(GR_OUT) $(RG_OUT) > $(RG_OUT)/reports/compare_releases.txt 2>&1; \
	    status=$$?; cat $(RG_OUT)/reports/compare_releases.txt; exit $$status

# Spares: none taken by these releases, so each keeps the reach of the release
# below (release 1.6 with the spares that release 1.4 took)
RR_CHECK_STAGE ?= 6_2_final
.PHONY: rr_spare_check rg_spare_check
rr_spare_check: rr_route
	@$(call spare_check,$(RR_OUT)/$(RR_CHECK_STAGE).def) --used $(FO_PLAN) --report $(RR_OUT)/reports/check_spares.txt
rg_spare_check: rg_route
	@$(call spare_check,$(RG_OUT)/$(RR_CHECK_STAGE).def) --report $(RG_OUT)/reports/check_spares.txt

# Clock skew as sign-off measures it
.PHONY: rr_skew rg_skew
rr_skew: rr_final
	@$(MAKE) --no-print-directory skew SKEW_OUT=$(RR_OUT) SKEW_SETTINGS=$(RR_SETTINGS)
rg_skew: rg_final
	@$(MAKE) --no-print-directory skew SKEW_OUT=$(RG_OUT) SKEW_SETTINGS=$(RG_SETTINGS)

# The bench of these releases on the RTL of releases 1.5 and 2.0, which lacks
# the repairs: the runs of the new cases must fail there on a check, and every
# other run pass, at the period of each grade
RR_ON_1_5_OUT := $(RR_TEST_OUT)/bench_on_1_5
.PHONY: rr_bench_on_1_5
rr_bench_on_1_5: rr_src fo_src
	@mkdir -p $(RR_ON_1_5_OUT)
	@python3 -c 'import json; d=json.load(open("$(RR_DESIGN_JSON)")); print("\n".join(d["files"] + d["bench"]["files"]))' \
	    | sed 's#$(RR_SRC)/rtl#$(FO_SRC)/rtl#' > $(RR_ON_1_5_OUT)/files.f
	@printf '%s\n' $(MACRO_MODELS) tests/reset_x/icg_model.sv >> $(RR_ON_1_5_OUT)/files.f
	@python3 -c 'import json; print("\n".join(json.load(open("$(RR_DESIGN_JSON)"))["bench"]["plusargs"]))' > $(RR_ON_1_5_OUT)/runs.txt
	@failed=0; for period in 0.68 0.625; do while read -r run; do \
	    name=$$(echo "$$run" | tr -d '+' | tr ' ' ',')_$$period; \
	    $(call simulate,$(RR_ON_1_5_OUT)/files.f,caiman_ddc_tb) $$run +period_ns=$$period > $(RR_ON_1_5_OUT)/$$name.log 2>&1; \
	    status=$$?; verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(RR_ON_1_5_OUT)/$$name.log | tail -n 1); \
	    want="BENCH PASS"; case "$$run" in *then=reset_race*) want="BENCH FAIL" ;; esac; \
	    case "$$verdict" in "$$want"*) mark="as it must" ;; *) mark=WRONG; failed=1 ;; esac; \
	    if [ "$$want" = "BENCH FAIL" ] && { grep -qi 'unknown test' $(RR_ON_1_5_OUT)/$$name.log || \
	        ! grep -q '^ERROR' $(RR_ON_1_5_OUT)/$$name.log; }; then mark="WRONG, not on a check"; failed=1; fi; \
	    echo "$$name on 1.5: $${verdict:-no verdict} (exit $$status), $$(grep -c '^ERROR' $(RR_ON_1_5_OUT)/$$name.log) errors, $$mark"; \
	done < $(RR_ON_1_5_OUT)/runs.txt; done; exit $$failed

# Each release in CI: its ECO stage with the gates, equivalence and spare check;
# release 2.1 once the grade's layout is done, since its stage needs the grade's
# final stage
.PHONY: rr_ci rg_ci
rr_ci: rr_route
	@$(MAKE) --no-print-directory rr_routed_check
	@$(MAKE) --no-print-directory rr_equiv
	@$(MAKE) --no-print-directory rr_spare_check RR_CHECK_STAGE=5_4_eco
rg_ci: rg_route
	@$(MAKE) --no-print-directory rg_routed_check
	@$(MAKE) --no-print-directory rg_equiv
	@$(MAKE) --no-print-directory rg_spare_check RR_CHECK_STAGE=5_4_eco

# Own checks and simulations of both releases in make signoff
RR_SIGNOFF_TARGETS := rr_checks rr_routed_check rr_equiv rr_tests rr_view_checks rr_compare_views rr_spare_check \
    rr_bench_on_1_5 rg_checks rg_routed_check rg_equiv rg_tests rg_view_checks rg_compare_views rg_spare_check

# Floorplan pictures of both releases with the added cells marked, for run record 56
.PHONY: rr_picture
rr_picture: rr_final rg_final
	@for build in $(RR_OUT) $(RG_OUT); do \
	    sed -n 's/^  added \([^ ]*\) .*/\1/p' $$build/reports/reset_race.rpt | grep -v -e '_fill[0-9]' -e '^hole_fill' \
	        > $$build/reports/added_cells.txt; \
	    python3 flow/floorplan_picture.py $$build/6_2_final.def $$build/final/added_cells.png $$build/reports/added_cells.txt || exit 1; \
	done
