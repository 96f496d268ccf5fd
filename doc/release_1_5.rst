CAIMAN-DDC release 1.5
======================

Release 1.5 is release 1.4 with its clock tree brought within the specification's 30 ps target: 27.4 ps at SS,
against 38.6 ps. It is an ECO on the routed and filled layout of release 1.4. Twelve tree cells take LVT on the
late branches, two full adders take LVT to keep setup, 94 logic cells with ample slack go back to RVT to pay
for the tree's power, and four hold buffers stand on fill beside the registers whose hold the balance shortened.
No cell moves, and only the buffers' eight nets are routed again. RTL, bench, pins, outline and every target are
those of release 1.4. Releases 1.0 to 1.4 and 2.0 stay as they are, buildable and signed off by ``make
signoff``.

Its figures come from run 54 (``signoff run signoff/caiman_ddc_tree.toml --record`` on the layout of commit
15c4c39), which passed every check and goal but for a stale list of fill names under ``[frozen]``, since taken
out. The release commit is decaf63, and its release run is run 55, ``make signoff`` with the release bars on a
clean checkout, in which release 1.5's sign-off run is ``signoff run signoff/caiman_ddc_tree.toml --release``.
The specification, section "Release 1.5", gives the plan and the result, and run record 53 the runs.

The change
----------

.. list-table::
   :header-rows: 1

   * - Change
     - Where
   * - The tree balanced by the timer at SS on release 1.4's sign-off extraction, by flavour alone, RVT to LVT
       on late branches: ``clkbuf_3_0__f_clk`` to ``clkbuf_3_3__f_clk``, ``clkbuf_4_0__f_clk``,
       ``clkbuf_leaf_12_clk``, ``clkbuf_leaf_33_clk`` and five clock gates in ``u_config`` and ``u_mac``
     - ``eco/tree/tree.tcl`` with ``flow/clock_balance.tcl``, ``eco/tree/settings.tcl``
   * - LVT on ``u_layer3._2769_`` and ``_2795_`` for ``product_sum_q[27]`` and ``[29]``, to keep 5 ps of setup
     - the same stage
   * - 94 LVT logic cells that keep 100 ps of setup slack in RVT taken to RVT
     - the same stage
   * - BUFx2 hold buffers ``tree_hold_0`` to ``tree_hold_3`` in front of ``u_config.g_work[0].copy_n[70]``,
       ``[313]``, ``[238]`` and the scan input of ``u_config.g_l2_requant[7].word_q[8]``, on fill, their
       eight nets routed with every other wire held
     - the same stage, ``eco/tree/held_routing.tcl``
   * - Final stage, GDS and views by the scripts of release 1.0; own checks of release 1.4 on release 1.5
     - ``eco/tree/tree.mk``

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (run 54)
     - Release 1.4 (run 25)
   * - Clock skew at SS (target 30 ps); port registers
     - 27.4 ps; 14.1 ps
     - 38.6 ps, missed; 19.8 ps
   * - Setup at SS, ``func`` and ``shift``
     - +5.6 ps, +114.2 ps
     - +9.4 ps, +141 ps
   * - Hold at FF and SS, both modes
     - +6.8 ps, +22.1 ps
     - +8.2 ps, +25.9 ps
   * - Power on the workload at TT (target 95.3 mW); clock tree
     - 95.288 mW; 5.41 mW
     - 95.284 mW
   * - Static drop, worse rail (goal 1.4%)
     - 1.272% (8.9 mV, VSS)
     - 1.272%
   * - Clock-pin slew at TT; SLVT share; fanout of window and weight registers
     - 52.6 ps; 0.1%; 12
     - the same
   * - Cells added, removed, resized, moved; nets routed again
     - 4, 0, 108, 0; 8
     - 0, 0, 0, 0; 32
   * - Spares left; their reach
     - those of release 1.4, none taken; 24.0 um for every kind
     - the same
   * - Throughput, latency
     - 8.000, 8247 cycles
     - the same

SRAM timing and power rest on the kit's abstract views, so figures that involve them are estimates.

What changes for the chip
-------------------------

Pins, die, pin order, timing arcs and hand-off constraints are those of release 1.4, but for the register from
which the port budgets count. The mean clock insertion falls by 2.6 ps at SS, 1.5 ps at TT and 0.9 ps at FF, and
the Liberty tables move by at most 39.4 ps (clock to output of ``scan_out[2]`` at SS, a shift-mode port);
functional ports move by less. The masks differ from release 1.4's in the base layers where the buffers
stand, in the Vt implants of 108 cells and in M1 to M5 and V1 to V4; M6 and above are unchanged. The CAIMAN-DDC
integration notes, section "Release 1.5", give the details.

Known limits
------------

Power meets its target by 0.012 mW and setup at SS by 5.6 ps, both less than in release 1.4. The early
branches at the east of the die are not slowed, so the tree's spread is set by them; a later change could take
them to smaller sizes, which moves cells and reroutes their nets. SRAM figures are estimates from the kit's
abstract views.
