# Equivalence of the last layout netlist with the RTL

EQUIV_NETLIST ?= $(OUT)/final/$(TOP).v
EQUIV_DIR ?= $(OUT)/equiv
EQUIV_BUDGET_S ?= 1800

.PHONY: equiv
equiv: $(EQUIV_NETLIST)
	@echo equivalence
	@RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" RTL_DEFINES="$(RTL_DEFINES)" \
	    EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) tools/equiv.sh $(EQUIV_NETLIST) $(EQUIV_DIR)
