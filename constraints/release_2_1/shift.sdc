# CAIMAN-DDC scan shift mode, release 2.1: that of release 2.0 with the core
# reset repairs of the shared constraints
set core_reset_repair 1
source constraints/1600/shift.sdc
