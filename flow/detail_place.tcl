# Placement repair and legalization, with the placed timing report

source flow/common.tcl
source flow/report.tcl
open_stage 3_2_scan_stitch

# Steps from here on time the design as sign-off will. Setup repair closes
# every end within reach even while a few ends miss by far, rather than
# stopping at the worst.
router_step timing_aim
router_step close_reachable
estimate_parasitics -placement

# The fences have set the MAC columns and bus stages in place. The repair puts
# its buffers into the driver's fence, which strands a long wire between two
# fences on one driver (460 ps of slew on the through bus), so they go now.
set block [ord::get_db_block]
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# Wide nets into macros get a buffer tree by place: the shared bank write mask
# drives 288 macro pins per polarity, and the repair leaves such a net far over
# its load limit (seen as 1.5 pF on one BUFx12f).
set tree_count 0
set tree_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set macro_loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} { incr macro_loads }
    }
    if {$macro_loads <= 64} continue
    incr tree_count [build_buffer_tree $net BUFx4f_ASAP7_75t_R 16 macro_tree[incr tree_nets]]
}
global_connect
puts "macro fanout trees: $tree_count buffers"

repair_design
repair_timing -setup -setup_margin $place_setup_margin

# SLVT on the paths that repair left short. It comes last, since repair would
# size the swapped cells back to the flavours it may use.
swap_to_slvt $place_setup_margin
recover_slvt
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 3_3_place

save_stage 3_3_place
write_def $out_dir/3_3_place.def
