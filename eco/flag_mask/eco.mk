# Release 1.1, the flag mask: an ECO on the routed layout of release 1.0

ECO := flag_mask
ECO_DIR := eco/$(ECO)
ECO_OUT := build/$(TOP)_$(ECO)
ECO_SRC := $(ECO_OUT)/src
ECO_DESIGN_JSON := $(ECO_DIR)/design.json
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_FROZEN := $(sort $(wildcard rtl/*.sv rtl/macros/*.sv model/*.sv tb/*.sv))
ECO_NETLIST := $(ECO_OUT)/synth/$(TOP).v
ECO_CONFIG := signoff/$(TOP)_$(ECO).toml

eco_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN_JSON)")).get("$(1)") or []))')
ECO_RTL_FILES = $(call eco_list,files)

.PHONY: eco_src eco_synth

# Patched copy of the frozen sources
eco_src: $(ECO_SRC)/applied
$(ECO_OUT)/stamps/src: FORCE
	$(call write_stamp,$(ECO_PATCHES) $(ECO_FROZEN) $(ECO_DESIGN_JSON),patch --version | head -n 1)

# The copy is made beside the old one and then takes its place, so that a
# simulation that reads it never sees it half written.
$(ECO_SRC)/applied: $(ECO_OUT)/stamps/src
	@echo "eco sources"
	@rm -rf $(ECO_SRC).new
	@mkdir -p $(ECO_SRC).new
	@cp -r rtl model tb $(ECO_SRC).new/
	@for patch in $(ECO_PATCHES); do \
	    patch -p1 -s -d $(ECO_SRC).new --no-backup-if-mismatch < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@touch $(ECO_SRC).new/applied
	@rm -rf $(ECO_SRC).old
	@if [ -d $(ECO_SRC) ]; then mv $(ECO_SRC) $(ECO_SRC).old; fi
	@mv $(ECO_SRC).new $(ECO_SRC)
	@rm -rf $(ECO_SRC).old

# Synthesis of the patched RTL with the settings of release 1.0. The netlist is
# the reference of the equivalence and names the new registers.
eco_synth: $(ECO_NETLIST)
$(ECO_OUT)/stamps/synth: $(ECO_SRC)/applied FORCE
	$(call write_stamp,$(ECO_DESIGN_JSON) $(ECO_RTL_FILES) tools/synth.tcl $(SETTINGS) $(CONSTRAINTS),$(SYNTHESIS_VERSION))

$(ECO_NETLIST): $(ECO_OUT)/stamps/synth
	@mkdir -p $(ECO_OUT)/logs $(@D)
	@echo "eco synthesis"
	@SYNTH_DIR=$(@D) RTL_FILES="$(ECO_RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" RTL_DEFINES="$(RTL_DEFINES)" \
	    $(SYNTHESIS) tools/synth.tcl > $(ECO_OUT)/logs/synth.log 2>&1 || { tail -n 30 $(ECO_OUT)/logs/synth.log; exit 1; }
	@cat $(@D)/summary.rpt

# Layout: the change on the routed database of release 1.0, then fill, final
# views and GDS by the stage scripts of release 1.0 in the ECO's folder
eco_stage = @mkdir -p $(ECO_OUT)/logs; echo "eco $(1)"; \
    OUT_DIR=$(ECO_OUT) $(2) $(ROUTER) $(3) > $(ECO_OUT)/logs/$(1).log 2>&1 || { tail -n 30 $(ECO_OUT)/logs/$(1).log; exit 1; }

ECO_START_FILES := $(addprefix $(OUT)/,5_4_eco.odb 5_4_eco.spef scan/chains_cts.txt)

.PHONY: eco_route eco_final eco_views
eco_route: $(ECO_OUT)/5_4_eco.odb
eco_final: $(ECO_OUT)/6_2_final.odb $(ECO_OUT)/6_2_final.gds
eco_views: eco_final $(patsubst $(OUT)/%,$(ECO_OUT)/%,$(VIEWS))

$(ECO_OUT)/stamps/5_4_eco: $(ECO_START_FILES) $(ECO_NETLIST) FORCE
	$(call write_stamp,$(ECO_DIR)/eco.tcl $(ECO_START_FILES) $(ECO_NETLIST) $(SETTINGS) $(CONSTRAINTS),$(ROUTER_VERSION))

$(ECO_OUT)/5_4_eco.odb: $(ECO_OUT)/stamps/5_4_eco
	$(call eco_stage,5_4_eco,ECO_START_DIR=$(OUT) ECO_NETLIST=$(ECO_NETLIST),$(ECO_DIR)/eco.tcl)
	@cat $(ECO_OUT)/reports/flag_mask.rpt

$(ECO_OUT)/stamps/6_1_fill: $(ECO_OUT)/5_4_eco.odb FORCE
	$(call write_stamp,flow/fill.tcl $(ECO_OUT)/5_4_eco.odb $(SETTINGS) $(CONSTRAINTS),$(ROUTER_VERSION))

$(ECO_OUT)/6_1_fill.odb: $(ECO_OUT)/stamps/6_1_fill
	$(call eco_stage,6_1_fill,,flow/fill.tcl)

$(ECO_OUT)/stamps/6_2_final: $(ECO_OUT)/6_1_fill.odb FORCE
	$(call write_stamp,flow/final.tcl $(ECO_OUT)/6_1_fill.odb $(SETTINGS) $(CONSTRAINTS),$(ROUTER_VERSION))

$(ECO_OUT)/6_2_final.odb: $(ECO_OUT)/stamps/6_2_final
	$(call eco_stage,6_2_final,,flow/final.tcl)

$(ECO_OUT)/6_2_final.gds: $(ECO_OUT)/6_2_final.odb flow/gds_merge.py
	@echo "eco gds"
	@$(LAYOUT_EDITOR) -r flow/gds_merge.py -rd def_file=$(ECO_OUT)/6_2_final.def -rd out_file=$@ \
	    -rd sources=$(ECO_OUT)/final/gds_sources.txt -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    > $(ECO_OUT)/logs/6_3_gds.log 2>&1 || { tail -n 30 $(ECO_OUT)/logs/6_3_gds.log; exit 1; }

$(ECO_OUT)/final/$(TOP)_%.lib: $(ECO_OUT)/6_2_final.odb flow/views.tcl
	$(call eco_stage,6_4_views_$*,VIEW_CORNER=$*,flow/views.tcl)

# Own checks on the ECO layout. The outline, the grid and its feed points are
# those of release 1.0, which the ECO keeps (sign-off's frozen check holds the
# outline and pins), so those two checks read the 1.0 build.
ECO_INHERITED_CHECKS := flow/checks/check_outline.tcl flow/checks/check_power_sources.py
ECO_TEST_OUT := build/tests_$(ECO)
eco_tests_vars = DESIGN_JSON=$(ECO_DESIGN_JSON) TEST_OUT=$(ECO_TEST_OUT) \
    TEST_NETLIST=$(ECO_OUT)/final/$(TOP).v SCAN_CHAINS=$(ECO_OUT)/scan/chains_cts.txt

.PHONY: eco_checks eco_routed_check eco_equiv eco_view_checks eco_tests eco_ci
eco_checks: $(ECO_OUT)/5_4_eco.odb
	@failed=0; for check in $(CHECKS); do \
	    if echo " $(ECO_INHERITED_CHECKS) " | grep -q " $$check "; then build=$(OUT); db=; \
	    else build=$(ECO_OUT); db=$(ECO_OUT)/5_4_eco.odb; fi; \
	    case $$check in \
	        *.py) OUT_DIR=$$build python3 $$check $$build ;; \
	        *.tcl) OUT_DIR=$$build CHECK_DB=$${db:-$$build/2_4_grid.odb} $(ROUTER) $$check ;; \
	    esac > $(ECO_OUT)/logs/$$(basename $$check).log 2>&1; \
	    status=$$?; tail -n 3 $(ECO_OUT)/logs/$$(basename $$check).log; \
	    [ $$status -eq 0 ] || { echo "FAILED $$check"; failed=1; }; \
	done; exit $$failed

eco_routed_check: $(ECO_OUT)/5_4_eco.odb
	@failed=0; for mode in $(CHECK_MODES); do \
	    log=$(ECO_OUT)/logs/routed_$$mode.log; \
	    OUT_DIR=$(ECO_OUT) CHECK_MODE=$$mode $(ROUTER) flow/checks/routed.tcl > $$log 2>&1 || failed=1; \
	    grep -E '^(FAIL|LISTED|routed_)|^[a-z]+ (SS|TT|FF): |^[0-9]+ macros' $$log || tail -n 5 $$log; \
	done; exit $$failed

# The routed netlist against the patched RTL
eco_equiv: $(ECO_OUT)/5_4_eco.odb
	@$(MAKE) --no-print-directory equiv DESIGN_JSON=$(ECO_DESIGN_JSON) EQUIV_NETLIST=$(ECO_OUT)/5_4_eco.v EQUIV_DIR=$(ECO_OUT)/equiv

eco_view_checks: eco_views
	@$(handoff_settings) bash flow/handoff/view_checks.sh check $(ECO_OUT) $(ECO_OUT)/handoff

# Simulations of release 1.0 on the ECO's netlist, chains, RTL and bench
ECO_TESTS := scan_sim reset_x reset_x_netlist bench_x sram_enables
eco_tests: eco_final
	@failed=""; for target in $(ECO_TESTS); do \
	    echo "== eco $$target"; \
	    $(MAKE) --no-print-directory $$target $(eco_tests_vars) || failed="$$failed $$target"; \
	done; [ -z "$$failed" ] || { echo "eco_tests: failed:$$failed"; exit 1; }

# The ECO in CI: through routing, with its gates and equivalence
eco_ci: eco_route
	@$(MAKE) --no-print-directory eco_routed_check
	@$(MAKE) --no-print-directory eco_equiv

# Own checks and simulations of the ECO in make signoff
ECO_SIGNOFF_TARGETS := eco_checks eco_routed_check eco_equiv eco_tests eco_view_checks eco_compare_views \
    eco_compare_views_selftest eco_model_test eco_model_test_selftest
