Run 9: the flag mask ECO on the routed layout of release 1.0
============================================================

Commit 8498c5e, on the routed database of run 8. The patched RTL was synthesized with the settings of release
1.0, the ECO stage added the change to ``build/caiman_ddc/5_4_eco.odb``, and the scripts of release 1.0 made
fill, GDS and views in ``build/caiman_ddc_flag_mask/``. The ECO stage itself takes about 15 s, of which the
detailed route of the changed nets takes under 2 s; synthesis to views takes under 3 min. Every own script
then passed on the ECO, and the whole sign-off run of ``signoff/caiman_ddc_flag_mask.toml`` with ``--record``
gave SIGNOFF PASS in 31 min (with another sign-off run on the same cores).

The change
----------

The resynthesized netlist has exactly one register that the layout lacks, ``u_scorer.coef_q[63]$_DFF_P_``,
and the ECO script stops unless that is so. From its report:

.. code-block:: text

   new register u_scorer.coef_q[63]$_DFF_P_: DFFHQNx1_ASAP7_75t_R in synthesis, SDFHx1_ASAP7_75t_R in the layout
   before: limit_off_q/D setup 257.3 ps, hold 39.3 ps
   placed u_scorer.coef_q\[63\]$_DFF_P_ (SDFHx1_ASAP7_75t_R) at 171.666 103.410 um
   placed eco_flag_mask_gate (NAND2x1_ASAP7_75t_L) at 192.618 95.850 um
   scan: chain 10, behind u_mac.g_col\[7\].u_col.hold\[15\]$_DFF_P_ (35.1 um away), ahead of u_mac.g_col\[7\].u_col.hold\[5\]$_DFF_P_
   nets routed again: 6 changed, 2 new
   after: u_scorer.limit_off_q$_DFF_P_/D setup 254.3 ps, hold 31.5 ps, met
   after: u_scorer.coef_q\[63\]$_DFF_P_/D setup 348.4 ps, hold 151.5 ps, met
   after: u_scorer.coef_q\[63\]$_DFF_P_/SI setup 433.2 ps, hold 36.4 ps, met
   after: u_mac.g_col\[7\].u_col.hold\[5\]$_DFF_P_/SI setup 428.6 ps, hold 27.2 ps, met

The register sits one row from ``coef_q[62]``, on the same clock leaf, scan-enable buffer and RAM; the NAND2
sits between the inverter that drove ``limit_off_q/D`` and that register. Its inputs are the inverter's input
and the mask register's QN, which gives (&threshold) | mask. The nets routed again are the RAM's bit 63
(``u_scorer._00809_``, unloaded in release 1.0), the clock leaf ``clknet_leaf_2_u_scorer__00812_``, the
scan-enable branch ``scan_en_tree_net_722``, the inverter's input and output (``u_scorer._04991_``,
``u_scorer._04997_``) and the chain link into ``hold[5]``, plus the two new nets.

The first try put the register behind the nearest chain flop of all, ``u_scorer.cross_pair_q[24]`` in chain 13,
0.4 um away. Chain 13 then had 771 flops against 769 in chains 0, 5 and 10, and the scan check failed on its
rule that core chains differ by one flop at most (``FAIL: clk chains range from 769 to 771 flops``). The script
now takes the nearest flop of the shortest chains, which keeps the longest chain at 770 flops and the scan check
unchanged, for a 35 um scan wire with 27 to 36 ps of hold. The first routed-gate run also failed, because the
ECO named its router report after the change and the gate reads the routed stage's ``eco_drc.rpt``; the script
now uses that name.

Sign-off
--------

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           pass ports, pins, pin_order, outline, placement, clock_tree: 0 changes
           note: clock_tree: frozen.except allows 1 changes
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 23 (all): ddc_weight_banks.sv:31: u_weights.valid_d[1] stuck at 1
           note: survivor 96 (control): ddc_feat_buffer.sv:156: u_feat_buf.write_now stuck at 1
   PASS  goals        7 of 7 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: cells_added=2 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=8
   SIGNOFF PASS caiman_ddc_flag_mask: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Release 1.0 (run 8) against the ECO (run 9), sign-off figures
   :header-rows: 1

   * - Figure
     - Run 8
     - Run 9
   * - Setup slack, func SS / TT / FF
     - +13.5 / +118.6 / +165.3 ps
     - +13.5 / +118.1 / +164.9 ps
   * - Hold slack, FF / TT / SS (both modes)
     - +9.5 / +17.0 / +28.5 ps
     - the same
   * - Placed cells, cell area
     - 57,095, 9,395.4 um\ :sup:`2`
     - 57,097, 9,395.9 um\ :sup:`2`
   * - Wire length
     - 402,560 um
     - 402,671 um
   * - Power at TT
     - 97.833 mW
     - 97.834 mW
   * - Clock skew at SS, worst clock-pin slew at TT
     - 22.8 ps, 27.4 ps
     - 22.8 ps, 27.4 ps
   * - Static drop (worse rail)
     - 1.36%
     - 1.36%

The routed-stage gate (flow timing with its 25 ps port margin) read the same slacks as for release 1.0 in every
mode and corner: func SS setup +5.31 ps and hold +29.41 ps, FF hold +10.15 ps.

Own scripts on the ECO
----------------------

Floorplan, pin, scan, fanout, keep-out, layer, macro, utilization and Vt checks passed on the ECO's routed
database; the outline and feed-point checks read the grid database of release 1.0, which the ECO keeps, and
sign-off's frozen check holds the outline and pins. Scan shift through all 16 chains (11,794 flops, chain 10
now 770 flops and not inverting), the four-state runs of the RTL and netlist, the four-state bench runs, the
SRAM enable test in all twelve runs and the view checks (1,388 arcs a corner within 5 ps) passed. The views
against release 1.0: all 701 pins and the die equal, 1,398 arcs a corner equal, no table value more than
0.03 ps apart, constraints equal.

Not checked
-----------

No mutant that the bars count fell in the mask logic in the draws of seeds 1 and 2; the bench's mask cases are
shown only by the six runs that fail on the release 1.0 RTL. The patched model's own test is not part of any
make target or sign-off check, and was run by hand. No picture of the change is committed: the picture tool
ignores the zoom area in a session without a display, so the layout picture of release 1.0 stands for both.
