Run 3: first whole sign-off run
===============================

RTL of commit fad8035 with the flow of commit d444d87, from a clean checkout: ``make final views picture``
(2 min 23 s on eight threads), then ``signoff run signoff/caiman_ddc.toml -j 8`` (18 min 39 s). The run was
meant to show every class of violation, and it did: 25 checks passed, and ``slack``, ``ir`` and ``record``
failed.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  crossings    8 of 8 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  slack        34 of 42 items passed
   FAIL  ir           0 of 2 items passed
     fail drop/VDD: 30.556 % (at most 3), 214 mV at u_weights.u_bank4.u_macro (116.716, 32.184)
   ERROR record       runs/signoff.csv has no row for caiman_ddc

Slack failed in three ways.

* Setup at SS missed by 91 ps on 92 endpoints in layer 1 (``u_layer1.product_q`` to ``out_acc``). The router
  read the same layout about 145 ps worse than sign-off after the clock tree, so its repair spent itself on
  the wrong paths. Run 4 traces that to the router's sign-off aim setting.
* ``rst_n`` to ``render_ready`` missed by 228 ps at SS. The input delay of ``rst_n`` is launched at the mean
  clock arrival (0.375 ns), which ``-ignore_clock_latency`` does not remove, while the output side counts from
  zero. The bound is now two core cycles with that reason written beside it.
* Recovery from ``hresetn`` (-31 ps, func) and from ``rst_n`` (-1.73 ns, shift) failed because a 680 ps bound
  sat behind an input delay of a fifth of the reset's own clock (500 ps of ``hclk``, 2 ns in shift). Each reset is
  now bounded by one period of its own clock in the mode.

The drop came from the grid, not the load. Standard cells dropped at most 2.3%, but the nine banks read 0.486 to
0.626 V. A count of the supply shapes over bank 4 showed M4-M5, M5-M6 and M6-M7 vias and no M7-M8 via: the bank
grid's M7 straps end at the bank's halo and never reached the core's M8 straps, so the row was fed sideways on
M6. The bank grid now connects M7 to M8 (nine via arrays a rail over each bank).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells placed / synthesized
     - 60,025 / 47,154
   * - Core, die
     - 197.9 x 123.7 um, 202.2 x 128.0 um
   * - Utilization
     - 69.8%
   * - Power (workload, TT)
     - 97.3 mW, of which macros 58.1 mW (estimate: the SRAM power is Liberty's plus 1.2 mW each)
   * - Clock latency, skew, slew
     - 344 ps, 26 ps, 43.6 ps
   * - Hold slack, worst
     - +7.6 ps at FF
   * - Coverage, lines and branches
     - 99.8%, 99.4%
   * - Mutants caught, all and control
     - 90%, 95%
   * - DRC, router violations
     - 0, 0 (65,307 markers in rules that stock blocks break too)

The record check needs ``runs/signoff.csv``, which a run with ``--record`` writes.
