# Netlist change of release 1.4, read by flags_off.tcl and by the plan review.
# "net NAME" makes a new net; "pin INSTANCE PIN NET" takes the pin off its net
# of release 1.3 (a tie net for a spare) and puts it on NET.

# Write strobe and next state of FLAGS_OFF, next to the register decode. A
# write with data bit 11 set stays refused.
net flags_off_strobe
net flags_off_write
net flags_off_write_n
net flags_off_hold
net flags_off_next_n
net flags_off_next
net flags_off_q_n
pin spare_g02_nor0 A _04744_
pin spare_g02_nor0 B _05094_
pin spare_g02_nor0 Y flags_off_strobe
pin spare_g02_nand1 A flags_off_strobe
pin spare_g02_nand1 B _00199_
pin spare_g02_nand1 Y flags_off_write_n
pin spare_g02_inv0 A flags_off_write_n
pin spare_g02_inv0 Y flags_off_write
pin spare_g02_aoi22 A1 flags_off_write
pin spare_g02_aoi22 A2 _00198_
pin spare_g02_aoi22 B1 flags_off_write_n
pin spare_g02_aoi22 B2 flags_off_q_n
pin spare_g02_aoi22 Y flags_off_hold
pin spare_g02_nand0 A flags_off_hold
pin spare_g02_nand0 B net3989
pin spare_g02_nand0 Y flags_off_next_n
pin spare_g02_inv1 A flags_off_next_n
pin spare_g02_inv1 Y flags_off_next

# The register: nearest clk leaf, scan enable, last flop of chain 5
pin spare_g02_sdfh0 D flags_off_next
pin spare_g02_sdfh0 CLK clknet_leaf_61_clk
pin spare_g02_sdfh0 SE scan_en_tree_net_384
pin spare_g02_sdfh0 SI _00164_
pin spare_g02_sdfh0 QN flags_off_q_n
pin output5393 A flags_off_q_n

# Read-back at CORE_STATUS[10]
net flags_off_read_n
net flags_off_read
pin spare_g03_oai21 A1 _05094_
pin spare_g03_oai21 A2 flags_off_q_n
pin spare_g03_oai21 B _00150_
pin spare_g03_oai21 Y flags_off_read_n
pin spare_g03_inv0 A flags_off_read_n
pin spare_g03_inv0 Y flags_off_read
pin _07453_ A2 flags_off_read

# A write to CORE_STATUS is no longer refused
net flags_off_error_n
net flags_off_error
pin spare_g03_nand0 A net2820
pin spare_g03_nand0 B flags_off_write_n
pin spare_g03_nand0 Y flags_off_error_n
pin spare_g03_inv1 A flags_off_error_n
pin spare_g03_inv1 Y flags_off_error
pin _08775_ C flags_off_error

# Gate of score_flag in the scorer, fed over the die by the group's buffer
net flags_off_far_n
net flags_off_flag_n
net flags_off_flag
pin spare_g02_buf0 A flags_off_q_n
pin spare_g02_buf0 Y flags_off_far_n
pin spare_g37_nand0 A net10000
pin spare_g37_nand0 B flags_off_far_n
pin spare_g37_nand0 Y flags_off_flag_n
pin spare_g37_inv0 A flags_off_flag_n
pin spare_g37_inv0 Y flags_off_flag
pin u_scorer._10415_ A1 flags_off_flag
pin u_scorer._10415_ A2 flags_off_flag
pin u_scorer._10415_ A3 flags_off_flag
