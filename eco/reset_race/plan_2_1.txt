# Netlist change of release 2.1 on the final layout of release 2.0, read by
# eco.tcl. "cell NAME MASTER NEAR" places a new cell on the fill nearest the
# instance NEAR, "net NAME" makes a net, "pin INSTANCE PIN NET" takes the pin
# off its net and puts it on NET, and "size INSTANCE MASTER" gives a cell of
# release 2.0 another master of its width.

# render_ready: the core reset synchronizer's cleared stage, or test mode, must
# allow the port. The new gate beside the old one drives the wire north, and
# it and the port buffer take SLVT for the bound from rst_n.
cell render_ready_gate AND2x6_ASAP7_75t_SL _06919_
cell u_rst_core.released_gate NAND2x2_ASAP7_75t_SL render_ready_gate
net u_rst_core.released
net render_ready_gated
pin u_rst_core.released_gate A _03795_
pin u_rst_core.released_gate B _04598_
pin u_rst_core.released_gate Y u_rst_core.released
pin render_ready_gate A net5057
pin render_ready_gate B u_rst_core.released
pin render_ready_gate Y render_ready_gated
pin output5057 A render_ready_gated

size output5057 BUFx2_ASAP7_75t_SL

# The cleared stage takes rst_n from the port buffer, ahead of the rebuffer
pin u_rst_core.sync_out$_DFF_PN0_ RESETN net4749

# Bridge: the fabric's view of a core reset (hclk), first in front of the core
# reset synchronizer in scan chain 15
cell u_bridge.fabric_seen_reset$_DFF_P_ SDFHx1_ASAP7_75t_R u_bridge.u_sync_core_reset.sync_meta$_DFF_P_
cell u_bridge.fabric_seen_gate NAND2x1_ASAP7_75t_R u_bridge.u_sync_core_reset.sync_meta$_DFF_P_
net u_bridge.fabric_seen_next
net u_bridge.fabric_seen_reset_n
pin u_bridge.fabric_seen_gate A net2765
pin u_bridge.fabric_seen_gate B _03751_
pin u_bridge.fabric_seen_gate Y u_bridge.fabric_seen_next
pin u_bridge.fabric_seen_reset$_DFF_P_ D u_bridge.fabric_seen_next
pin u_bridge.fabric_seen_reset$_DFF_P_ CLK clknet_leaf_4_hclk
pin u_bridge.fabric_seen_reset$_DFF_P_ SE scan_en_tree_net_383
pin u_bridge.fabric_seen_reset$_DFF_P_ SI _03766_
pin u_bridge.fabric_seen_reset$_DFF_P_ QN u_bridge.fabric_seen_reset_n
pin u_bridge.u_sync_core_reset.sync_meta$_DFF_P_ SI u_bridge.fabric_seen_reset_n

# Its synchronizer toward clk and the flag that it was seen high. Each register
# joins a clk scan chain of its own, so that the chains stay within one flop
# of each other: the first stage in chain 8, the second in chain 9 in front of
# the draining flag, and the flag in chain 0. Chain 0 runs nowhere near the bridge,
# so the flag takes its scan input behind a hold buffer of that chain, a net
# that only the scan path uses, and its own output runs back there.
cell u_bridge.u_sync_fabric_seen.sync_meta$_DFF_P_ SDFHx1_ASAP7_75t_R u_bridge.draining$_DFFE_PP_
cell u_bridge.u_sync_fabric_seen.sync_out$_DFF_P_ SDFHx1_ASAP7_75t_R u_bridge.draining$_DFFE_PP_
cell u_bridge.seen_reset$_DFF_P_ SDFHx1_ASAP7_75t_R u_bridge.draining$_DFFE_PP_
cell u_bridge.u_sync_fabric_seen.meta_gate NOR2x1_ASAP7_75t_R u_bridge.draining$_DFFE_PP_
cell u_bridge.u_sync_fabric_seen.out_gate NOR2x1_ASAP7_75t_R u_bridge.draining$_DFFE_PP_
cell u_bridge.seen_reset_gate AOI21x1_ASAP7_75t_R u_bridge.draining$_DFFE_PP_
cell u_bridge.seen_reset_inverter INVx1_ASAP7_75t_R _08792_
cell u_bridge.drain_hold_gate NAND2x1_ASAP7_75t_R _08792_
net u_bridge.u_sync_fabric_seen.meta_next
net u_bridge.u_sync_fabric_seen.meta_n
net u_bridge.u_sync_fabric_seen.out_next
net u_bridge.u_sync_fabric_seen.out_n
net u_bridge.seen_reset_next
net u_bridge.seen_reset_n
net u_bridge.seen_reset
net u_bridge.drain_hold
pin u_bridge.u_sync_fabric_seen.meta_gate A net3774
pin u_bridge.u_sync_fabric_seen.meta_gate B u_bridge.fabric_seen_reset_n
pin u_bridge.u_sync_fabric_seen.meta_gate Y u_bridge.u_sync_fabric_seen.meta_next
pin u_bridge.u_sync_fabric_seen.sync_meta$_DFF_P_ D u_bridge.u_sync_fabric_seen.meta_next
pin u_bridge.u_sync_fabric_seen.sync_meta$_DFF_P_ CLK clknet_leaf_60_clk
pin u_bridge.u_sync_fabric_seen.sync_meta$_DFF_P_ SE scan_en_tree_net_379
pin u_bridge.u_sync_fabric_seen.sync_meta$_DFF_P_ SI _03551_
pin u_bridge.u_sync_fabric_seen.sync_meta$_DFF_P_ QN u_bridge.u_sync_fabric_seen.meta_n
pin u_bridge.u_sync_fabric_seen.out_gate A net3774
pin u_bridge.u_sync_fabric_seen.out_gate B u_bridge.u_sync_fabric_seen.meta_n
pin u_bridge.u_sync_fabric_seen.out_gate Y u_bridge.u_sync_fabric_seen.out_next
pin u_bridge.u_sync_fabric_seen.sync_out$_DFF_P_ D u_bridge.u_sync_fabric_seen.out_next
pin u_bridge.u_sync_fabric_seen.sync_out$_DFF_P_ CLK clknet_leaf_60_clk
pin u_bridge.u_sync_fabric_seen.sync_out$_DFF_P_ SE scan_en_tree_net_397
pin u_bridge.u_sync_fabric_seen.sync_out$_DFF_P_ SI _03793_
pin u_bridge.u_sync_fabric_seen.sync_out$_DFF_P_ QN u_bridge.u_sync_fabric_seen.out_n
pin u_bridge.seen_reset_gate A1 u_bridge.seen_reset_n
pin u_bridge.seen_reset_gate A2 u_bridge.u_sync_fabric_seen.out_n
pin u_bridge.seen_reset_gate B net3774
pin u_bridge.seen_reset_gate Y u_bridge.seen_reset_next
pin u_bridge.seen_reset$_DFF_P_ D u_bridge.seen_reset_next
pin u_bridge.seen_reset$_DFF_P_ CLK clknet_leaf_60_clk
pin u_bridge.seen_reset$_DFF_P_ SE scan_en_tree_net_397
pin u_bridge.seen_reset$_DFF_P_ SI u_bridge.seen_reset_scan_in
pin u_bridge.seen_reset$_DFF_P_ QN u_bridge.seen_reset_n
pin u_config.g_work[1].copy_n[829]$_DFF_P_ SI u_bridge.u_sync_fabric_seen.meta_n
pin u_bridge.draining$_DFFE_PP_ SI u_bridge.u_sync_fabric_seen.out_n
pin u_layer3.shift_q[0]$_DFFE_PP_ SI u_bridge.seen_reset_scan_out

# Buffers at both ends of the flag's scan wires to and from chain 0, whose
# length would otherwise leave slow edges at the pins they reach
cell u_bridge.seen_reset_scan_in_buffer BUFx4_ASAP7_75t_R hold17456
cell u_bridge.seen_reset_scan_out_buffer BUFx4_ASAP7_75t_R u_bridge.draining$_DFFE_PP_
net u_bridge.seen_reset_scan_in
net u_bridge.seen_reset_scan_out
pin u_bridge.seen_reset_scan_in_buffer A net15957
pin u_bridge.seen_reset_scan_in_buffer Y u_bridge.seen_reset_scan_in
pin u_bridge.seen_reset_scan_out_buffer A u_bridge.seen_reset_n
pin u_bridge.seen_reset_scan_out_buffer Y u_bridge.seen_reset_scan_out

# Draining holds until the view was seen high and then low: the request term
# of its next state becomes ~seen_reset | fabric_seen_sync
pin u_bridge.seen_reset_inverter A u_bridge.seen_reset_n
pin u_bridge.seen_reset_inverter Y u_bridge.seen_reset
pin u_bridge.drain_hold_gate A u_bridge.seen_reset
pin u_bridge.drain_hold_gate B u_bridge.u_sync_fabric_seen.out_n
pin u_bridge.drain_hold_gate Y u_bridge.drain_hold
pin _08792_ B2 u_bridge.drain_hold
