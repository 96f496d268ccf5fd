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
