Run 13: recovery on the routed layout, and trees of other shapes
================================================================

Run 12 left release 1.2 0.6 mW over its target. This record holds the trials that followed, each judged on the
power estimate of its routed database (``make pr_estimate``, TT, the workload's port waveforms) before any
sign-off run. The estimate reads the logic 3.5 to 4% under sign-off, so a target of 37.18 mW for the logic at
sign-off is about 35.8 mW in the estimate. Figures are the logic's, without the SRAMs (39.63 mW in the estimate
for every layout here).

Recovery on the routed layout
-----------------------------

The last stage of the routed layout (``eco/power_recovery/eco.tcl``) first gives LVT cells with setup slack to
spare their RVT twins, which keep footprint and wires, and then smaller sizes of the same cell, whose nets are
routed again. Cells change in rounds from 60, 40 and 25 ps of slack down, and a cell goes back while a path
through it falls under 12 ps of setup, or hold through it or its inputs' drivers under the repair margin plus 3
ps. Port buffers keep their cells, so that the views keep their pin capacitance.

RVT twins alone saved 0.11 mW (5,091 cells); with the smaller sizes the recovery saved 0.38 mW. A guard of 8 ps
and a round from 15 ps saved 0.03 mW more, but the new wires of the resized cells' nets then took hold between
registers from 10.3 to 7.6 ps at the flow's corner, and the stage's check stopped it. The hold cushion of 3 ps
comes from that run. The stage's first check compared the worst hold of all paths, which lies on the
measurement input ports, whose budgets carry the 25 ps port margin; it now judges paths between registers
against what routing left and port paths against their own budgets.

Trees of other shapes
---------------------

===================================================  =============  ==========================================
trial                                                logic, est.    outcome
===================================================  =============  ==========================================
release 1.1                                          38.31
run 12: leaves at 80 ps, BUFx4 to BUFx12f            36.34          95.879 mW at sign-off
run 12 with the RVT recovery                         36.23
leaves at 100 ps, recovery                           36.49          693 leaves; the tree drew more (6.20 mW)
leaves at 120 ps, RVT recovery                       35.87          118 ps at SS, about 78 ps at TT: too slow
leaves at 140 ps, recovery                           36.06
leaves at 160 ps with BUFx2 and BUFx3                36.52          hold missed by 10 ps
inverters only                                       (not routed)   setup missed by 256 ps
run 12, clock nets at twice the spacing, recovery    35.86          spacing saved 0.04 mW
leaves up to BUFx8, spacing, recovery                35.64          the frozen check failed, see below
leaves up to BUFx6f, spacing, recovery               (stopped)      setup between registers missed by 10 ps
leaves up to BUFx8, logic kept                       36.07          95.573 mW at sign-off (run 14)
the same, repairs priced by the workload's power     36.05          not kept
leaves up to BUFx8 at 86 ps, logic kept              35.78          95.275 mW at sign-off (run 15)
the same, port nets held                             35.79          run 16
the same, SRAM leaf buffers BUFx6f                   (stopped)      setup between registers fell to 2.7 ps
the same, leaves at 90 ps                            (stopped)      hold between registers fell to 3.9 ps
===================================================  =============  ==========================================

The tree builder does not follow its slew target smoothly: at 100 ps it built 693 leaves, at 80 and 120 ps
about 470 and 340, and its skew target of 24 ps in place of 30 gave the same tree. Leaves of BUFx12f drew most
of the tree's own power (248 of them drove 8,736 registers in run 12), and with BUFx8 as the largest leaf
buffer the estimate fell by 0.2 mW. That tree at 80 ps missed the skew limit at the port registers by 1.8 ps
(run 14), while at 86 ps it met it with room, at 52.6 ps of clock-pin slew at TT (run 15). At 90 ps the
recovery stage stopped on hold.

The frozen check
----------------

The sign-off run of the trial with BUFx8 leaves failed its frozen check on logic:

.. code-block:: text

   FAIL  frozen       4 of 5 items passed
           fail logic: 552 changes: u_layer1.out_acc[17] (its logic differs from remap26668.Y on), ...

The setup repair of the global-route stage of release 1.0 rebuilds cones of logic, which release 1.2 must not
do. The clock tree stage now sets ``set_opt_config -keep_logic 1 -keep_port_buffers 1``, which the database
carries into the routing stages. Without rebuilt cones the repairs size more cells up, and the logic drew 0.4
mW more in the estimate; with the logic kept the frozen check passes (run 14). The same setting keeps the
port buffers of release 1.1, which a repair without rebuilt cones took out on 61 inputs.
