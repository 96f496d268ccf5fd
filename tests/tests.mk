# Own simulations: scan shift through every chain of the layout netlist, and
# four-state runs after reset of the RTL and the netlist

TEST_OUT ?= build/tests
# Clock period of the bench runs, ns: the grade's clk
BENCH_PERIOD_NS ?= 0.68
TEST_NETLIST ?= $(OUT)/final/$(TOP).v
SCAN_CHAINS ?= $(OUT)/scan/chains_cts.txt
# Flip-flops left out of the chains on purpose (the spares of release 1.3), and
# spares that a later fix has put into a chain
SCAN_SPARES ?=
SCAN_SPARES_USED ?=

# Cell and macro models. The kit models only the RVT cells; the LVT and SLVT cells
# behave alike, so they get copies under their own names.
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(addprefix $(CELL_MODEL_DIR)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
    OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
LVT_MODELS := $(patsubst $(CELL_MODEL_DIR)/%,$(TEST_OUT)/cells/%,$(subst _RVT_,_LVT_,$(CELL_MODELS)))
SLVT_MODELS := $(patsubst $(CELL_MODEL_DIR)/%,$(TEST_OUT)/cells/%,$(subst _RVT_,_SLVT_,$(CELL_MODELS)))
MACRO_MODELS = $(patsubst %,rtl/macros/%.sv,$(call design_list,macros))
NETLIST_MODELS = $(CELL_MODELS) $(LVT_MODELS) $(SLVT_MODELS) $(MACRO_MODELS)

# Runs a simulation into a log and shows its PASS and FAIL lines. It fails
# unless the run ends cleanly with the given count of PASS lines and no FAIL.
# Arguments: command, log, PASS lines, name
define check_simulation
	@$(1) > $(2) 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)' $(2); \
	if [ $$status -ne 0 ] || grep -q '^FAIL' $(2) || [ $$(grep -c '^PASS' $(2)) -ne $(3) ]; then \
	    grep -v -E '^(PASS|FAIL)' $(2) | tail -n 5; echo "$(4): FAILED (exit $$status), see $(2)"; exit 1; \
	fi; \
	echo "$(4): passed"
endef

.PHONY: scan_sim reset_x reset_x_netlist lvt_models bench_x

lvt_models:
	@mkdir -p $(TEST_OUT)/cells
	@for model in $(CELL_MODELS); do \
	    [ -f $$model ] || { echo "FAIL: no cell model $$model"; exit 1; }; \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $(TEST_OUT)/cells/$$(basename $${model/_RVT_/_LVT_}); \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$model > $(TEST_OUT)/cells/$$(basename $${model/_RVT_/_SLVT_}); \
	done

# Scan shift with test_mode and scan_en high, both clocks at 10 ns
scan_sim: lvt_models
	@SCAN_SPARES="$(SCAN_SPARES)" SCAN_SPARES_USED="$(SCAN_SPARES_USED)" python3 tests/scan/scan_bench.py $(TEST_NETLIST) $(SCAN_CHAINS) $(TEST_OUT)/scan $(NETLIST_MODELS) || \
	    { echo "scan_sim: FAILED"; exit 1; }
	$(call check_simulation,$(call simulate_netlist,$(TEST_OUT)/scan/files.f,scan_tb),$(TEST_OUT)/scan/sim.log,16,scan_sim)

# Idle run through both resets in use mode, RTL with a model of the clock gate
reset_x:
	@mkdir -p $(TEST_OUT)/reset_x
	@printf '%s\n' $(RTL_FILES) $(MACRO_MODELS) tests/reset_x/icg_model.sv tests/reset_x/reset_x_tb.sv \
	    > $(TEST_OUT)/reset_x/rtl.f
	$(call check_simulation,$(call simulate,$(TEST_OUT)/reset_x/rtl.f,reset_x_tb),$(TEST_OUT)/reset_x/rtl.log,1,reset_x)

reset_x_netlist: lvt_models
	@mkdir -p $(TEST_OUT)/reset_x
	@printf '%s\n' $(NETLIST_MODELS) $(TEST_NETLIST) tests/reset_x/reset_x_tb.sv > $(TEST_OUT)/reset_x/netlist.f
	$(call check_simulation,$(call simulate_netlist,$(TEST_OUT)/reset_x/netlist.f,reset_x_tb),$(TEST_OUT)/reset_x/netlist.log,1,reset_x_netlist)

# The bench in four states: runs whose first swath reads never-written line
# buffer rows, and a core reset in mid-traffic
FOUR_STATE_RUNS := workload extremes line_pause core_reset
bench_x:
	@mkdir -p $(TEST_OUT)/bench_x
	@python3 -c 'import json; d=json.load(open("$(DESIGN_JSON)")); print("\n".join(d["files"] + d["bench"]["files"]))' \
	    > $(TEST_OUT)/bench_x/files.f
	@printf '%s\n' $(MACRO_MODELS) tests/reset_x/icg_model.sv >> $(TEST_OUT)/bench_x/files.f
	@failed=0; for run in $(FOUR_STATE_RUNS); do \
	    $(call simulate,$(TEST_OUT)/bench_x/files.f,caiman_ddc_tb) +test=$$run +period_ns=$(BENCH_PERIOD_NS) \
	        > $(TEST_OUT)/bench_x/$$run.log 2>&1; status=$$?; \
	    last=$$(grep -E '^BENCH (PASS|FAIL)' $(TEST_OUT)/bench_x/$$run.log | tail -n 1); \
	    echo "$$run: $${last:-no verdict} (exit $$status)"; \
	    [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] || failed=1; \
	done; [ $$failed -eq 0 ] && echo "bench_x: passed" || { echo "bench_x: FAILED"; exit 1; }

# SRAM enables and clock gates, by checkers bound into the design while the bench
# runs; SRAM_ENABLES_SOURCE points the design files at a mutated copy
comma := ,
SRAM_ENABLES_RUNS := test=workload test=random,seed=1 test=random,seed=2 test=switch test=core_reset \
    test=fabric_reset test=ahb test=extremes test=edges test=overrun test=coef_rewrite test=line_pause
SRAM_ENABLES_SOURCE ?= .
SRAM_ENABLES_CHECKERS := $(addprefix tests/sram_enables/,sram_enables_pkg.sv ram_probe.sv bank_probe.sv \
    slot_schedule.sv ahb_writes.sv binds.sv)

define sram_enables_run
	$(call check_simulation,$(call simulate,$(TEST_OUT)/sram_enables/files.f,caiman_ddc_tb) +$(subst $(comma), +,$(1)) +period_ns=$(BENCH_PERIOD_NS),$(TEST_OUT)/sram_enables/$(1).log,16,sram_enables $(1))
	@grep -q '^BENCH PASS' $(TEST_OUT)/sram_enables/$(1).log || { echo "sram_enables $(1): bench run failed"; exit 1; }

endef

.PHONY: sram_enables sram_enables_mutants
sram_enables:
	@mkdir -p $(TEST_OUT)/sram_enables
	@printf '%s\n' $(addprefix $(SRAM_ENABLES_SOURCE)/,$(RTL_FILES) $(MACRO_MODELS) tests/reset_x/icg_model.sv) \
	    > $(TEST_OUT)/sram_enables/files.f
	@python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))' \
	    >> $(TEST_OUT)/sram_enables/files.f
	@printf '%s\n' $(SRAM_ENABLES_CHECKERS) >> $(TEST_OUT)/sram_enables/files.f
	$(foreach run,$(SRAM_ENABLES_RUNS),$(call sram_enables_run,$(run)))

# The same test on mutated copies of the design, each of which must fail it
sram_enables_mutants:
	@MAKE="$(MAKE)" bash tests/sram_enables/mutate.sh $(TEST_OUT)/sram_enables_mutants
