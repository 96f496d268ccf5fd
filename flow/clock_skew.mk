# Clock skew measure of a layout (flow/clock_arrivals.tcl, flow/clock_skew.py)
#
#   make skew SKEW_OUT=build/caiman_ddc_1600 SKEW_SETTINGS=grade/1600/settings.tcl
#       clk's skew on the final layout at SS and TT, as sign-off measures it:
#       the final DEF extracted by OpenROAD's extractor with the kit's rules
#       and via resistances, every register's arrival, the branches of the
#       earliest and latest 2%, and their paths from the port
#   make skew_stages ...
#       the same after each step that may touch the tree: the snapshots of the
#       clock tree stage (4_0_*, from a run with TREE_SNAPSHOTS=1) and the
#       stage databases, each with the parasitics that its stage times with,
#       and the routed netlist with each kind of parasitics
#   make skew_check ... SKEW_REPORT=build/signoff/NAME/report.json
#       the final skew against sign-off's clock_skew_ns, within 1 ps

SKEW_OUT ?= $(OUT)
SKEW_SETTINGS ?= $(GRADE_SETTINGS)
SKEW_DIR ?= $(SKEW_OUT)/skew
SKEW_THREADS ?= 3
SKEW_REPORT ?=

skew_env = OUT_DIR=$(SKEW_OUT) GRADE_SETTINGS=$(SKEW_SETTINGS)
# arrivals STAGE CORNER PARASITICS NAME [trace]
skew_arrivals = $(skew_env) ARRIVAL_STAGE=$(1) ARRIVAL_CORNER=$(2) ARRIVAL_PARASITICS=$(3) \
    ARRIVAL_FILE=$(SKEW_DIR)/$(4).tsv TRACE_FILE=$(if $(5),$(SKEW_DIR)/$(4)_trace.tsv) TREE_FILE=$(if $(5),$(SKEW_DIR)/$(4)_tree.tsv) \
    $(ROUTER) -threads $(SKEW_THREADS) flow/clock_arrivals.tcl > $(SKEW_DIR)/$(4).log 2>&1 \
    || { tail -n 20 $(SKEW_DIR)/$(4).log; exit 1; }
# extract DEF NAME: the SPEF of a routed DEF
skew_extract = EXTRACT_DEF=$(1) EXTRACT_SPEF=$(SKEW_DIR)/$(2).spef $(EXTRACTOR) -threads $(SKEW_THREADS) \
    flow/extract_def.tcl > $(SKEW_DIR)/$(2)_extract.log 2>&1 || { tail -n 20 $(SKEW_DIR)/$(2)_extract.log; exit 1; }
# def STAGE: a stage's DEF, where the stage wrote none
skew_def = $(skew_env) SKEW_STAGE=$(1) SKEW_DEF=$(SKEW_DIR)/$(1).def $(ROUTER) flow/write_stage_def.tcl \
    > $(SKEW_DIR)/$(1)_def.log 2>&1 || { tail -n 20 $(SKEW_DIR)/$(1)_def.log; exit 1; }

# Waits for the jobs in pids, and fails if any failed
skew_wait = failed=0; for pid in $$pids; do wait $$pid || failed=1; done; exit $$failed

.PHONY: skew skew_stages skew_check
skew: $(SKEW_OUT)/6_2_final.def
	@mkdir -p $(SKEW_DIR)
	@$(call skew_extract,$(SKEW_OUT)/6_2_final.def,final)
	@pids=; ( $(call skew_arrivals,6_2_final,SS,$(SKEW_DIR)/final.spef,final_SS,trace) ) & pids="$$pids $$!"; \
	( $(call skew_arrivals,6_2_final,TT,$(SKEW_DIR)/final.spef,final_TT) ) & pids="$$pids $$!"; \
	$(skew_wait)
	@for corner in SS TT; do python3 flow/clock_skew.py spread $(SKEW_DIR)/final_$$corner.tsv | sed "s/^/$$corner /"; done
	@python3 flow/clock_skew.py levels $(SKEW_DIR)/final_SS.tsv
	@python3 flow/clock_skew.py extremes $(SKEW_DIR)/final_SS.tsv

skew_check: skew
	@test -n "$(SKEW_REPORT)" || { echo "skew_check: give SKEW_REPORT"; exit 1; }
	@python3 flow/clock_skew.py check $(SKEW_DIR)/final_SS.tsv $(SKEW_REPORT)

# Steps of the clock tree stage (balance only where the grade balances the
# tree), then the stages behind it
SKEW_SNAPSHOTS = tree $(if $(wildcard $(SKEW_OUT)/4_0_balance.odb),balance) hooks repair_design repair_setup slvt hold
skew_stages: skew
	@for step in $(SKEW_SNAPSHOTS); do \
	    test -f $(SKEW_OUT)/4_0_$$step.odb || { echo "skew_stages: no 4_0_$$step.odb (run the clock tree stage with TREE_SNAPSHOTS=1)"; exit 1; }; \
	done
	@pids=; for step in $(SKEW_SNAPSHOTS); do \
	    ( $(call skew_arrivals,4_0_$$step,SS,placement,tree_$${step}_SS) ) & pids="$$pids $$!"; \
	done; $(skew_wait)
	@pids=; ( $(call skew_arrivals,4_1_cts,SS,placement,cts_SS) ) & pids="$$pids $$!"; \
	( $(call skew_arrivals,4_1_cts,TT,placement,cts_TT) ) & pids="$$pids $$!"; \
	( $(call skew_arrivals,4_0_tree,TT,placement,tree_tree_TT) ) & pids="$$pids $$!"; \
	( $(call skew_arrivals,5_1_global_route,SS,placement,groute_placement_SS) ) & pids="$$pids $$!"; \
	( $(call skew_arrivals,5_1_global_route,SS,global_route,groute_SS) ) & pids="$$pids $$!"; \
	$(skew_wait)
	@pids=; ( $(call skew_arrivals,5_1_global_route,TT,global_route,groute_TT) ) & pids="$$pids $$!"; \
	( $(call skew_def,5_2_detail_route) ) & pids="$$pids $$!"; \
	$(skew_wait)
	@pids=; ( $(call skew_extract,$(SKEW_DIR)/5_2_detail_route.def,droute) ) & pids="$$pids $$!"; \
	( $(call skew_extract,$(SKEW_OUT)/5_3_route_hold.def,route_hold) ) & pids="$$pids $$!"; \
	( $(call skew_extract,$(SKEW_OUT)/5_4_eco.def,eco) ) & pids="$$pids $$!"; \
	$(skew_wait)
	@pids=; ( $(call skew_arrivals,5_2_detail_route,SS,$(SKEW_DIR)/droute.spef,droute_SS) ) & pids="$$pids $$!"; \
	( $(call skew_arrivals,5_2_detail_route,TT,$(SKEW_DIR)/droute.spef,droute_TT) ) & pids="$$pids $$!"; \
	( $(call skew_arrivals,5_2_detail_route,SS,placement,droute_placement_SS) ) & pids="$$pids $$!"; \
	( $(call skew_arrivals,5_3_route_hold,SS,$(SKEW_DIR)/route_hold.spef,route_hold_SS) ) & pids="$$pids $$!"; \
	( $(call skew_arrivals,5_4_eco,SS,$(SKEW_DIR)/eco.spef,eco_SS) ) & pids="$$pids $$!"; \
	$(skew_wait)
	@python3 flow/clock_skew.py stages $(foreach step,$(SKEW_SNAPSHOTS),$(step)=$(SKEW_DIR)/tree_$(step)_SS.tsv) \
	    cts=$(SKEW_DIR)/cts_SS.tsv global_route_placement=$(SKEW_DIR)/groute_placement_SS.tsv \
	    global_route=$(SKEW_DIR)/groute_SS.tsv detail_route=$(SKEW_DIR)/droute_SS.tsv \
	    route_hold=$(SKEW_DIR)/route_hold_SS.tsv eco=$(SKEW_DIR)/eco_SS.tsv final=$(SKEW_DIR)/final_SS.tsv
	@echo "routed netlist by parasitics:"
	@python3 flow/clock_skew.py stages placement=$(SKEW_DIR)/droute_placement_SS.tsv \
	    global_route=$(SKEW_DIR)/groute_SS.tsv extracted=$(SKEW_DIR)/droute_SS.tsv
	@echo "at TT:"
	@python3 flow/clock_skew.py stages tree=$(SKEW_DIR)/tree_tree_TT.tsv cts=$(SKEW_DIR)/cts_TT.tsv \
	    global_route=$(SKEW_DIR)/groute_TT.tsv detail_route=$(SKEW_DIR)/droute_TT.tsv final=$(SKEW_DIR)/final_TT.tsv

# The measure's own checks, each seen to fail on a bad case: a table with an
# arrival that is no number, a report whose skew is 2.5 ps off, one without the
# figure; and to pass on a report that matches
SKEW_CASES := tests/cases/skew
.PHONY: skew_selftest
skew_selftest:
	@failed=0; \
	python3 flow/clock_skew.py check $(SKEW_CASES)/arrivals.tsv $(SKEW_CASES)/report_match.json || failed=1; \
	for bad in "spread $(SKEW_CASES)/arrivals_bad.tsv" \
	    "check $(SKEW_CASES)/arrivals.tsv $(SKEW_CASES)/report_off.json" \
	    "check $(SKEW_CASES)/arrivals.tsv $(SKEW_CASES)/report_none.json"; do \
	    if python3 flow/clock_skew.py $$bad > /dev/null 2>&1; then echo "clock_skew.py $$bad: PASSED a bad case"; failed=1; \
	    else echo "clock_skew.py $$bad: failed as it must"; fi; \
	done; exit $$failed

# Picture of the trees of one layout or more side by side (flow/tree_picture.py)
# from the tables of make skew: TREE_PANELS lists LABEL=LAYOUT_FOLDER, with _
# for a space in the label, each measured by make skew SKEW_OUT=LAYOUT_FOLDER
TREE_PANELS ?= final=$(SKEW_OUT)
TREE_PICTURE ?= $(SKEW_DIR)/tree.png
tree_panel = "$(subst _, ,$(word 1,$(subst =, ,$(1)))),$(word 2,$(subst =, ,$(1)))/6_2_final.def,$(word 2,$(subst =, ,$(1)))/skew/final_SS.tsv,$(word 2,$(subst =, ,$(1)))/skew/final_SS_tree.tsv"
.PHONY: tree_picture
tree_picture:
	@python3 flow/tree_picture.py $(TREE_PICTURE) $(foreach panel,$(TREE_PANELS),$(call tree_panel,$(panel)))
