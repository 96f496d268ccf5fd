Runs 56 to 60: releases 1.6 and 2.1, the core reset repairs on releases 1.5 and 2.0
=====================================================================================

Releases 1.6 and 2.1 carry the repairs of the specification, section "Releases 1.6 and 2.1", as an ECO on the
final layouts of releases 1.5 and 2.0. The ECO stage (``make rr_route rg_route``) ran several times on each
layout before the first sign-off run, each time stopped by its own checks; the plans changed as below.

ECO stage
---------

.. list-table::
   :header-rows: 1

   * - Attempt
     - What stopped it
     - Change
   * - 1
     - The router found no access to the new AND2x6's B pin, and a held M2 wire shorted a new flip-flop: the
       nearest run of fill lay under wires of release 1.5.
     - A new cell takes the run of fill within 12 um with the fewest M1 and M2 wires over it.
   * - 2
     - ``rst_n`` to ``render_ready`` -24.8 ps at SS (launch 516.9 ps, required 782.6 ps): the second stage's
       clear takes 120.9 ps, the NAND2x1 36.5 ps, the port buffer 68.8 ps.
     - The new AND2x6 and NAND2 in SLVT, the NAND2 beside the AND2x6, the port buffer to its SLVT twin:
       +25.9 ps through the clear, +22.6 ps through the old gate.
   * - 3
     - ``rst_n`` to the second stage's data pin -7.3 ps: with preset and clear arcs timed, the first stage's
       clear reached the second stage's data pin under the synchronizer bound.
     - That arc disabled (both synchronizers), with its reason in the constraints.
   * - 4
     - The scan check: the three ``clk`` registers in one chain left the chains 769 to 773 flops long.
     - One register in each of two chains at the bridge and one in chain 0.
   * - 5
     - Chain 0 runs 100 to 135 um from the bridge. Taking its scan input port (-36.1 ps at SS in ``func``, the
       port's 20% budget), a register's output (release 2.1: -0.4 ps on ``u_rq3.value[5]``), or placing the
       flag beside the chain (-134.5 ps on ``rst_n`` through the reset tree to its data pin) cost setup.
     - The flag stays at the bridge and takes its scan input behind a hold buffer of chain 0, a net that only
       the scan path uses.

Runs 56 and 57
--------------

Run 56 was the first whole sign-off run of release 1.6 (``signoff run signoff/caiman_ddc_reset_race.toml``,
the plan of attempt 3, which put all three ``clk`` registers in one chain). Every check and goal passed but
three:

.. code-block:: text

   FAIL  crossings    7 of 8 items passed
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_bridge.fabric_seen_reset (hclk) to
           u_bridge.u_sync_fabric_seen.sync_meta (clk)
   FAIL  exceptions   2 of 3 items passed
           fail reasons: 1 of 17 exceptions have no reason (a comment of three words or more right above or
           after it, or -comment): set_max_delay at constraints/caiman_ddc.sdc:148
   ERROR record       0 of 1 items passed
   figures: ... power_mw=95.297 period_ns=0.68 setup_slack_ns=0.005626 hold_slack_ns=0.006845 ...

The configurations list the new synchronizer as a crossing, and each exception of the constraints has its own
comment, in either branch, so that releases 1.0 to 1.5 and 2.0 keep theirs. Run 57 (``--record``, the plan of
attempt 5) failed ``electrical``: the flag's two scan wires of about 115 um left slow edges.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 6 pins over; worst u_bridge.seen_reset$_DFF_P_/SI 0.4337 ns (at most 0.32),
           hold30420/Y 0.427 ns (at most 0.32)

A BUFx4 at each end drives them now, which makes 14 new cells and 32 nets; the goals were raised to those
counts before run 58, and the run was stopped without rows.

Runs 58 and 59
--------------

Run 58 is ``signoff run signoff/caiman_ddc_reset_race.toml -j 7 --record`` and run 59 the same for
``caiman_ddc_reset_race_1600.toml``, on the layouts of commit 7dfaa62. Both gave SIGNOFF PASS with every goal
met (``record`` not applicable on a first record). The bound and the path at SS, from their setup reports:

.. code-block:: text

   release 1.6, func SS
     0.1360    0.5081 v input external delay          (launch register's arrival 0.3721)
     0.0378    0.5715 v rebuffer804/Y (BUFx2_ASAP7_75t_R)
     0.0382    0.6710 v _06918_/Y (AND2x2_ASAP7_75t_R)
     0.0334    0.7044 v render_ready_gate/Y (AND2x6_ASAP7_75t_SL)
     0.0498    0.7542 v output5381/Y (BUFx2_ASAP7_75t_SL)
     1.0521    1.0521   max_delay
    -0.2720    0.7801   output external delay
               0.0253   slack (MET)
   release 2.1, func SS: max_delay 0.9891, slack 0.0104 (MET)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (run 54)
     - Release 1.6 (run 58)
     - Release 2.0 (run 50)
     - Release 2.1 (run 59)
   * - ``rst_n`` to ``render_ready`` at SS
     - two-period bound, 577 ps for the path
     - +25.3 ps against 1,052.1 ps
     - two-period bound
     - +10.4 ps against 989.1 ps
   * - Setup at SS (``func``, ``shift``)
     - +5.6, +114.2 ps
     - +5.6, +114.2 ps
     - +16.5, +221.1 ps
     - +10.4 (the ``rst_n`` path; ``clk`` +16.5), +219.4 ps
   * - Hold at FF, SS
     - +6.8, +22.1 ps
     - +6.8, +22.1 ps
     - +7.0, +26.4 ps
     - +7.0, +26.5 ps
   * - Skew at SS; port registers
     - 27.4; 14.1 ps
     - 27.4; 14.1 ps
     - 17.5; 8.8 ps
     - 17.5; 8.8 ps
   * - Power at TT
     - 95.288 mW
     - 95.297 mW
     - 105.50 mW
     - 105.516 mW
   * - Drop
     - 1.272%
     - 1.273%
     - 1.42%
     - 1.42%
   * - Cells added, removed, resized, moved; nets
     - 4, 0, 108, 0; 8
     - 14, 0, 1, 0; 32
     - new layout
     - 14, 0, 1, 0; 32
   * - Coverage lines, branches; mutants all, control
     - as 1.4
     - 99.8%, 99.4%; 96.7%, 95%
     - 99.8%, 99.4%; 96.7%, 95%
     - 99.8%, 99.4%; 96.7%, 95%

The own checks of the release below passed on both layouts (``rr_*`` and ``rg_*`` targets), the view
comparisons with the listed differences only, and ``make rr_bench_on_1_5`` showed the chained run failing on
the RTL of releases 1.5 and 2.0 at 680 and 625 ps (324 and 327 errors, the first ``render pixel taken 0.580 ns
after rst_n fell, before the core is out of reset``) while every other run passed. With the new constraints the
routed gates of releases 1.0 to 1.5 and 2.0, which now read the parasitics before the constraints, still pass.

Not checked: the two-reset case of design review DR-44, which a probe bench found and no bench case covers.

Run 60
------

Run 60 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of 30889e2 with an empty ``HOME`` and an
empty build folder. All nine releases gave SIGNOFF PASS with the release bars, every recorded figure equal
(releases 1.6 and 2.1: record 19 of 19), and every own check and simulation passed, the routed gates of the
earlier releases among them, which now read the parasitics before the constraints. The run took 158 min 53 s, of
which the layouts took 18 min 45 s. ``.ci/run`` on a clean clone of the same commit passed beside it in
29 min 11 s.

.. code-block:: text

   SIGNOFF PASS caiman_ddc_reset_race: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS caiman_ddc_reset_race_1600: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: finished in 9533 s
   signoff: passed

New cells
---------

.. figure:: r56_added_cells_1_6.png

   Release 1.6: the fourteen added cells in red, over the floorplan of release 1.5 (``make rr_picture``). The
   render_ready gate stands at the south next to the reset synchronizer, the bridge's cells at x 129 to 148 um,
   and the buffer of the seen flag's scan wire at chain 0, x 18 um.

.. figure:: r56_added_cells_2_1.png

   Release 2.1: the same cells over the floorplan of release 2.0.

Places that the ECO stage chose (its report, ``reports/reset_race.rpt``), release 1.6 first, then release 2.1:

.. code-block:: text

   cell render_ready_gate AND2x6_ASAP7_75t_SL at 100.440 12.690 um, by _06918_
   cell u_rst_core.released_gate NAND2x2_ASAP7_75t_SL at 103.086 11.880 um, by render_ready_gate
   cell u_bridge.fabric_seen_reset$_DFF_P_ SDFHx1_ASAP7_75t_R at 147.852 4.860 um, by u_bridge.u_sync_core_reset.sync_out$_DFF_P_
   cell u_bridge.fabric_seen_gate NAND2x1_ASAP7_75t_R at 146.880 2.970 um, by u_bridge.u_sync_core_reset.sync_out$_DFF_P_
   cell u_bridge.u_sync_fabric_seen.sync_meta$_DFF_P_ SDFHx1_ASAP7_75t_R at 132.786 1.620 um, by u_bridge.draining$_DFFE_PP_
   cell u_bridge.u_sync_fabric_seen.sync_out$_DFF_P_ SDFHx1_ASAP7_75t_R at 129.924 1.620 um, by u_bridge.draining$_DFFE_PP_
   cell u_bridge.seen_reset$_DFF_P_ SDFHx1_ASAP7_75t_R at 134.136 1.620 um, by u_bridge.draining$_DFFE_PP_
   cell u_bridge.u_sync_fabric_seen.meta_gate NOR2x1_ASAP7_75t_R at 134.406 2.970 um, by u_bridge.draining$_DFFE_PP_
   cell u_bridge.u_sync_fabric_seen.out_gate NOR2x1_ASAP7_75t_R at 133.380 1.890 um, by u_bridge.draining$_DFFE_PP_
   cell u_bridge.seen_reset_gate AOI21x1_ASAP7_75t_R at 129.924 2.160 um, by u_bridge.draining$_DFFE_PP_
   cell u_bridge.seen_reset_inverter INVx1_ASAP7_75t_R at 132.948 3.510 um, by _08789_
   cell u_bridge.drain_hold_gate NAND2x1_ASAP7_75t_R at 134.730 2.970 um, by _08789_
   cell u_bridge.seen_reset_scan_in_buffer BUFx4_ASAP7_75t_R at 17.766 5.130 um, by hold30420
   cell u_bridge.seen_reset_scan_out_buffer BUFx4_ASAP7_75t_R at 133.704 1.890 um, by u_bridge.draining$_DFFE_PP_

   cell render_ready_gate AND2x6_ASAP7_75t_SL at 95.904 12.420 um, by _06919_
   cell u_rst_core.released_gate NAND2x2_ASAP7_75t_SL at 95.742 8.910 um, by render_ready_gate
   cell u_bridge.fabric_seen_reset$_DFF_P_ SDFHx1_ASAP7_75t_R at 128.898 4.320 um, by u_bridge.u_sync_core_reset.sync_meta$_DFF_P_
   cell u_bridge.fabric_seen_gate NAND2x1_ASAP7_75t_R at 128.358 1.890 um, by u_bridge.u_sync_core_reset.sync_meta$_DFF_P_
   cell u_bridge.u_sync_fabric_seen.sync_meta$_DFF_P_ SDFHx1_ASAP7_75t_R at 134.730 7.560 um, by u_bridge.draining$_DFFE_PP_
   cell u_bridge.u_sync_fabric_seen.sync_out$_DFF_P_ SDFHx1_ASAP7_75t_R at 134.190 10.530 um, by u_bridge.draining$_DFFE_PP_
   cell u_bridge.seen_reset$_DFF_P_ SDFHx1_ASAP7_75t_R at 120.312 2.700 um, by u_bridge.draining$_DFFE_PP_
   cell u_bridge.u_sync_fabric_seen.meta_gate NOR2x1_ASAP7_75t_R at 131.004 2.430 um, by u_bridge.draining$_DFFE_PP_
   cell u_bridge.u_sync_fabric_seen.out_gate NOR2x1_ASAP7_75t_R at 131.328 2.430 um, by u_bridge.draining$_DFFE_PP_
   cell u_bridge.seen_reset_gate AOI21x1_ASAP7_75t_R at 133.434 2.700 um, by u_bridge.draining$_DFFE_PP_
   cell u_bridge.seen_reset_inverter INVx1_ASAP7_75t_R at 131.814 4.320 um, by _08792_
   cell u_bridge.drain_hold_gate NAND2x1_ASAP7_75t_R at 133.812 2.970 um, by _08792_
   cell u_bridge.seen_reset_scan_in_buffer BUFx4_ASAP7_75t_R at 32.076 13.770 um, by hold17456
   cell u_bridge.seen_reset_scan_out_buffer BUFx4_ASAP7_75t_R at 134.136 2.970 um, by u_bridge.draining$_DFFE_PP_

