# Tool commands for the flow; nothing else in the project names the tools

SYNTHESIS := gatesyn
SYNTHESIS_VERSION := gatesyn --version
ROUTER := laypnr -no_init -no_splash -exit
ROUTER_VERSION := laypnr -version
SIMULATOR := poppy
EQUIVALENCE := eqcheck
