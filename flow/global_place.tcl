# Global placement, timing-driven, ahead of scan stitching

source flow/common.tcl
open_stage 2_5_scan_swap

global_placement -timing_driven -density $place_density {*}[router_options global_placement]

save_stage 3_1_global_place
