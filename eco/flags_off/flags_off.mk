# Release 1.4: flags off and the drop margin, in metal and vias alone on the
# routed and filled layout of release 1.3

FO := flags_off
FO_DIR := eco/$(FO)
FO_OUT := build/$(TOP)_$(FO)
FO_SRC := $(FO_OUT)/src
FO_DESIGN_JSON := $(FO_DIR)/design.json
FO_CONFIG := signoff/$(TOP)_$(FO).toml
FO_NETLIST := $(FO_OUT)/synth/$(TOP).v

# The patches of release 1.1 first, then those of this release
FO_PATCHES := $(ECO_PATCHES) $(sort $(wildcard $(FO_DIR)/*.patch))

fo_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FO_DESIGN_JSON)")).get("$(1)") or []))')
FO_RTL_FILES = $(call fo_list,files)

.PHONY: fo_src fo_synth

# Patched copy of the frozen sources, made beside the old one as for release 1.1
fo_src: $(FO_SRC)/applied
$(FO_OUT)/stamps/src: FORCE
	$(call write_stamp,$(FO_PATCHES) $(ECO_FROZEN) $(FO_DESIGN_JSON),patch --version | head -n 1)

$(FO_SRC)/applied: $(FO_OUT)/stamps/src
	@echo "$(FO) sources"
	@rm -rf $(FO_SRC).new
	@mkdir -p $(FO_SRC).new
	@cp -r rtl model tb $(FO_SRC).new/
	@for patch in $(FO_PATCHES); do \
	    patch -p1 -s -d $(FO_SRC).new --no-backup-if-mismatch < $$patch || { echo "$(FO): $$patch does not apply"; exit 1; }; \
	done
	@touch $(FO_SRC).new/applied
	@rm -rf $(FO_SRC).old
	@if [ -d $(FO_SRC) ]; then mv $(FO_SRC) $(FO_SRC).old; fi
	@mv $(FO_SRC).new $(FO_SRC)
	@rm -rf $(FO_SRC).old

# Synthesis of the patched RTL with the settings of release 1.0, the reference
# of the equivalence
fo_synth: $(FO_NETLIST)
$(FO_OUT)/stamps/synth: $(FO_SRC)/applied FORCE
	$(call write_stamp,$(FO_DESIGN_JSON) $(FO_RTL_FILES) tools/synth.tcl $(SETTINGS) $(CONSTRAINTS),$(SYNTHESIS_VERSION))

$(FO_NETLIST): $(FO_OUT)/stamps/synth
	@mkdir -p $(FO_OUT)/logs $(@D)
	@echo "$(FO) synthesis"
	@SYNTH_DIR=$(@D) RTL_FILES="$(FO_RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" RTL_DEFINES="$(RTL_DEFINES)" \
	    $(SYNTHESIS) tools/synth.tcl > $(FO_OUT)/logs/synth.log 2>&1 || { tail -n 30 $(FO_OUT)/logs/synth.log; exit 1; }
	@cat $(@D)/summary.rpt

# Layout: the plan's nets on the final database of release 1.3, with every
# other wire held, then the final stage, GDS and views by the scripts of
# release 1.0. No fill stage, since fill is a base layer.
FO_PLAN := $(FO_DIR)/plan.txt
FO_GRID ?= $(FO_DIR)/grid.tcl
FO_SPARE_FLOP := spare_g02_sdfh0
FO_SPARE_CHAIN := 5
FO_START_FILES := $(addprefix $(SP_OUT)/,6_2_final.odb 5_4_eco.spef scan/chains.txt scan/chains_cts.txt)

fo_stage = @mkdir -p $(FO_OUT)/logs; echo "$(FO) $(1)"; \
    OUT_DIR=$(FO_OUT) $(2) $(ROUTER) $(3) > $(FO_OUT)/logs/$(1).log 2>&1 || { tail -n 30 $(FO_OUT)/logs/$(1).log; exit 1; }

.PHONY: fo_route fo_final fo_views
fo_route: $(FO_OUT)/5_4_eco.odb
$(FO_OUT)/stamps/5_4_eco: $(FO_START_FILES) FORCE
	$(call write_stamp,$(FO_DIR)/flags_off.tcl $(FO_PLAN) $(FO_GRID) $(FO_DIR)/chains.py $(FO_START_FILES) $(SETTINGS) $(CONSTRAINTS),$(ROUTER_VERSION))

$(FO_OUT)/5_4_eco.odb: $(FO_OUT)/stamps/5_4_eco
	@mkdir -p $(FO_OUT)/scan $(FO_OUT)/logs
	@for file in chains.txt chains_cts.txt; do \
	    python3 $(FO_DIR)/chains.py $(SP_OUT)/scan/$$file $(FO_OUT)/scan/$$file $(FO_SPARE_CHAIN) $(FO_SPARE_FLOP) || exit 1; \
	done
	$(call fo_stage,5_4_eco,START_DIR=$(SP_OUT) FLAGS_OFF_DIR=$(FO_DIR) FLAGS_OFF_PLAN=$(FO_PLAN) FLAGS_OFF_GRID=$(FO_GRID),$(FO_DIR)/flags_off.tcl)
	@sed -n '/^nets routed/,$$p' $(FO_OUT)/reports/flags_off.rpt | grep -v '^  '

$(FO_OUT)/6_1_fill.odb: $(FO_OUT)/5_4_eco.odb

$(FO_OUT)/stamps/6_2_final: $(FO_OUT)/6_1_fill.odb FORCE
	$(call write_stamp,flow/final.tcl $(FO_OUT)/6_1_fill.odb $(SETTINGS) $(CONSTRAINTS),$(ROUTER_VERSION))

$(FO_OUT)/6_2_final.odb: $(FO_OUT)/stamps/6_2_final
	$(call fo_stage,6_2_final,,flow/final.tcl)

fo_final: $(FO_OUT)/6_2_final.odb $(FO_OUT)/6_2_final.gds
fo_views: fo_final $(patsubst $(OUT)/%,$(FO_OUT)/%,$(VIEWS))

$(FO_OUT)/6_2_final.gds: $(FO_OUT)/6_2_final.odb flow/gds_merge.py
	@echo "$(FO) gds"
	@$(LAYOUT_EDITOR) -r flow/gds_merge.py -rd def_file=$(FO_OUT)/6_2_final.def -rd out_file=$@ \
	    -rd sources=$(FO_OUT)/final/gds_sources.txt -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    > $(FO_OUT)/logs/6_3_gds.log 2>&1 || { tail -n 30 $(FO_OUT)/logs/6_3_gds.log; exit 1; }

$(FO_OUT)/final/$(TOP)_%.lib: $(FO_OUT)/6_2_final.odb flow/views.tcl
	$(call fo_stage,6_4_views_$*,VIEW_CORNER=$*,flow/views.tcl)

# The routed netlist against the patched RTL of release 1.4
.PHONY: fo_equiv
fo_equiv: $(FO_OUT)/5_4_eco.odb fo_src
	@$(MAKE) --no-print-directory equiv DESIGN_JSON=$(FO_DESIGN_JSON) EQUIV_NETLIST=$(FO_OUT)/5_4_eco.v EQUIV_DIR=$(FO_OUT)/equiv

# Own checks on the layout of release 1.4. The outline, the grid and its feed
# points are release 1.0's but for the VSS feed, which the drop check judges.
FO_SPARES_USED := $(FO_SPARE_FLOP)
FO_TEST_OUT := build/tests_$(FO)
fo_tests_vars = DESIGN_JSON=$(FO_DESIGN_JSON) TEST_OUT=$(FO_TEST_OUT) TEST_NETLIST=$(FO_OUT)/final/$(TOP).v \
    SCAN_CHAINS=$(FO_OUT)/scan/chains_cts.txt SCAN_SPARES='spare_g*_sdfh*' SCAN_SPARES_USED='$(FO_SPARES_USED)'

.PHONY: fo_checks fo_routed_check fo_tests fo_reset_x_bit fo_view_checks fo_compare_views fo_spare_check \
    fo_spare_check_selftest fo_mask_list fo_mask_list_selftest fo_ci
fo_checks: $(FO_OUT)/5_4_eco.odb
	@failed=0; for check in $(CHECKS); do \
	    if echo " $(ECO_INHERITED_CHECKS) " | grep -q " $$check "; then build=$(OUT); db=; \
	    else build=$(FO_OUT); db=$(FO_OUT)/5_4_eco.odb; fi; \
	    case $$check in \
	        *.py) OUT_DIR=$$build python3 $$check $$build ;; \
	        *.tcl) OUT_DIR=$$build CHECK_DB=$${db:-$$build/2_4_grid.odb} CHECK_SPARES='spare_g*_sdfh*' \
	            CHECK_SPARES_USED='$(FO_SPARES_USED)' $(ROUTER) $$check ;; \
	    esac > $(FO_OUT)/logs/$$(basename $$check).log 2>&1; \
	    status=$$?; tail -n 3 $(FO_OUT)/logs/$$(basename $$check).log; \
	    [ $$status -eq 0 ] || { echo "FAILED $$check"; failed=1; }; \
	done; exit $$failed

# The unused spare flip-flops keep their clock pins tied low
fo_routed_check: $(FO_OUT)/5_4_eco.odb
	@failed=0; for mode in $(CHECK_MODES); do \
	    log=$(FO_OUT)/logs/routed_$$mode.log; \
	    OUT_DIR=$(FO_OUT) CHECK_MODE=$$mode CHECK_UNCLOCKED='spare_g*_sdfh*/CLK' $(ROUTER) flow/checks/routed.tcl > $$log 2>&1 || failed=1; \
	    grep -E '^(FAIL|LISTED|routed_)|^[a-z]+ (SS|TT|FF): |^[0-9]+ macros' $$log || tail -n 5 $$log; \
	done; exit $$failed

fo_tests: fo_final
	@failed=""; for target in $(ECO_TESTS) fo_reset_x_bit; do \
	    echo "== $(FO) $$target"; \
	    $(MAKE) --no-print-directory $$target $(fo_tests_vars) || failed="$$failed $$target"; \
	done; [ -z "$$failed" ] || { echo "fo_tests: failed:$$failed"; exit 1; }

# FLAGS_OFF known after reset, in the four-state reset run of the RTL and of
# the layout netlist
FO_RTL_BIT := reset_x_tb.dut.u_config.flags_off
FO_NETLIST_BIT := reset_x_tb.dut.$(FO_SPARE_FLOP).QN
fo_reset_x_bit: fo_src lvt_models
	@mkdir -p $(FO_TEST_OUT)/reset_x
	@sed 's/FLAGS_OFF_BIT/$(FO_RTL_BIT)/' tests/reset_x/flags_off_probe.sv > $(FO_TEST_OUT)/reset_x/probe_rtl.sv
	@sed 's/FLAGS_OFF_BIT/$(FO_NETLIST_BIT)/' tests/reset_x/flags_off_probe.sv > $(FO_TEST_OUT)/reset_x/probe_netlist.sv
	@printf '%s\n' $(FO_RTL_FILES) $(MACRO_MODELS) tests/reset_x/icg_model.sv tests/reset_x/reset_x_tb.sv \
	    $(FO_TEST_OUT)/reset_x/probe_rtl.sv > $(FO_TEST_OUT)/reset_x/bit_rtl.f
	$(call check_simulation,$(call simulate,$(FO_TEST_OUT)/reset_x/bit_rtl.f,reset_x_tb),$(FO_TEST_OUT)/reset_x/bit_rtl.log,2,fo_reset_x_bit rtl)
	@printf '%s\n' $(NETLIST_MODELS) $(FO_OUT)/final/$(TOP).v tests/reset_x/reset_x_tb.sv \
	    $(FO_TEST_OUT)/reset_x/probe_netlist.sv > $(FO_TEST_OUT)/reset_x/bit_netlist.f
	$(call check_simulation,$(call simulate_netlist,$(FO_TEST_OUT)/reset_x/bit_netlist.f,reset_x_tb),$(FO_TEST_OUT)/reset_x/bit_netlist.log,2,fo_reset_x_bit netlist)

fo_view_checks: fo_views
	@$(handoff_settings) bash flow/handoff/view_checks.sh check $(FO_OUT) $(FO_OUT)/handoff

# Hand-off views against those of release 1.3
FO_COMPARE_REPORT := $(FO_OUT)/reports/compare_releases.txt
fo_compare_views: fo_views
	@mkdir -p $(dir $(FO_COMPARE_REPORT))
	@$(compare_releases) $(SP_OUT) $(FO_OUT) > $(FO_COMPARE_REPORT) 2>&1; \
	    status=$$?; cat $(FO_COMPARE_REPORT); exit $$status

# Spares: the ones taken, and the reach of what is left; without the plan the
# taken ones must fail the tie-off
FO_CHECK_STAGE ?= 6_2_final
fo_spare_check: $(FO_OUT)/$(FO_CHECK_STAGE).odb
	@$(call spare_check,$(FO_OUT)/$(FO_CHECK_STAGE).def) --used $(FO_PLAN) --report $(FO_OUT)/reports/check_spares.txt

fo_spare_check_selftest: $(FO_OUT)/$(FO_CHECK_STAGE).odb
	@mkdir -p $(FO_TEST_OUT)
	@$(call spare_check,$(FO_OUT)/$(FO_CHECK_STAGE).def) > $(FO_TEST_OUT)/spares_without_plan.log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ] && grep -q '^check_spares: FAILED (tieoff)$$' $(FO_TEST_OUT)/spares_without_plan.log; then \
	        echo "check_spares without the plan: failed on the tie-off as it must"; \
	    else echo "check_spares passed the taken spares without the plan"; exit 1; fi

# Masks that the fix needs: GDS of release 1.3 against 1.4, layer by layer
mask_list = $(PYTHON_EXE) $(FO_DIR)/mask_list.py $(1) $(2) --top $(TOP) --out $(3)
fo_mask_list: $(FO_OUT)/6_2_final.gds
	@$(call mask_list,$(SP_OUT)/6_2_final.gds,$(FO_OUT)/6_2_final.gds,$(FO_OUT)/reports/mask_list.txt)

# Release 1.3 against itself passes; release 1.2 against 1.3, which added
# cells, must fail with exit 1 exactly; then the small cases
fo_mask_list_selftest:
	@mkdir -p $(FO_TEST_OUT)/mask_list
	@$(call mask_list,$(SP_OUT)/6_2_final.gds,$(SP_OUT)/6_2_final.gds,$(FO_TEST_OUT)/mask_list/same.txt) > /dev/null || \
	    { echo "mask_list: release 1.3 against itself failed"; exit 1; }
	@$(call mask_list,$(PR_OUT)/6_2_final.gds,$(SP_OUT)/6_2_final.gds,$(FO_TEST_OUT)/mask_list/spares.txt) > /dev/null; \
	    status=$$?; if [ $$status -eq 1 ]; then echo "mask_list on releases 1.2 and 1.3: base masks differ, as they must"; \
	    else echo "mask_list on releases 1.2 and 1.3: exit $$status, not 1"; exit 1; fi
	@$(PYTHON_EXE) tests/flags_off/mask_list_cases.py

# Release 1.4 in CI: sources, synthesis and layout through routing, with its
# gates, equivalence and spare check
fo_ci: fo_route
	@$(MAKE) --no-print-directory fo_routed_check
	@$(MAKE) --no-print-directory fo_equiv
	@$(MAKE) --no-print-directory fo_spare_check fo_spare_check_selftest FO_CHECK_STAGE=5_4_eco

# Own checks and simulations of release 1.4 in make signoff
FO_SIGNOFF_TARGETS := fo_checks fo_routed_check fo_equiv fo_tests fo_view_checks fo_compare_views \
    fo_spare_check fo_spare_check_selftest fo_mask_list fo_mask_list_selftest fo_bench_on_1_3 fo_model_test \
    fo_model_test_selftest

# Finer rail model on the last sign-off run of release 1.4: the worst rail end
# must stay within the block's 1.5% share. The same run with a limit of 1.2%
# must fail, and so must the small cases that the case notes give.
FO_SIGNOFF_RUN := build/signoff/$(TOP)_$(FO)
FO_RAIL_CASES := tests/cases/flags_off/one_end
rail_drop = $(PYTHON_EXE) $(FO_DIR)/rail_drop.py $(1) $(2) --limit $(3)
.PHONY: fo_rail_drop fo_rail_drop_selftest
fo_rail_drop: $(FO_OUT)/6_2_final.odb
	@$(call rail_drop,$(FO_OUT)/6_2_final.def,$(FO_SIGNOFF_RUN),1.5) --report $(FO_OUT)/reports/rail_drop.txt | tail -n 4

fo_rail_drop_selftest: $(FO_OUT)/6_2_final.odb
	@mkdir -p $(FO_TEST_OUT)/rail_drop
	@failed=0; \
	for case in "$(FO_OUT)/6_2_final.def $(FO_SIGNOFF_RUN) 1.2 1 VSS VDD" "$(FO_RAIL_CASES)/rail.def $(FO_RAIL_CASES)/run 0.87 0 VSS" \
	    "$(FO_RAIL_CASES)/rail.def $(FO_RAIL_CASES)/run 0.86 1 VSS" "$(FO_RAIL_CASES)/bad_rail.def $(FO_RAIL_CASES)/run 1.5 2 VSS" \
	    "$(FO_RAIL_CASES)/rail.def $(FO_RAIL_CASES) 1.5 2 VSS"; do \
	    set -- $$case; \
	    $(call rail_drop,$$1,$$2,$$3) --nets $${@:5} > $(FO_TEST_OUT)/rail_drop/case.log 2>&1; status=$$?; \
	    if [ $$status -eq $$4 ]; then echo "rail_drop $$(basename $$1) $$(basename $$2) at $$3%: exit $$status, as it must"; \
	    else echo "rail_drop $$(basename $$1) $$(basename $$2) at $$3%: exit $$status, not $$4"; tail -n 3 $(FO_TEST_OUT)/rail_drop/case.log; failed=1; fi; \
	done; exit $$failed

# Worst path through each new net, setup and hold at SS and FF
.PHONY: fo_paths
fo_paths: $(FO_OUT)/5_4_eco.odb
	$(call fo_stage,paths,FLAGS_OFF_PLAN=$(FO_PLAN),$(FO_DIR)/paths.tcl)
	@cat $(FO_OUT)/reports/flags_off_paths.rpt

# The bench of release 1.4 on the RTL of releases 1.1 to 1.3, which lacks the
# bit: the runs of the new cases must fail there and every other run pass.
# Besides the sign-off runs, each new case runs alone.
FO_ON_1_3_OUT := $(FO_TEST_OUT)/bench_on_1_3
FO_ALONE_RUNS := +test=flags_off_boundary +test=flags_off_readback +test=flags_off_core_reset \
    +test=flags_off_fabric_reset +test=flags_off_first_access +test=host_1_3
FO_FAIL_ON_1_3 := test=ahb,then=flags_off test=flags_off_boundary test=flags_off_readback test=flags_off_core_reset \
    test=flags_off_fabric_reset test=flags_off_first_access
.PHONY: fo_bench_on_1_3
fo_bench_on_1_3: eco_src fo_src
	@mkdir -p $(FO_ON_1_3_OUT)
	@python3 -c 'import json; d=json.load(open("$(FO_DESIGN_JSON)")); print("\n".join(d["files"] + d["bench"]["files"]))' \
	    | sed 's#$(FO_SRC)/rtl#$(ECO_SRC)/rtl#' > $(FO_ON_1_3_OUT)/files.f
	@printf '%s\n' $(MACRO_MODELS) tests/reset_x/icg_model.sv >> $(FO_ON_1_3_OUT)/files.f
	@{ python3 -c 'import json; print("\n".join(json.load(open("$(FO_DESIGN_JSON)"))["bench"]["plusargs"]))'; \
	    printf '%s\n' $(FO_ALONE_RUNS); } > $(FO_ON_1_3_OUT)/runs.txt
	@failed=0; while read -r run; do \
	    name=$$(echo "$$run" | tr -d '+' | tr ' ' ','); \
	    $(call simulate,$(FO_ON_1_3_OUT)/files.f,caiman_ddc_tb) $$run +period_ns=0.68 > $(FO_ON_1_3_OUT)/$$name.log 2>&1; \
	    status=$$?; verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(FO_ON_1_3_OUT)/$$name.log | tail -n 1); \
	    want="BENCH PASS"; if echo " $(FO_FAIL_ON_1_3) " | grep -q " $$name "; then want="BENCH FAIL"; fi; \
	    case "$$verdict" in "$$want"*) mark="as it must" ;; *) mark=WRONG; failed=1 ;; esac; \
	    echo "$$name on 1.3: $${verdict:-no verdict} (exit $$status), $$(grep -c '^ERROR' $(FO_ON_1_3_OUT)/$$name.log) errors, $$mark"; \
	done < $(FO_ON_1_3_OUT)/runs.txt; exit $$failed

# Own test of the reference model of release 1.4, and once on a copy that
# ignores FLAGS_OFF
.PHONY: fo_model_test fo_model_test_selftest
fo_model_test: fo_src
	@$(MAKE) --no-print-directory model_test MODEL_DIR=$(FO_SRC)/model MODEL_TEST_OUT=$(FO_OUT)/model_test

fo_model_test_selftest: fo_model_test
	$(call model_selftest,fo_model_test_selftest,$(FO_SRC)/model,$(FO_OUT)/model_test_selftest,/flag = value > threshold/s/ \&\& !flags_off//,flags off above threshold flag)
