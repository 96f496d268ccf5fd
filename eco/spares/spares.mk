# Release 1.3: spare groups on the routed layout of release 1.2, then fill,
# final views and GDS by the stage scripts of release 1.0

SP := spares
SP_DIR := eco/$(SP)
SP_OUT := build/$(TOP)_$(SP)
SP_CONFIG := signoff/$(TOP)_$(SP).toml
SP_SETTINGS := $(SP_DIR)/settings.tcl

PLATFORM_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
SP_LEFS = $(PLATFORM_LEF_DIR)/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_LEF_DIR)/asap7sc7p5t_28_*_1x_220121a.lef) \
    $(patsubst %,$(PLATFORM_LEF_DIR)/%.lef,$(call design_list,macros))

sp_stage = @mkdir -p $(SP_OUT)/logs; echo "$(SP) $(1)"; \
    OUT_DIR=$(SP_OUT) SPARE_SETTINGS=$(SP_SETTINGS) $(2) $(ROUTER) $(3) > $(SP_OUT)/logs/$(1).log 2>&1 || { tail -n 30 $(SP_OUT)/logs/$(1).log; exit 1; }

.PHONY: sp_route sp_final sp_views

# Spares on the routed database of release 1.2, whose scan chains stay
SP_START_FILES := $(addprefix $(PR_OUT)/,5_4_eco.odb 5_4_eco.spef scan/chains.txt scan/chains_cts.txt)
sp_route: $(SP_OUT)/5_4_eco.odb
$(SP_OUT)/stamps/5_4_eco: $(SP_START_FILES) FORCE
	$(call write_stamp,$(SP_DIR)/plan.py $(SP_DIR)/spares.tcl $(SP_DIR)/insert.tcl $(SP_SETTINGS) $(SP_START_FILES) $(PR_OUT)/5_4_eco.def $(SETTINGS) $(CONSTRAINTS),$(ROUTER_VERSION))

# The plan picks the groups and their sites from the routed DEF of release 1.2
$(SP_OUT)/5_4_eco.odb: $(SP_OUT)/stamps/5_4_eco
	@mkdir -p $(SP_OUT)/scan $(SP_OUT)/spares $(SP_OUT)/logs
	@cp $(PR_OUT)/scan/chains.txt $(PR_OUT)/scan/chains_cts.txt $(SP_OUT)/scan/
	@echo "$(SP) plan"
	@python3 $(SP_DIR)/plan.py $(PR_OUT)/5_4_eco.def $(SP_OUT)/spares/plan.txt --settings flow/settings.tcl $(SP_SETTINGS) \
	    --lef $(SP_LEFS) > $(SP_OUT)/logs/plan.log 2>&1 || { tail -n 5 $(SP_OUT)/logs/plan.log; exit 1; }
	@cat $(SP_OUT)/logs/plan.log
	$(call sp_stage,5_4_eco,START_DIR=$(PR_OUT) SPARE_PLAN=$(SP_OUT)/spares/plan.txt,$(SP_DIR)/spares.tcl)
	@sed -n '/^groups/,$$p' $(SP_OUT)/reports/spares.rpt

SP_STAGES := 6_1_fill:flow/fill.tcl:5_4_eco 6_2_final:flow/final.tcl:6_1_fill

define sp_layout_stage
$(SP_OUT)/stamps/$(1): $(SP_OUT)/$(3).odb FORCE
	$$(call write_stamp,$(2) $(SP_OUT)/$(3).odb $(SETTINGS) $(CONSTRAINTS),$(ROUTER_VERSION))

$(SP_OUT)/$(1).odb: $(SP_OUT)/stamps/$(1)
	$$(call sp_stage,$(1),,$(2))
endef
$(foreach stage,$(SP_STAGES),$(eval $(call sp_layout_stage,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(word 3,$(subst :, ,$(stage))))))

sp_final: $(SP_OUT)/6_2_final.odb $(SP_OUT)/6_2_final.gds
sp_views: sp_final $(patsubst $(OUT)/%,$(SP_OUT)/%,$(VIEWS))

$(SP_OUT)/6_2_final.gds: $(SP_OUT)/6_2_final.odb flow/gds_merge.py
	@echo "$(SP) gds"
	@$(LAYOUT_EDITOR) -r flow/gds_merge.py -rd def_file=$(SP_OUT)/6_2_final.def -rd out_file=$@ \
	    -rd sources=$(SP_OUT)/final/gds_sources.txt -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    > $(SP_OUT)/logs/6_3_gds.log 2>&1 || { tail -n 30 $(SP_OUT)/logs/6_3_gds.log; exit 1; }

$(SP_OUT)/final/$(TOP)_%.lib: $(SP_OUT)/6_2_final.odb flow/views.tcl
	$(call sp_stage,6_4_views_$*,VIEW_CORNER=$*,flow/views.tcl)

# Own checks on the layout of release 1.3. The outline, the grid and its feed
# points are those of release 1.0, so those two checks read the 1.0 build.
SP_TEST_OUT := build/tests_$(SP)
sp_tests_vars = DESIGN_JSON=$(ECO_DESIGN_JSON) TEST_OUT=$(SP_TEST_OUT) \
    TEST_NETLIST=$(SP_OUT)/final/$(TOP).v SCAN_CHAINS=$(SP_OUT)/scan/chains_cts.txt SCAN_SPARES='spare_g*_sdfh*'

.PHONY: sp_checks sp_routed_check sp_equiv sp_view_checks sp_tests sp_compare_views sp_spare_check \
    sp_spare_check_selftest sp_floorplan_picture sp_ci
sp_checks: $(SP_OUT)/5_4_eco.odb
	@failed=0; for check in $(CHECKS); do \
	    if echo " $(ECO_INHERITED_CHECKS) " | grep -q " $$check "; then build=$(OUT); db=; \
	    else build=$(SP_OUT); db=$(SP_OUT)/5_4_eco.odb; fi; \
	    case $$check in \
	        *.py) OUT_DIR=$$build python3 $$check $$build ;; \
	        *.tcl) OUT_DIR=$$build CHECK_DB=$${db:-$$build/2_4_grid.odb} CHECK_SPARES='spare_g*_sdfh*' $(ROUTER) $$check ;; \
	    esac > $(SP_OUT)/logs/$$(basename $$check).log 2>&1; \
	    status=$$?; tail -n 3 $(SP_OUT)/logs/$$(basename $$check).log; \
	    [ $$status -eq 0 ] || { echo "FAILED $$check"; failed=1; }; \
	done; exit $$failed

# The spare flip-flops' clock pins are tied low, so the gate lists them
sp_routed_check: $(SP_OUT)/5_4_eco.odb
	@failed=0; for mode in $(CHECK_MODES); do \
	    log=$(SP_OUT)/logs/routed_$$mode.log; \
	    OUT_DIR=$(SP_OUT) CHECK_MODE=$$mode CHECK_UNCLOCKED='spare_g*_sdfh*/CLK' $(ROUTER) flow/checks/routed.tcl > $$log 2>&1 || failed=1; \
	    grep -E '^(FAIL|LISTED|routed_)|^[a-z]+ (SS|TT|FF): |^[0-9]+ macros' $$log || tail -n 5 $$log; \
	done; exit $$failed

# The routed netlist, spares included, against the patched RTL of release 1.1
sp_equiv: $(SP_OUT)/5_4_eco.odb
	@$(MAKE) --no-print-directory equiv DESIGN_JSON=$(ECO_DESIGN_JSON) EQUIV_NETLIST=$(SP_OUT)/5_4_eco.v EQUIV_DIR=$(SP_OUT)/equiv

sp_view_checks: sp_views
	@$(handoff_settings) bash flow/handoff/view_checks.sh check $(SP_OUT) $(SP_OUT)/handoff

sp_tests: sp_final
	@failed=""; for target in $(ECO_TESTS); do \
	    echo "== $(SP) $$target"; \
	    $(MAKE) --no-print-directory $$target $(sp_tests_vars) || failed="$$failed $$target"; \
	done; [ -z "$$failed" ] || { echo "sp_tests: failed:$$failed"; exit 1; }

# Hand-off views against those of release 1.2
SP_COMPARE_REPORT := $(SP_OUT)/reports/compare_releases.txt
sp_compare_views: sp_views
	@mkdir -p $(dir $(SP_COMPARE_REPORT))
	@$(compare_releases) $(PR_OUT) $(SP_OUT) > $(SP_COMPARE_REPORT) 2>&1; \
	    status=$$?; cat $(SP_COMPARE_REPORT); exit $$status

# Spares: reach, group size, ties and open outputs, on the final layout
spare_check = python3 $(SP_DIR)/check_spares.py $(1) --settings $(SP_SETTINGS) --lef $(SP_LEFS)
SP_CHECK_STAGE ?= 6_2_final
sp_spare_check: $(SP_OUT)/$(SP_CHECK_STAGE).odb
	@$(call spare_check,$(SP_OUT)/$(SP_CHECK_STAGE).def) --report $(SP_OUT)/reports/check_spares.txt

# The same check on the layout with every other group taken out must fail on reach
SP_SELFTEST := build/tests_$(SP)/spare_check
sp_spare_check_selftest: $(SP_OUT)/$(SP_CHECK_STAGE).odb
	@mkdir -p $(SP_SELFTEST)
	@python3 tests/spares/drop_groups.py $(SP_OUT)/$(SP_CHECK_STAGE).def $(SP_SELFTEST)/half_groups.def --every 2
	@$(call spare_check,$(SP_SELFTEST)/half_groups.def) > $(SP_SELFTEST)/half_groups.log 2>&1; status=$$?; \
	    grep '^FAIL' $(SP_SELFTEST)/half_groups.log | head -n 3; \
	    if [ $$status -ne 0 ] && grep -q '^FAIL: reach' $(SP_SELFTEST)/half_groups.log; then \
	        echo "check_spares on half the groups: failed as it must"; \
	    else echo "check_spares passed a layout with half the groups"; exit 1; fi

sp_floorplan_picture: $(SP_OUT)/final/$(TOP)_floorplan.png
$(SP_OUT)/final/$(TOP)_floorplan.png: $(SP_OUT)/6_2_final.odb flow/floorplan_picture.py
	@mkdir -p $(@D)
	@python3 flow/floorplan_picture.py $(SP_OUT)/6_2_final.def $@ > $(SP_OUT)/logs/floorplan_picture.log 2>&1 || { tail -n 30 $(SP_OUT)/logs/floorplan_picture.log; exit 1; }

# Release 1.3 in CI: through routing, with its gates, equivalence and the
# spare check on the routed layout, once on a bad one
sp_ci: sp_route
	@$(MAKE) --no-print-directory sp_routed_check
	@$(MAKE) --no-print-directory sp_equiv
	@$(MAKE) --no-print-directory sp_spare_check sp_spare_check_selftest SP_CHECK_STAGE=5_4_eco
	@$(MAKE) --no-print-directory sp_spare_check_cases

# Own checks and simulations of release 1.3 in make signoff
SP_SIGNOFF_TARGETS := sp_checks sp_routed_check sp_equiv sp_tests sp_view_checks sp_compare_views \
    sp_spare_check sp_spare_check_selftest sp_spare_check_cases

# Small cases of the spare check: good.def must pass, each bad_CHECK_*.def
# must fail on CHECK alone
SP_CASES := $(sort $(wildcard tests/cases/spares/*.def))
.PHONY: sp_spare_check_cases
sp_spare_check_cases:
	@mkdir -p $(SP_SELFTEST)
	@failed=0; for def in $(SP_CASES); do name=$$(basename $$def .def); log=$(SP_SELFTEST)/$$name.log; \
	    $(call spare_check,$$def) > $$log 2>&1; status=$$?; \
	    case $$name in good*) want="check_spares: pass"; code=0 ;; \
	        *) check=$${name#bad_}; want="check_spares: FAILED ($${check%%_*})"; code=1 ;; esac; \
	    if [ $$status -eq $$code ] && [ "$$(tail -n 1 $$log)" = "$$want" ]; then echo "$$name: $$want, as it must"; \
	    else echo "$$name: got '$$(tail -n 1 $$log)' (exit $$status), wanted '$$want'"; failed=1; fi; \
	done; exit $$failed
