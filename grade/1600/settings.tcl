# Release 2.0, the 1.6 GHz grade: settings on top of the flow settings of
# release 1.0, read when GRADE_SETTINGS names this file

# Seven threads a run, so that a run of the grade and one of eight threads of
# the 1.47 GHz releases share the fifteen cores
set threads 7

# Constraints of the grade: clk at 625 ps
set sdc_file(func) constraints/1600/func.sdc
set sdc_file(shift) constraints/1600/shift.sdc

# SLVT: repair may take it, as the swap after each repair does, up to the
# specification's share of 32% of the cells
set dont_use_cells [lsearch -all -inline -not -exact $dont_use_cells *_ASAP7_75t_SL]
# Repair sizes every cell for slack and area, and SLVT costs it no area, so
# after each repair the SLVT cells with setup slack to spare take their LVT
# twins again, from the most slack down, until SLVT is within 30% of the cells
set slvt_recovery_steps {80 60 45 35 25}
set slvt_recovery_share 0.30
set slvt_recovery_guard 15

# The tree cost about 34 ps of setup at 625 ps (placement +27 ps with ideal
# clocks, -7 ps after the tree), so placement aims further ahead, and so does
# the repair behind the tree
set place_setup_margin 45
set setup_margin 10

# West of weight bank 0 the VSS rails end 4.6 um past the last strap. Release
# 1.4 fed the one at y = 19.98 um; the grade draws more current there and takes
# a strap over all of them instead, built with the grid, so that placement and
# routing take it as a fixed shape from the start
set grid_feeds {grade/1600/bank_edge_strap.tcl}

# Pins exactly where release 1.4 has them, so that either grade takes the
# same place on the chip
set pin_positions grade/1600/pins_1_4.txt

# Hold repair may take the two smaller delay cells of the kit: two or three pad
# a through-bus input where five or six buffers stood, which leaves the west
# edge room for the spare groups. HB4xp67 (about 100 ps at SS, 40 ps at FF)
# overshot the hold those inputs need at FF by some 25 ps, which then came off
# their setup at SS.
set repair_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}

# The port margin covers the spread of the registers near the mean clock
# arrival, up to 35 ps at SS. At FF the tree's delays are about half those at
# SS, and so is that spread, so the minimum port delays take 15 ps. With 25 ps
# there, the hold padding of the through-bus inputs took the setup window at SS.
set port_hold_margin 15
# On the routed layout, a delay cell on a path that still misses setup takes a
# BUFx2, and hold is topped up with buffers
set delay_cell_buffer BUFx2_ASAP7_75t_R

# Once the tree stands and before hold repair: the port buffers keep their
# cells, and the spare groups of release 1.3's rule are placed, so that the
# through-bus inputs' hold buffers go round them
set tree_hooks {grade/1600/port_buffers.tcl grade/1600/spares.tcl}
# A second round of the last repair, on the extraction of the first: the first
# round's routing moved a few paths by up to 3 ps
set eco_rounds 2

# Clock tree balance (specification, release 2.0's clock tree). The builder
# balances the tree by a delay model of its own, which reads branches behind a
# slow edge some 10 ps faster than the timer does: its 15.7 ps read 33.5 ps in
# the timer before any other step, and 36.8 ps at sign-off (run 40). So the
# estimates foretell extraction by the kit's rules, which put the placed tree
# within a few ps of the routed one, and the tree is evened out by the timer:
# twice on the placed tree, since legalizing the resized cells moves some of
# them, and twice on the routed tree on extracted parasitics, ahead of the last
# repair. Branch drivers and clock gates take a size or a flavour.
set estimate_from_rules 1
set clock_balance_target 12
set clock_balance_clocks {clk}
set clock_balance_scenes {SS}
set clock_balance_cells {
    {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R
     BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
    {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
}
set clock_balance_rounds 200
set clock_balance_passes 2
set clock_balance_routed 2
