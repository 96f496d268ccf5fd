# Release 1.2, power recovery: the clock tree and hold repair again on the
# placement of release 1.1, then the routing stages of release 1.0

PR := power_recovery
PR_DIR := eco/$(PR)
PR_OUT := build/$(TOP)_$(PR)
PR_CONFIG := signoff/$(TOP)_$(PR).toml
PR_SETTINGS := $(PR_DIR)/settings.tcl

pr_stage = @mkdir -p $(PR_OUT)/logs; echo "$(PR) $(1)"; \
    OUT_DIR=$(PR_OUT) POWER_SETTINGS=$(PR_SETTINGS) $(2) $(ROUTER) $(3) > $(PR_OUT)/logs/$(1).log 2>&1 || { tail -n 30 $(PR_OUT)/logs/$(1).log; exit 1; }

.PHONY: pr_cts pr_route pr_final pr_views

# Clock tree on the routed database of release 1.1, whose scan chains stay
PR_START_FILES := $(addprefix $(ECO_OUT)/,5_4_eco.odb scan/chains.txt scan/chains_cts.txt)
pr_cts: $(PR_OUT)/4_1_cts.odb
$(PR_OUT)/stamps/4_1_cts: $(PR_START_FILES) FORCE
	$(call write_stamp,$(PR_DIR)/clock_tree.tcl $(PR_SETTINGS) $(PR_START_FILES) $(SETTINGS) $(CONSTRAINTS),$(ROUTER_VERSION))

$(PR_OUT)/4_1_cts.odb: $(PR_OUT)/stamps/4_1_cts
	@mkdir -p $(PR_OUT)/scan
	@cp $(ECO_OUT)/scan/chains.txt $(ECO_OUT)/scan/chains_cts.txt $(PR_OUT)/scan/
	$(call pr_stage,4_1_cts,START_DIR=$(ECO_OUT),$(PR_DIR)/clock_tree.tcl)

# Routing to the final database by the stage scripts of release 1.0, with the
# RVT recovery in the last repair of the routed layout
PR_STAGES := \
    5_1_global_route:flow/global_route.tcl:4_1_cts \
    5_2_detail_route:flow/detail_route.tcl:5_1_global_route \
    5_3_route_hold:flow/route_hold.tcl:5_2_detail_route \
    5_4_eco:$(PR_DIR)/eco.tcl:5_3_route_hold \
    6_1_fill:flow/fill.tcl:5_4_eco \
    6_2_final:flow/final.tcl:6_1_fill

define pr_layout_stage
$(PR_OUT)/stamps/$(1): $(PR_OUT)/$(3).odb FORCE
	$$(call write_stamp,$(2) $(PR_OUT)/$(3).odb $(PR_SETTINGS) $(SETTINGS) $(CONSTRAINTS),$(ROUTER_VERSION))

$(PR_OUT)/$(1).odb: $(PR_OUT)/stamps/$(1)
	$$(call pr_stage,$(1),,$(2))
endef
$(foreach stage,$(PR_STAGES),$(eval $(call pr_layout_stage,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(word 3,$(subst :, ,$(stage))))))

pr_route: $(PR_OUT)/5_4_eco.odb
pr_final: $(PR_OUT)/6_2_final.odb $(PR_OUT)/6_2_final.gds
pr_views: pr_final $(patsubst $(OUT)/%,$(PR_OUT)/%,$(VIEWS))

$(PR_OUT)/6_2_final.gds: $(PR_OUT)/6_2_final.odb flow/gds_merge.py
	@echo "$(PR) gds"
	@$(LAYOUT_EDITOR) -r flow/gds_merge.py -rd def_file=$(PR_OUT)/6_2_final.def -rd out_file=$@ \
	    -rd sources=$(PR_OUT)/final/gds_sources.txt -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    > $(PR_OUT)/logs/6_3_gds.log 2>&1 || { tail -n 30 $(PR_OUT)/logs/6_3_gds.log; exit 1; }

$(PR_OUT)/final/$(TOP)_%.lib: $(PR_OUT)/6_2_final.odb flow/views.tcl
	$(call pr_stage,6_4_views_$*,VIEW_CORNER=$*,flow/views.tcl)

# Power estimates at TT on the activity of the sustained workload: the port
# waveforms come from the bench on the patched RTL, and the router plays them
# through a stage's netlist
PR_WORKLOAD_VCD := $(PR_OUT)/workload/ports.vcd
$(PR_WORKLOAD_VCD): $(ECO_SRC)/applied $(PR_DIR)/port_dump.sv
	@mkdir -p $(@D)
	@python3 -c 'import json; d=json.load(open("$(ECO_DESIGN_JSON)")); print("\n".join(d["files"] + d["bench"]["files"]))' > $(@D)/files.f
	@printf '%s\n' $(MACRO_MODELS) tests/reset_x/icg_model.sv $(PR_DIR)/port_dump.sv >> $(@D)/files.f
	$(call check_simulation,$(call simulate,$(@D)/files.f,caiman_ddc_tb) +test=workload +period_ns=0.68 +dump=$@,$(@D)/sim.log,0,workload ports)
	@grep -q '^BENCH PASS' $(@D)/sim.log || { echo "workload ports: the bench run failed"; exit 1; }

# make pr_estimate ESTIMATE_BUILD=build/... ESTIMATE_STAGE=4_1_cts
ESTIMATE_BUILD ?= $(PR_OUT)
ESTIMATE_STAGE ?= 5_4_eco
.PHONY: pr_estimate
pr_estimate: $(PR_WORKLOAD_VCD)
	@echo "power estimate $(ESTIMATE_BUILD) $(ESTIMATE_STAGE)"
	@OUT_DIR=$(ESTIMATE_BUILD) ESTIMATE_STAGE=$(ESTIMATE_STAGE) ESTIMATE_OUT=$(ESTIMATE_BUILD)/estimate/$(ESTIMATE_STAGE) \
	    WORKLOAD_VCD=$(PR_WORKLOAD_VCD) POWER_HOOKS=$(POWER_HOOKS) $(ROUTER) $(PR_DIR)/estimate.tcl \
	    > $(ESTIMATE_BUILD)/logs/estimate_$(ESTIMATE_STAGE).log 2>&1 || { tail -n 30 $(ESTIMATE_BUILD)/logs/estimate_$(ESTIMATE_STAGE).log; exit 1; }
	@sed -n '/^Group/,/^Total/p' $(ESTIMATE_BUILD)/estimate/$(ESTIMATE_STAGE)/summary.txt

# Own checks on the layout of release 1.2. The outline, the grid and its feed
# points are those of release 1.0, so those two checks read the 1.0 build.
PR_TEST_OUT := build/tests_$(PR)
pr_tests_vars = DESIGN_JSON=$(ECO_DESIGN_JSON) TEST_OUT=$(PR_TEST_OUT) \
    TEST_NETLIST=$(PR_OUT)/final/$(TOP).v SCAN_CHAINS=$(PR_OUT)/scan/chains_cts.txt

.PHONY: pr_checks pr_routed_check pr_equiv pr_view_checks pr_tests pr_compare_views pr_floorplan_picture pr_ci
pr_checks: $(PR_OUT)/5_4_eco.odb
	@failed=0; for check in $(CHECKS); do \
	    if echo " $(ECO_INHERITED_CHECKS) " | grep -q " $$check "; then build=$(OUT); db=; \
	    else build=$(PR_OUT); db=$(PR_OUT)/5_4_eco.odb; fi; \
	    case $$check in \
	        *.py) OUT_DIR=$$build python3 $$check $$build ;; \
	        *.tcl) OUT_DIR=$$build CHECK_DB=$${db:-$$build/2_4_grid.odb} $(ROUTER) $$check ;; \
	    esac > $(PR_OUT)/logs/$$(basename $$check).log 2>&1; \
	    status=$$?; tail -n 3 $(PR_OUT)/logs/$$(basename $$check).log; \
	    [ $$status -eq 0 ] || { echo "FAILED $$check"; failed=1; }; \
	done; exit $$failed

pr_routed_check: $(PR_OUT)/5_4_eco.odb
	@failed=0; for mode in $(CHECK_MODES); do \
	    log=$(PR_OUT)/logs/routed_$$mode.log; \
	    OUT_DIR=$(PR_OUT) CHECK_MODE=$$mode $(ROUTER) flow/checks/routed.tcl > $$log 2>&1 || failed=1; \
	    grep -E '^(FAIL|LISTED|routed_)|^[a-z]+ (SS|TT|FF): |^[0-9]+ macros' $$log || tail -n 5 $$log; \
	done; exit $$failed

# The routed netlist against the patched RTL of release 1.1
pr_equiv: $(PR_OUT)/5_4_eco.odb
	@$(MAKE) --no-print-directory equiv DESIGN_JSON=$(ECO_DESIGN_JSON) EQUIV_NETLIST=$(PR_OUT)/5_4_eco.v EQUIV_DIR=$(PR_OUT)/equiv

pr_view_checks: pr_views
	@$(handoff_settings) bash flow/handoff/view_checks.sh check $(PR_OUT) $(PR_OUT)/handoff

pr_tests: pr_final
	@failed=""; for target in $(ECO_TESTS); do \
	    echo "== $(PR) $$target"; \
	    $(MAKE) --no-print-directory $$target $(pr_tests_vars) || failed="$$failed $$target"; \
	done; [ -z "$$failed" ] || { echo "pr_tests: failed:$$failed"; exit 1; }

# Hand-off views against those of release 1.1: pins, die, arcs and constraints
# must be equal, and the largest change of a Liberty table is reported
PR_COMPARE_REPORT := $(PR_OUT)/reports/compare_releases.txt
pr_compare_views: pr_views
	@mkdir -p $(dir $(PR_COMPARE_REPORT))
	@$(compare_releases) $(ECO_OUT) $(PR_OUT) > $(PR_COMPARE_REPORT) 2>&1; \
	    status=$$?; cat $(PR_COMPARE_REPORT); exit $$status

pr_floorplan_picture: $(PR_OUT)/final/$(TOP)_floorplan.png
$(PR_OUT)/final/$(TOP)_floorplan.png: $(PR_OUT)/6_2_final.def flow/floorplan_picture.py
	@mkdir -p $(@D)
	@python3 flow/floorplan_picture.py $(PR_OUT)/6_2_final.def $@ > $(PR_OUT)/logs/floorplan_picture.log 2>&1 || { tail -n 30 $(PR_OUT)/logs/floorplan_picture.log; exit 1; }

# Release 1.2 in CI: through routing, with its gates and equivalence
pr_ci: pr_route
	@$(MAKE) --no-print-directory pr_routed_check
	@$(MAKE) --no-print-directory pr_equiv

# Own checks and simulations of release 1.2 in make signoff
PR_SIGNOFF_TARGETS := pr_checks pr_routed_check pr_equiv pr_tests pr_view_checks pr_compare_views
