# CAIMAN-DDC functional mode, release 1.6: that of release 1.5 with the core
# reset repairs of the shared constraints
set core_reset_repair 1
source constraints/func.sdc
