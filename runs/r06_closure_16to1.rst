Run 6: closure on the 1.6:1 die, SIGNOFF PASS
=============================================

Commit 801895b, checked out clean beside the project, built and judged by ``make signoff SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` (20 min 16 s for the whole sequence). The RTL is that of commit fad8035. Three
working-tree runs led to it; they are summarized below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 151 s
   PASS  clocks       16 of 16 items passed, 755 s
   PASS  ir           2 of 2 items passed, 805 s
   PASS  drc          3 of 3 items passed, 838 s
   PASS  mutants      2 of 2 items passed, 931 s
     note: survivor 23 (all): rtl/ddc_weight_banks.sv:31: u_weights.valid_d[1] stuck at 1 (Yosys's $dff, pin Q, bit 1 of 4)
     note: survivor 96 (control): rtl/ddc_feat_buffer.sv:156: u_feat_buf.write_now stuck at 1 in 'write_now & write_ram', ...
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... die_area_um2=25876 core_area_um2=24494 ... power_mw=97.833 period_ns=0.68 setup_slack_ns=0.013514 hold_slack_ns=0.009467 ...
   SIGNOFF PASS caiman_ddc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

What changed against run 5
--------------------------

* The die is now the block's boundary at exactly 1.6:1, 471 rows by 3768 sites (203.472 x 127.170 um,
  25,876 um\ :sup:`2`), with the frozen core in its middle. Run 5's die was 1.581:1.
* The through-bus pins are placed by the pin script on every second M4 track, bit *i* of ``bus_out_data``
  facing bit *i* of ``bus_in_data``, instead of by the pin placer edge by edge.
* The nine weight-bank read clocks hang on leaf buffers of their own.
* Every repair keeps 10 ps of hold instead of 5.
* A scripted ECO stage repairs the last setup and hold endpoints on the routed layout.
* The GDS holds no LEF geometry.

Clock slew
----------

Run 5's worst clock-pin slews at TT (``make clock_slews`` on its layout) all sat on one leaf, where the read
clock of bank 5, a 25 fF pin, had been hung on a BUFx12f with 31 flops after the tree was built. Each bank pin
now gets a BUFx12f beside it, fed by the net that feeds the nearest leaf.

.. list-table::
   :header-rows: 1

   * - Run 5: pin
     - Slew
     - Leaf net
     - Run 6: pin
     - Slew
     - Leaf net
   * - ``u_weights.u_bank5.u_macro/rclk``
     - 56.5 ps
     - ``clknet_leaf_134_clk`` (32 loads)
     - ``u_scorer.u_refl_gate.u_icg/CLK``
     - 36.3 ps
     - ``clknet_leaf_2_clk`` (5)
   * - ``u_config.read_settings_q[1]``
     - 55.0
     - ``clknet_leaf_134_clk``
     - ``u_cov_buf.u_window_gate.u_icg/CLK``
     - 33.4
     - ``clknet_leaf_3_clk`` (5)
   * - ``u_config.read_weights_q[0]``
     - 55.0
     - ``clknet_leaf_134_clk``
     - ``u_mac.g_col[0].u_col.u_pipe_gate.u_icg/CLK``
     - 30.3
     - ``clknet_leaf_3_clk``
   * - ``u_config.read_settings_q[2]``
     - 55.0
     - ``clknet_leaf_134_clk``
     - ``u_config.g_l2_requant[3].u_gate.u_icg/CLK``
     - 30.2
     - ``clknet_leaf_6_clk`` (10)
   * - ``u_config.read_settings_q[3]``
     - 54.0
     - ``clknet_leaf_134_clk``
     - ``u_scorer.u_square_gate.u_icg/CLK``
     - 30.0
     - ``clknet_leaf_7_clk`` (5)
   * - ``u_config.read_settings_q[5]``
     - 54.0
     - ``clknet_leaf_134_clk``
     - ``u_config.g_l1_requant[2].u_gate.u_icg/CLK``
     - 30.0
     - ``clknet_leaf_6_clk``
   * - ``u_config.read_settings_q[0]``
     - 53.4
     - ``clknet_leaf_134_clk``
     - ``u_config.g_l2_requant[1].u_gate.u_icg/CLK``
     - 29.1
     - ``clknet_leaf_6_clk``
   * - ``u_config.read_weights_q[3]``
     - 53.4
     - ``clknet_leaf_134_clk``
     - ``u_config.g_l1_requant[0].u_gate.u_icg/CLK``
     - 29.0
     - ``clknet_leaf_6_clk``
   * - ``u_config.op_rdata[11]``
     - 53.4
     - ``clknet_leaf_134_clk``
     - ``u_config.g_l2_requant[2].u_gate.u_icg/CLK``
     - 28.7
     - ``clknet_leaf_6_clk``
   * - ``u_config.sets_q[2]``
     - 53.2
     - ``clknet_leaf_134_clk``
     - ``u_thru_bus.stage1_data[138]``
     - 28.5
     - ``clknet_leaf_5_u_thru_bus__0260_`` (23)

The other eight bank leaves of run 5 read 41.5 to 52.8 ps; no other leaf exceeded 38.3 ps. The flow's report
reads slews on the views' SPEF; sign-off's own figure for the worst clock pin is 27.4 ps (55.0 ps in run 5).

Hold margin
-----------

Flat timing of sixteen copies reads hold inside a block 4 to 6 ps worse than the block alone, so the repairs
now keep 10 ps of hold. The cost, from the flow's hold-buffer report:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 5 (5 ps)
     - Run 6 (10 ps)
   * - After the tree
     - 2,560
     - 3,290
   * - After global routing
     - 2,777
     - 3,612
   * - After routed repair and ECO
     - 2,852 (233 um\ :sup:`2`)
     - 3,688 (289 um\ :sup:`2`)

Sign-off's worst hold went from +3.8 to +9.5 ps at FF and is +28.5 ps at SS, the same in both modes (a
configuration register copy in ``u_config`` at both corners).

Setup
-----

Worst setup at SS in ``func`` is +13.5 ps. The ECO stage took the flow's worst setup, on the input
``meas_refl[3]`` with the flow's 25 ps port margin, from -11.8 to +0.4 ps by resizing alone; sign-off had read
+7.1 ps on that path before the ECO. The last ten setup paths are all between registers:

.. list-table::
   :header-rows: 1

   * - Class
     - Paths
     - Slack
   * - Layer 1, products to accumulator (``u_layer1.product_q`` to ``out_acc``)
     - 6
     - +13.5 to +17.5 ps
   * - Coverage window to layer-1 products (``u_cov_buf.window`` to ``u_layer1.product_q``)
     - 3
     - +16.2 to +19.1 ps
   * - MAC column 4, first-beat flag to accumulator
     - 1
     - +16.6 ps

Working-tree runs
-----------------

* The first layout on the new die failed the grid stage (PDN-0179, channels not repaired): the new pin script
  had sized the bus pins from the layer's minimum area in the wrong units, 83 mm long. Fixed before any run
  was judged.
* A sign-off run on the working tree (``--only slack,clocks,electrical``) passed with setup +7.1 ps and hold
  +9.5 ps, and a whole run after the ECO stage passed every check but two: ``record`` (power 97.8 against the
  recorded 100.0 mW, renewed here) and ``drc``, 42 markers of M4.S.2 and 12 of M4.W.5 at the measured-delay
  RAMs' pins. The GDS merge had drawn the SRAMs' LEF abstracts into their cells, whose M4 pins stand 24 nm
  from an M4 obstruction, and the deck read both as metal. Run 5's GDS had the same shapes; the deck ran on
  55 of 273 windows there too and none of them reached those pins. The merge now draws no LEF geometry, and
  DRC and LVS pass.
* A core moved onto the first outline's track phase was tried for the DRC markers first; the markers stayed,
  so the core went back to the middle of the die.

Not run here: the CI target, which runs on every landing.
