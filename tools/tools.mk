# Tool commands for the flow; nothing else in the project names the tools

SYNTHESIS := gatesyn
SYNTHESIS_VERSION := gatesyn --version
ROUTER := laypnr -no_init -no_splash -exit
ROUTER_VERSION := laypnr -version
SIMULATOR := poppy
EQUIVALENCE := eqcheck
SIGNOFF := signoff
LAYOUT_EDITOR := klayout -zz
VIEWER := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# The router's own options and steps for the layout stages
export ROUTER_HOOKS := tools/router_hooks.tcl

# Four-state simulation of a file list on four threads, called as
# $(call simulate,FILE_LIST,TOP). Netlists run with the cells' timing off.
simulate = $(SIMULATOR) sim --threads 4 --build-threads 4 -f $(1) --top $(2)
simulate_netlist = $(call simulate,$(1),$(2)) -nospecify

# The router's workload simulation for power estimates
POWER_HOOKS := tools/power_hooks.tcl

# OpenROAD's extractor, on routed DEFs for the clock skew measure
EXTRACTOR := openroad -no_init -no_splash -exit
