# CAIMAN-DDC implementation flow

include tools/tools.mk

SHELL := /bin/bash
TOP := caiman_ddc
DESIGN_JSON ?= design.json
OUT := build/$(TOP)
export OUT_DIR := $(OUT)

design_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("$(1)") or []))')
RTL_FILES = $(call design_list,files)
RTL_INCLUDES = $(call design_list,inc)
RTL_DEFINES = $(call design_list,defines)

SETTINGS := flow/settings.tcl flow/common.tcl $(ROUTER_HOOKS) $(GRADE_SETTINGS) $(GRADE_INPUTS)
CONSTRAINTS := $(wildcard constraints/*.sdc)
NETLIST := $(OUT)/synth/$(TOP).v

.PHONY: all synth floorplan place cts route final views picture floorplan_picture power_sources checks routed_check clock_slews ci signoff clean FORCE
all: place

# A stage reruns when the content of its inputs changes: its stamp holds their
# hashes and the tool version, and is rewritten only when that text changes.
define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(2); } > $@.new 2>&1
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@mkdir -p $(OUT)/logs
	@echo "$(1)"
	@$(ROUTER) $(2) > $(OUT)/logs/$(1).log 2>&1 || { tail -n 30 $(OUT)/logs/$(1).log; exit 1; }
endef

# Synthesis
synth: $(NETLIST)

$(OUT)/stamps/synth: FORCE
	$(call write_stamp,$(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl $(SETTINGS) $(CONSTRAINTS),$(SYNTHESIS_VERSION))

$(NETLIST): $(OUT)/stamps/synth
	@mkdir -p $(OUT)/logs $(@D)
	@echo synthesis
	@SYNTH_DIR=$(@D) RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" RTL_DEFINES="$(RTL_DEFINES)" \
	    $(SYNTHESIS) tools/synth.tcl > $(OUT)/logs/synth.log 2>&1 || { tail -n 30 $(OUT)/logs/synth.log; exit 1; }
	@cat $(@D)/summary.rpt

# Layout stages: name, script (with the files it sources after a +), and the
# file it starts from
LAYOUT_STAGES := \
    2_1_floorplan:flow/floorplan.tcl:$(NETLIST) \
    2_2_macros:flow/macros.tcl:$(OUT)/2_1_floorplan.odb \
    2_3_pins:flow/pins.tcl:$(OUT)/2_2_macros.odb \
    2_4_grid:flow/power_grid.tcl+flow/power_sources.tcl:$(OUT)/2_3_pins.odb \
    2_5_scan_swap:flow/scan_swap.tcl:$(OUT)/2_4_grid.odb \
    3_1_global_place:flow/global_place.tcl:$(OUT)/2_5_scan_swap.odb \
    3_2_scan_stitch:flow/scan_stitch.tcl:$(OUT)/3_1_global_place.odb \
    3_3_place:flow/detail_place.tcl+flow/report.tcl:$(OUT)/3_2_scan_stitch.odb \
    4_1_cts:flow/clock_tree.tcl+flow/report.tcl+flow/clock_balance.tcl:$(OUT)/3_3_place.odb \
    5_1_global_route:flow/global_route.tcl+flow/report.tcl:$(OUT)/4_1_cts.odb \
    5_2_detail_route:flow/detail_route.tcl+flow/report.tcl:$(OUT)/5_1_global_route.odb \
    5_3_route_hold:flow/route_hold.tcl+flow/report.tcl:$(OUT)/5_2_detail_route.odb \
    5_4_eco:flow/eco.tcl+flow/report.tcl+flow/clock_balance.tcl:$(OUT)/5_3_route_hold.odb \
    6_1_fill:flow/fill.tcl:$(OUT)/5_4_eco.odb \
    6_2_final:flow/final.tcl:$(OUT)/6_1_fill.odb

define layout_stage
$(OUT)/stamps/$(1): $(3) FORCE
	$$(call write_stamp,$(subst +, ,$(2)) $(3) $(SETTINGS) $(CONSTRAINTS),$(ROUTER_VERSION))

$(OUT)/$(1).odb: $(OUT)/stamps/$(1)
	$$(call run_stage,$(1),$(firstword $(subst +, ,$(2))))
endef
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(word 3,$(subst :, ,$(stage))))))

$(OUT)/2_1_floorplan.odb: export NETLIST := $(NETLIST)

floorplan: $(OUT)/2_5_scan_swap.odb
place: $(OUT)/3_3_place.odb
cts: $(OUT)/4_1_cts.odb
route: $(OUT)/5_4_eco.odb
final: $(OUT)/6_2_final.odb $(OUT)/6_2_final.gds

# Netlists written beside their stage's database
$(OUT)/5_4_eco.v: $(OUT)/5_4_eco.odb
$(OUT)/final/$(TOP).v: $(OUT)/6_2_final.odb

# GDS: the final DEF with the kit's cell layouts
$(OUT)/6_2_final.gds: $(OUT)/6_2_final.odb flow/gds_merge.py
	@echo gds
	@$(LAYOUT_EDITOR) -r flow/gds_merge.py -rd def_file=$(OUT)/6_2_final.def -rd out_file=$@ \
	    -rd sources=$(OUT)/final/gds_sources.txt -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    > $(OUT)/logs/6_3_gds.log 2>&1 || { tail -n 30 $(OUT)/logs/6_3_gds.log; exit 1; }

# Timing views, one session a corner
VIEW_CORNERS := SS TT FF
VIEWS := $(foreach corner,$(VIEW_CORNERS),$(OUT)/final/$(TOP)_$(corner).lib)
views: final $(VIEWS)
$(OUT)/final/$(TOP)_%.lib: $(OUT)/6_2_final.odb flow/views.tcl
	@echo views $*
	@VIEW_CORNER=$* $(ROUTER) flow/views.tcl > $(OUT)/logs/6_4_views_$*.log 2>&1 || { tail -n 30 $(OUT)/logs/6_4_views_$*.log; exit 1; }

# Floorplan picture for the README: macros, cells by unit, the through-bus band
floorplan_picture: $(OUT)/final/$(TOP)_floorplan.png
$(OUT)/final/$(TOP)_floorplan.png: $(OUT)/6_2_final.def flow/floorplan_picture.py
	@echo floorplan picture
	@mkdir -p $(@D)
	@python3 flow/floorplan_picture.py $(OUT)/6_2_final.def $@ > $(OUT)/logs/floorplan_picture.log 2>&1 || { tail -n 30 $(OUT)/logs/floorplan_picture.log; exit 1; }

# Layout picture
PICTURE_WIDTH := 480
picture: $(OUT)/final/$(TOP).png
$(OUT)/final/$(TOP).png: $(OUT)/6_2_final.odb flow/picture.tcl
	@echo picture
	@PICTURE_WIDTH=$(PICTURE_WIDTH) $(VIEWER) flow/picture.tcl > $(OUT)/logs/picture.log 2>&1 || { tail -n 30 $(OUT)/logs/picture.log; exit 1; }

# Feed points for sign-off, kept beside its configuration; a check compares
# them with the grid of the last run
POWER_SOURCES := signoff/$(TOP).power.toml
power_sources: $(OUT)/2_4_grid.odb
	cp $(OUT)/grid/power_sources.toml $(POWER_SOURCES)

# Own checks of the floorplan, scan and placement; each fails when it cannot
# read its input
CHECKS := $(sort $(wildcard flow/checks/check_*))
checks: $(OUT)/3_3_place.odb
	@failed=0; for check in $(CHECKS); do \
	    case $$check in \
	        *.py) python3 $$check $(OUT) ;; \
	        *.tcl) $(ROUTER) $$check ;; \
	    esac > $(OUT)/logs/$$(basename $$check).log 2>&1; \
	    status=$$?; tail -n 3 $(OUT)/logs/$$(basename $$check).log; \
	    [ $$status -eq 0 ] || { echo "FAILED $$check"; failed=1; }; \
	done; exit $$failed

# Gates of the routed design, one session a mode: constraints, macros,
# supplies, wiring, router violations, and slack against signoff/pending
CHECK_MODES := func shift
routed_check: $(OUT)/5_4_eco.odb
	@failed=0; for mode in $(CHECK_MODES); do \
	    log=$(OUT)/logs/routed_$$mode.log; \
	    CHECK_MODE=$$mode $(ROUTER) flow/checks/routed.tcl > $$log 2>&1 || failed=1; \
	    grep -E '^(FAIL|LISTED|routed_)|^[a-z]+ (SS|TT|FF): |^[0-9]+ macros' $$log || tail -n 5 $$log; \
	done; exit $$failed

include tools/equiv.mk
include tests/tests.mk
include tests/checks/checks.mk
include flow/handoff/handoff.mk
include eco/flag_mask/eco.mk
include eco/flag_mask/views.mk
include tests/model/model.mk
include eco/power_recovery/power.mk
include eco/spares/spares.mk
include eco/flags_off/flags_off.mk
include eco/tree/tree.mk
include grade/1600/grade.mk
include eco/reset_race/reset_race.mk
include flow/clock_skew.mk

# Continuous integration: sources and bench beside the flow to GDS and views,
# then the flow's gates, the own checks, each once on a bad input, the SRAM enable test,
# the pin table against the committed one, the early sign-off on the placement
# and the equivalence of the routed netlist; then the ECO's sources, model
# test and layout through routing with its gates and equivalence, and its
# bench; the layouts of releases 1.2, 1.3 and 1.4 through routing and the tree
# stage of release 1.5 on 1.4's final layout and the ECO stage of release 1.6
# on 1.5's, with their gates, equivalence and spare checks, run beside the
# benches of 1.1 to 1.4 and 1.6 (1.5 has the design and bench of 1.4, so its
# configuration is checked without the bench). The 1.6 GHz grade's layout runs
# through detailed routing and its spares from the start, beside all of that,
# with its routed gates and equivalence; its lock, design and bench checks and
# its early sign-off run follow, and last the ECO stage of release 2.1 on the
# grade's final layout, with its gates and bench. Any failure stops it.
SIGNOFF_CONFIG := signoff/$(TOP).toml
SELF_TESTS := check_selftest view_checks_selftest sram_enables_mutants model_test_selftest skew_selftest
ci:
	@start=$$(date +%s); \
	mkdir -p $(OUT)/logs && \
	{ $(MAKE) --no-print-directory views > $(OUT)/logs/ci_views.log 2>&1 & } && views=$$! && \
	mkdir -p build/ci && { $(MAKE) --no-print-directory gr_ci > build/ci/grade.log 2>&1 & } && grade=$$! && \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci -j 8 && \
	{ wait $$views && cat $(OUT)/logs/ci_views.log || { tail -n 40 $(OUT)/logs/ci_views.log; echo "ci: the layout failed"; exit 1; }; } && \
	for target in routed_check checks view_checks sram_enables model_test $(SELF_TESTS); do \
	    echo "== $$target"; $(MAKE) --no-print-directory $$target || exit 1; \
	done && \
	python3 flow/handoff/pin_table.py $(OUT)/6_2_final.def $(OUT)/pins.rst && \
	{ cmp -s $(OUT)/pins.rst doc/pins.rst || { echo "ci: doc/pins.rst is not the table of this layout"; exit 1; }; } && \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(OUT)/3_3_place.def --out build/signoff/early -j 8 && \
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(OUT)/5_4_eco.v && \
	echo "== flag mask ECO" && \
	$(MAKE) --no-print-directory eco_src && \
	$(MAKE) --no-print-directory eco_model_test && \
	$(MAKE) --no-print-directory eco_model_test_selftest && \
	$(MAKE) --no-print-directory eco_ci && \
	echo "== releases 1.2 to 1.6, layouts in the background to $(PR_OUT)/logs/ci.log" && \
	$(MAKE) --no-print-directory rr_src && \
	mkdir -p $(PR_OUT)/logs && \
	{ { $(MAKE) --no-print-directory pr_ci && $(MAKE) --no-print-directory sp_ci && $(MAKE) --no-print-directory fo_ci && \
	    $(MAKE) --no-print-directory tr_ci && $(MAKE) --no-print-directory rr_ci; } \
	    > $(PR_OUT)/logs/ci.log 2>&1 & } && pr_ci=$$! && \
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_$(ECO) -j 8 && \
	$(SIGNOFF) run $(PR_CONFIG) --only lock,design,bench --out build/signoff/ci_$(PR) -j 8 && \
	$(SIGNOFF) run $(SP_CONFIG) --only lock,design,bench --out build/signoff/ci_$(SP) -j 8 && \
	$(MAKE) --no-print-directory fo_src && \
	$(SIGNOFF) run $(FO_CONFIG) --only lock,design,bench --out build/signoff/ci_$(FO) -j 8 && \
	$(SIGNOFF) run $(TR_CONFIG) --only lock,design --out build/signoff/ci_$(TR) -j 8 && \
	$(SIGNOFF) run $(RR_CONFIG) --only lock,design,bench --out build/signoff/ci_$(RR) -j 8 && \
	{ wait $$pr_ci && cat $(PR_OUT)/logs/ci.log || { tail -n 40 $(PR_OUT)/logs/ci.log; echo "ci: releases 1.2 to 1.6 failed"; exit 1; }; } && \
	echo "== release 2.0, the 1.6 GHz grade" && \
	$(SIGNOFF) run $(GR_CONFIG) --only lock,design,bench --out build/signoff/ci_$(GR) -j 8 && \
	{ wait $$grade && cat build/ci/grade.log || { tail -n 40 build/ci/grade.log; echo "ci: the grade's layout failed"; exit 1; }; } && \
	$(SIGNOFF) run $(GR_CONFIG) --early $(GR_OUT)/3_3_place.def --out build/signoff/early_$(GR) -j 8 && \
	echo "== release 2.1 on the grade's layout" && \
	$(MAKE) --no-print-directory rg_ci && \
	$(SIGNOFF) run $(RG_CONFIG) --only lock,design,bench --out build/signoff/ci_$(RR)_1600 -j 8 && \
	echo "ci: passed in $$(( $$(date +%s) - start )) s"

# Sign-off: release 1.0, the flag mask ECO, releases 1.2 to 1.6, the 1.6 GHz
# grade (release 2.0) and release 2.1 again from the sources to GDS and views,
# release 2.1 once the grade and the 1.47 GHz chain are done, then the own
# checks, equivalence and simulations of each, and the whole sign-off run of
# each. The layouts of the 1.47 GHz releases, which build on one another, run
# beside the grade's; then the sign-off runs go two at a time, each at
# $(SIGNOFF_JOBS) threads, in two lanes that take the newest releases first,
# beside a third lane with the own checks and simulations.
# Each step after the layouts runs even if one before it failed; the target
# fails if any did. The configurations name the files they judge, so they must
# read $(OUT), $(ECO_OUT), $(PR_OUT), $(SP_OUT), $(FO_OUT), $(TR_OUT), $(GR_OUT), $(RR_OUT) and $(RG_OUT).
SIGNOFF_TESTS := scan_sim reset_x reset_x_netlist bench_x sram_enables view_checks model_test
SIGNOFF_JOBS := 6
# --record to renew runs/signoff.csv, --release for the release bars
SIGNOFF_FLAGS :=
SIGNOFF_LOGS := build/signoff_logs
signoff_lane_a := $(RG_CONFIG) $(GR_CONFIG) $(TR_CONFIG) $(SP_CONFIG) $(SIGNOFF_CONFIG)
signoff_lane_b := $(RR_CONFIG) $(FO_CONFIG) $(PR_CONFIG) $(ECO_CONFIG)
signoff_run = for config in $(1); do \
	    name=$$(basename $$config .toml); echo "== sign-off $$name"; \
	    $(SIGNOFF) run $$config -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/$$name.log 2>&1 \
	        || echo "$$name-sign-off" >> $(SIGNOFF_LOGS)/failed; \
	    tail -n 1 $(SIGNOFF_LOGS)/$$name.log; \
	done

.PHONY: signoff_layouts_147 signoff_lane_a signoff_lane_b signoff_own_checks
signoff_layouts_147:
	@$(MAKE) --no-print-directory views || { echo "signoff: the layout failed"; exit 1; }
	@$(MAKE) --no-print-directory eco_views || { echo "signoff: the ECO layout failed"; exit 1; }
	@$(MAKE) --no-print-directory pr_views || { echo "signoff: the layout of release 1.2 failed"; exit 1; }
	@$(MAKE) --no-print-directory sp_views || { echo "signoff: the layout of release 1.3 failed"; exit 1; }
	@$(MAKE) --no-print-directory fo_synth fo_views || { echo "signoff: the layout of release 1.4 failed"; exit 1; }
	@$(MAKE) --no-print-directory tr_views || { echo "signoff: the layout of release 1.5 failed"; exit 1; }
	@$(MAKE) --no-print-directory rr_synth rr_views || { echo "signoff: the layout of release 1.6 failed"; exit 1; }

signoff_lane_a:
	@$(call signoff_run,$(signoff_lane_a))
	@$(MAKE) --no-print-directory tr_rail_drop || echo tr_rail_drop >> $(SIGNOFF_LOGS)/failed

signoff_lane_b:
	@$(call signoff_run,$(signoff_lane_b))
	@$(MAKE) --no-print-directory fo_rail_drop fo_rail_drop_selftest || echo fo_rail_drop >> $(SIGNOFF_LOGS)/failed

# The own checks and simulations of each release, in a third lane; their log
# holds each target's output
signoff_own_checks:
	@for target in checks routed_check equiv $(SIGNOFF_TESTS) $(ECO_SIGNOFF_TARGETS) $(PR_SIGNOFF_TARGETS) $(SP_SIGNOFF_TARGETS) \
	    $(FO_SIGNOFF_TARGETS) $(TR_SIGNOFF_TARGETS) $(GR_SIGNOFF_TARGETS) $(RR_SIGNOFF_TARGETS); do \
	    echo "== $$target"; \
	    $(MAKE) --no-print-directory $$target >> $(SIGNOFF_LOGS)/own_checks.log 2>&1 || { echo "$$target" >> $(SIGNOFF_LOGS)/failed; echo "FAILED $$target"; }; \
	done

signoff:
	@grep -q '"$(OUT)/' $(SIGNOFF_CONFIG) || { echo "signoff: $(SIGNOFF_CONFIG) does not judge $(OUT)"; exit 1; }
	@grep -q '"$(ECO_OUT)/' $(ECO_CONFIG) || { echo "signoff: $(ECO_CONFIG) does not judge $(ECO_OUT)"; exit 1; }
	@grep -q '"$(PR_OUT)/' $(PR_CONFIG) || { echo "signoff: $(PR_CONFIG) does not judge $(PR_OUT)"; exit 1; }
	@grep -q '"$(SP_OUT)/' $(SP_CONFIG) || { echo "signoff: $(SP_CONFIG) does not judge $(SP_OUT)"; exit 1; }
	@grep -q '"$(FO_OUT)/' $(FO_CONFIG) || { echo "signoff: $(FO_CONFIG) does not judge $(FO_OUT)"; exit 1; }
	@grep -q '"$(TR_OUT)/' $(TR_CONFIG) || { echo "signoff: $(TR_CONFIG) does not judge $(TR_OUT)"; exit 1; }
	@grep -q '"$(GR_OUT)/' $(GR_CONFIG) || { echo "signoff: $(GR_CONFIG) does not judge $(GR_OUT)"; exit 1; }
	@grep -q '"$(RR_OUT)/' $(RR_CONFIG) || { echo "signoff: $(RR_CONFIG) does not judge $(RR_OUT)"; exit 1; }
	@grep -q '"$(RG_OUT)/' $(RG_CONFIG) || { echo "signoff: $(RG_CONFIG) does not judge $(RG_OUT)"; exit 1; }
	rm -rf $(OUT) $(ECO_OUT) $(PR_OUT) $(SP_OUT) $(FO_OUT) $(TR_OUT) $(GR_OUT) $(RR_OUT) $(RG_OUT) $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS)
	@start=$$(date +%s); \
	{ $(MAKE) --no-print-directory signoff_layouts_147 > $(SIGNOFF_LOGS)/layouts_147.log 2>&1 & } ; chain=$$!; \
	$(MAKE) --no-print-directory gr_views > $(SIGNOFF_LOGS)/layouts_1600.log 2>&1; grade=$$?; \
	wait $$chain; chain=$$?; \
	tail -n 3 $(SIGNOFF_LOGS)/layouts_147.log $(SIGNOFF_LOGS)/layouts_1600.log; \
	[ $$chain -eq 0 ] && [ $$grade -eq 0 ] || { echo "signoff: a layout failed"; exit 1; }; \
	$(MAKE) --no-print-directory rg_synth rg_views >> $(SIGNOFF_LOGS)/layouts_1600.log 2>&1 || \
	    { tail -n 3 $(SIGNOFF_LOGS)/layouts_1600.log; echo "signoff: the layout of release 2.1 failed"; exit 1; }; \
	echo "signoff: layouts in $$(( $$(date +%s) - start )) s"; \
	$(MAKE) --no-print-directory -j 3 signoff_lane_a signoff_lane_b signoff_own_checks; \
	failed="$$(cat $(SIGNOFF_LOGS)/failed 2>/dev/null | tr '\n' ' ')"; \
	echo "signoff: finished in $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "signoff: failed: $$failed"; exit 1; fi; \
	echo "signoff: passed"

clean:
	rm -rf $(OUT)

# Drop maps from the last whole sign-off run, for the run records
SUPPLY_VOLTS := 0.7
ir_maps:
	@python3 flow/ir_map.py build/signoff/$(TOP)/ir/VDD.voltage.csv $(SUPPLY_VOLTS) $(SUPPLY_VOLTS) $(OUT)/final/ir_VDD.png 0.5
	@python3 flow/ir_map.py build/signoff/$(TOP)/ir/VSS.voltage.csv 0 $(SUPPLY_VOLTS) $(OUT)/final/ir_VSS.png 0.5

# Worst clock-pin slews at TT on the final layout, with their leaf nets
clock_slews: $(OUT)/6_2_final.odb
	@$(ROUTER) flow/clock_slews.tcl > $(OUT)/logs/clock_slews.log 2>&1 || { tail -n 20 $(OUT)/logs/clock_slews.log; exit 1; }
	@cat $(OUT)/reports/clock_slews.rpt

# M6 tracks that the through bus takes over the bank row, from the routed DEF
bus_tracks: $(OUT)/6_2_final.odb
	@python3 flow/bus_tracks.py $(OUT)/6_2_final.def
