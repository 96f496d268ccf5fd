# Release 1.3: spare cells on the routed layout of release 1.2

# Group mix by role. The flip-flops are the block's own register type; the
# gates cover an inverted or gated enable, a changed compare and a mux select.
set spare_mix {
    sdfh0 SDFHx1_ASAP7_75t_R
    sdfh1 SDFHx1_ASAP7_75t_R
    inv0 INVx1_ASAP7_75t_R
    inv1 INVx1_ASAP7_75t_R
    nand0 NAND2x1_ASAP7_75t_R
    nand1 NAND2x1_ASAP7_75t_R
    nor0 NOR2x1_ASAP7_75t_R
    aoi21 AOI21x1_ASAP7_75t_R
    aoi22 AOI22x1_ASAP7_75t_R
    oai21 OAI21x1_ASAP7_75t_R
    xor0 XOR2x2_ASAP7_75t_R
    buf0 BUFx2_ASAP7_75t_R
}

# Ties. Flip-flops, inverters, NOR, XOR and buffer sit on the low tie, the
# other gates on the high one, so a fix finds both levels in every group.
set spare_ties {lo TIELOx1_ASAP7_75t_R hi TIEHIx1_ASAP7_75t_R}
set spare_low_roles {sdfh0 sdfh1 inv0 inv1 nor0 xor0 buf0}

# Groups: about 1% of the logic cells, shared out by registers per unit
set spare_share 0.01
set spare_min_unit_share 0.5

# Reach D and group radius, um, Manhattan from the group's centre (derivation
# in the specification)
set spare_reach 25.0
set spare_group_radius 8.0

# Sites are free of M2 wires of release 1.2 over the spare and its padding,
# where the tie wires reach the pins, and M3 wire over them counts as distance
# at this weight. The free sites beside a spare give pin access room.
set spare_m3_weight 0.5
set spare_padding 2
