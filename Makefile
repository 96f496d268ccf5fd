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

SETTINGS := flow/settings.tcl flow/common.tcl
CONSTRAINTS := $(wildcard constraints/*.sdc)
NETLIST := $(OUT)/synth/$(TOP).v

.PHONY: all synth floorplan place cts route final checks clean FORCE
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
    4_1_cts:flow/clock_tree.tcl+flow/report.tcl:$(OUT)/3_3_place.odb \
    5_1_global_route:flow/global_route.tcl+flow/report.tcl:$(OUT)/4_1_cts.odb \
    5_2_detail_route:flow/detail_route.tcl+flow/report.tcl:$(OUT)/5_1_global_route.odb \
    6_1_fill:flow/fill.tcl:$(OUT)/5_2_detail_route.odb \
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
route: $(OUT)/5_2_detail_route.odb
final: $(OUT)/6_2_final.odb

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

clean:
	rm -rf $(OUT)
