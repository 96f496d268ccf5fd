# Release 1.2 settings, on top of the flow settings of release 1.0

# Clock tree. Leaves aim at 86 ps on register clock pins at the slow corner;
# 80 ps gave 47 ps at TT against the sign-off limit of 60 ps. Leaf buffers are
# at most BUFx8, since most of the tree's own power was in BUFx12f leaves. The
# clock nets keep twice the spacing to their neighbours.
set tree_root_buffer BUFx12f_ASAP7_75t_R
set tree_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R}
set tree_leaf_fanout 64
set tree_leaf_slew 86
set tree_spacing *2

# Delay cells that hold repair may use
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Recovery on the routed layout, RVT twins and then smaller sizes: rounds from
# these setup slacks down, each cell kept only while every path through it
# keeps the setup guard, and hold the repair margin and a cushion (ps)
set vt_recovery_steps {60 40 25}
set size_recovery_steps {60 40 25}
set recovery_guard 12
set recovery_hold_cushion 3
