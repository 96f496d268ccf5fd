# Release 1.5: the clock tree of release 1.4 balanced on its routed and filled
# layout, then final views and GDS by the stage scripts of release 1.0. The
# RTL, bench and design description are those of release 1.4.

TR := tree
TR_DIR := eco/$(TR)
TR_OUT := build/$(TOP)_$(TR)
TR_CONFIG := signoff/$(TOP)_$(TR).toml
TR_SETTINGS := $(TR_DIR)/settings.tcl
TR_START := $(FO_OUT)

tr_stage = @mkdir -p $(TR_OUT)/logs; echo "$(TR) $(1)"; \
    OUT_DIR=$(TR_OUT) $(2) $(ROUTER) $(3) > $(TR_OUT)/logs/$(1).log 2>&1 || { tail -n 30 $(TR_OUT)/logs/$(1).log; exit 1; }

# Parasitics of release 1.4's final layout as sign-off extracts them (the
# skew measure's extraction), which the balance times with
TR_START_SPEF := $(TR_OUT)/start/final.spef
$(TR_START)/6_2_final.def: $(TR_START)/6_2_final.odb
$(TR_OUT)/stamps/start_spef: $(TR_START)/6_2_final.def FORCE
	$(call write_stamp,$(TR_START)/6_2_final.def flow/extract_def.tcl,$(ROUTER_VERSION))

$(TR_START_SPEF): $(TR_OUT)/stamps/start_spef
	@mkdir -p $(@D) $(TR_OUT)/logs
	@echo "$(TR) start parasitics"
	@EXTRACT_DEF=$(TR_START)/6_2_final.def EXTRACT_SPEF=$@ $(EXTRACTOR) -threads 4 flow/extract_def.tcl \
	    > $(TR_OUT)/logs/start_spef.log 2>&1 || { tail -n 20 $(TR_OUT)/logs/start_spef.log; exit 1; }

.PHONY: tr_route tr_final tr_views tr_study
TR_START_FILES := $(addprefix $(TR_START)/,6_2_final.odb scan/chains.txt scan/chains_cts.txt) $(TR_START_SPEF)
TR_SCRIPTS := $(TR_DIR)/tree.tcl $(TR_DIR)/held_routing.tcl $(TR_SETTINGS) flow/clock_balance.tcl
tr_route: $(TR_OUT)/5_4_eco.odb
$(TR_OUT)/stamps/5_4_eco: $(TR_START_FILES) FORCE
	$(call write_stamp,$(TR_SCRIPTS) $(TR_START_FILES) $(SETTINGS) $(CONSTRAINTS),$(ROUTER_VERSION))

$(TR_OUT)/5_4_eco.odb: $(TR_OUT)/stamps/5_4_eco
	@mkdir -p $(TR_OUT)/scan
	@cp $(TR_START)/scan/chains.txt $(TR_START)/scan/chains_cts.txt $(TR_OUT)/scan/
	$(call tr_stage,5_4_eco,START_DIR=$(TR_START) TREE_SETTINGS=$(TR_SETTINGS) TREE_SPEF=$(TR_START_SPEF),$(TR_DIR)/tree.tcl)
	@grep -E '^(release|balance|setup|hold|cells|nets)' $(TR_OUT)/reports/tree.rpt

$(TR_OUT)/6_1_fill.odb: $(TR_OUT)/5_4_eco.odb

$(TR_OUT)/stamps/6_2_final: $(TR_OUT)/6_1_fill.odb FORCE
	$(call write_stamp,flow/final.tcl $(TR_OUT)/6_1_fill.odb $(SETTINGS) $(CONSTRAINTS),$(ROUTER_VERSION))

$(TR_OUT)/6_2_final.odb: $(TR_OUT)/stamps/6_2_final
	$(call tr_stage,6_2_final,,flow/final.tcl)

tr_final: $(TR_OUT)/6_2_final.odb $(TR_OUT)/6_2_final.gds
tr_views: tr_final $(patsubst $(OUT)/%,$(TR_OUT)/%,$(VIEWS))

$(TR_OUT)/6_2_final.gds: $(TR_OUT)/6_2_final.odb flow/gds_merge.py
	@echo "$(TR) gds"
	@$(LAYOUT_EDITOR) -r flow/gds_merge.py -rd def_file=$(TR_OUT)/6_2_final.def -rd out_file=$@ \
	    -rd sources=$(TR_OUT)/final/gds_sources.txt -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    > $(TR_OUT)/logs/6_3_gds.log 2>&1 || { tail -n 30 $(TR_OUT)/logs/6_3_gds.log; exit 1; }

$(TR_OUT)/final/$(TOP)_%.lib: $(TR_OUT)/6_2_final.odb flow/views.tcl
	$(call tr_stage,6_4_views_$*,VIEW_CORNER=$*,flow/views.tcl)

# The plan's study: the balance by the timer on release 1.4's final layout,
# without touching it, with the cells that would change and the endpoints that
# would fall under the targets (make tr_study TR_STUDY_LADDERS=... TR_STUDY_GUARD="setup hold")
TR_STUDY_OUT := $(TR_OUT)/study
TR_STUDY_LADDERS ?= {$(shell sed -n '/^set tree_balance_ladders {/,/^}/p' $(TR_SETTINGS) | sed '1d;$$d')}
TR_STUDY_TARGET ?= 22
TR_STUDY_GUARD ?=
tr_study: $(TR_START_SPEF)
	@mkdir -p $(TR_STUDY_OUT)
	@OUT_DIR=$(TR_START) STUDY_SPEF=$(TR_START_SPEF) STUDY_LADDERS='$(TR_STUDY_LADDERS)' STUDY_TARGET=$(TR_STUDY_TARGET) \
	    STUDY_GUARD='$(TR_STUDY_GUARD)' STUDY_REPORT=$(TR_STUDY_OUT)/study.rpt $(ROUTER) $(TR_DIR)/study.tcl \
	    > $(TR_STUDY_OUT)/study.log 2>&1 || { tail -n 20 $(TR_STUDY_OUT)/study.log; exit 1; }
	@grep -v '^changed' $(TR_STUDY_OUT)/study.rpt

# Skew of release 1.5 as sign-off measures it (flow/clock_skew.mk)
.PHONY: tr_skew
tr_skew: $(TR_OUT)/6_2_final.odb
	@$(MAKE) --no-print-directory skew SKEW_OUT=$(TR_OUT) SKEW_SETTINGS=

# Own checks of release 1.4 on release 1.5. The outline, the grid and its feed
# points are release 1.0's but for the VSS feed of release 1.4.
TR_TEST_OUT := build/tests_$(TR)
tr_tests_vars = DESIGN_JSON=$(FO_DESIGN_JSON) TEST_OUT=$(TR_TEST_OUT) TEST_NETLIST=$(TR_OUT)/final/$(TOP).v \
    SCAN_CHAINS=$(TR_OUT)/scan/chains_cts.txt SCAN_SPARES='spare_g*_sdfh*' SCAN_SPARES_USED='$(FO_SPARES_USED)'

.PHONY: tr_checks tr_routed_check tr_equiv tr_tests tr_reset_x_bit tr_view_checks tr_compare_views tr_spare_check \
    tr_spare_check_selftest tr_rail_drop tr_ci
tr_checks: $(TR_OUT)/5_4_eco.odb
	@failed=0; for check in $(CHECKS); do \
	    if echo " $(ECO_INHERITED_CHECKS) " | grep -q " $$check "; then build=$(OUT); db=; \
	    else build=$(TR_OUT); db=$(TR_OUT)/5_4_eco.odb; fi; \
	    case $$check in \
	        *.py) OUT_DIR=$$build python3 $$check $$build ;; \
	        *.tcl) OUT_DIR=$$build CHECK_DB=$${db:-$$build/2_4_grid.odb} CHECK_SPARES='spare_g*_sdfh*' \
	            CHECK_SPARES_USED='$(FO_SPARES_USED)' $(ROUTER) $$check ;; \
	    esac > $(TR_OUT)/logs/$$(basename $$check).log 2>&1; \
	    status=$$?; tail -n 3 $(TR_OUT)/logs/$$(basename $$check).log; \
	    [ $$status -eq 0 ] || { echo "FAILED $$check"; failed=1; }; \
	done; exit $$failed

tr_routed_check: $(TR_OUT)/5_4_eco.odb
	@failed=0; for mode in $(CHECK_MODES); do \
	    log=$(TR_OUT)/logs/routed_$$mode.log; \
	    OUT_DIR=$(TR_OUT) CHECK_MODE=$$mode CHECK_UNCLOCKED='spare_g*_sdfh*/CLK' $(ROUTER) flow/checks/routed.tcl > $$log 2>&1 || failed=1; \
	    grep -E '^(FAIL|LISTED|routed_)|^[a-z]+ (SS|TT|FF): |^[0-9]+ macros' $$log || tail -n 5 $$log; \
	done; exit $$failed

# The routed netlist against the RTL of release 1.4
tr_equiv: $(TR_OUT)/5_4_eco.odb fo_src
	@$(MAKE) --no-print-directory equiv DESIGN_JSON=$(FO_DESIGN_JSON) EQUIV_NETLIST=$(TR_OUT)/5_4_eco.v EQUIV_DIR=$(TR_OUT)/equiv

tr_tests: tr_final
	@failed=""; for target in $(ECO_TESTS); do \
	    echo "== $(TR) $$target"; \
	    $(MAKE) --no-print-directory $$target $(tr_tests_vars) || failed="$$failed $$target"; \
	done; \
	echo "== $(TR) reset_x_bit"; $(MAKE) --no-print-directory tr_reset_x_bit || failed="$$failed tr_reset_x_bit"; \
	[ -z "$$failed" ] || { echo "tr_tests: failed:$$failed"; exit 1; }

# FLAGS_OFF known after reset in the four-state reset run of the layout netlist
tr_reset_x_bit: fo_src lvt_models
	@mkdir -p $(TR_TEST_OUT)/reset_x
	@sed 's/FLAGS_OFF_BIT/$(FO_NETLIST_BIT)/' tests/reset_x/flags_off_probe.sv > $(TR_TEST_OUT)/reset_x/probe_netlist.sv
	@printf '%s\n' $(NETLIST_MODELS) $(TR_OUT)/final/$(TOP).v tests/reset_x/reset_x_tb.sv \
	    $(TR_TEST_OUT)/reset_x/probe_netlist.sv > $(TR_TEST_OUT)/reset_x/bit_netlist.f
	$(call check_simulation,$(call simulate_netlist,$(TR_TEST_OUT)/reset_x/bit_netlist.f,reset_x_tb),$(TR_TEST_OUT)/reset_x/bit_netlist.log,2,tr_reset_x_bit netlist)

tr_view_checks: tr_views
	@$(handoff_settings) bash flow/handoff/view_checks.sh check $(TR_OUT) $(TR_OUT)/handoff

# Hand-off views against those of release 1.4
TR_COMPARE_REPORT := $(TR_OUT)/reports/compare_releases.txt
tr_compare_views: tr_views
	@mkdir -p $(dir $(TR_COMPARE_REPORT))
	@$(compare_releases) $(FO_OUT) $(TR_OUT) > $(TR_COMPARE_REPORT) 2>&1; \
	    status=$$?; cat $(TR_COMPARE_REPORT); exit $$status

# Spares: those that release 1.4 took, and the reach of what is left; without
# the plan of release 1.4 the taken ones must fail the tie-off
TR_CHECK_STAGE ?= 6_2_final
tr_spare_check: $(TR_OUT)/$(TR_CHECK_STAGE).odb
	@$(call spare_check,$(TR_OUT)/$(TR_CHECK_STAGE).def) --used $(FO_PLAN) --report $(TR_OUT)/reports/check_spares.txt

tr_spare_check_selftest: $(TR_OUT)/$(TR_CHECK_STAGE).odb
	@mkdir -p $(TR_TEST_OUT)
	@$(call spare_check,$(TR_OUT)/$(TR_CHECK_STAGE).def) > $(TR_TEST_OUT)/spares_without_plan.log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ] && grep -q '^check_spares: FAILED (tieoff)$$' $(TR_TEST_OUT)/spares_without_plan.log; then \
	        echo "check_spares without the plan: failed on the tie-off as it must"; \
	    else echo "check_spares passed the taken spares without the plan"; exit 1; fi

# Finer rail model on the last sign-off run of release 1.5
TR_SIGNOFF_RUN := build/signoff/$(TOP)_$(TR)
tr_rail_drop: $(TR_OUT)/6_2_final.odb
	@$(call rail_drop,$(TR_OUT)/6_2_final.def,$(TR_SIGNOFF_RUN),1.5) --report $(TR_OUT)/reports/rail_drop.txt | tail -n 4

# Release 1.5 in CI: its stage on release 1.4's final layout, with the gates,
# equivalence and spare check
tr_ci: tr_route
	@$(MAKE) --no-print-directory tr_routed_check
	@$(MAKE) --no-print-directory tr_equiv
	@$(MAKE) --no-print-directory tr_spare_check tr_spare_check_selftest TR_CHECK_STAGE=5_4_eco

# Own checks and simulations of release 1.5 in make signoff
TR_SIGNOFF_TARGETS := tr_checks tr_routed_check tr_equiv tr_tests tr_view_checks tr_compare_views \
    tr_spare_check tr_spare_check_selftest

# Picture of the trees of releases 1.4 and 1.5 side by side, from the tables of
# make skew on each; green marks the cells whose flavour the balance changed
.PHONY: tr_tree_picture
tr_tree_picture:
	@TREE_BUILDER_CELLS="BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R ICGx1_ASAP7_75t_R" \
	    $(MAKE) --no-print-directory tree_picture TREE_PANELS="release_1.4=$(FO_OUT) release_1.5=$(TR_OUT)" \
	    TREE_PICTURE=$(TR_OUT)/skew/tree.png
