# Release 1.5: settings of the clock tree balance on the final layout of
# release 1.4 (specification, section "Release 1.5")

# The balance of flow/clock_balance.tcl by the timer at SS, on the parasitics
# that sign-off extracts. Ladders of one master each allow only the change of
# flavour: a late branch's driver goes from RVT to LVT, which has the same
# outline and pins, so no cell moves and no wire changes.
set tree_balance_clock clk
set tree_balance_scene SS
set tree_balance_target 22
set tree_balance_rounds 400
set tree_balance_ladders {
    {BUFx4_ASAP7_75t_R} {BUFx6f_ASAP7_75t_R} {BUFx8_ASAP7_75t_R} {BUFx12f_ASAP7_75t_R} {ICGx1_ASAP7_75t_R}
}

# Floors that no balance step may cross (ps): the worst setup slack at SS and
# the worst hold slack at FF and SS. Endpoints between a floor and its target
# are mended after the balance.
set tree_setup_floor -10
set tree_hold_floor 3

# Setup at SS is mended to this slack by the change of flavour alone, RVT to
# LVT, on the cells of each endpoint's worst path, the slowest first
set tree_setup_target 5

# Hold at FF and SS is mended to this slack, 0.5 ps above the 6 ps that the top
# needs, by a buffer in front of each endpoint's data pin, placed on fill
# beside the register and routed with every other wire held
set tree_hold_target 6.5
set tree_hold_buffer BUFx2_ASAP7_75t_R
set tree_hold_search_um 12

# Power: LVT logic cells whose outputs keep this much setup slack at SS (ps)
# in RVT take RVT, which pays for the tree's LVT cells and the hold buffers
set tree_recover_slack 100
