# Filler cells in every free site

source flow/common.tcl
set ::clock_tree_built 1
open_stage 5_4_eco {SS FF}

filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage 6_1_fill
