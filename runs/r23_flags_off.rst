Runs 23 to 25: release 1.4
==========================

Release 1.4 was built from the plan of the specification, section "Release 1.4", after the review of that plan
(design review, DR-20 to DR-27). Its goals stood in ``signoff/caiman_ddc_flags_off.toml`` before run 23.

Trial layouts
-------------

The stage first ran with the plan of the first review draft and no VSS feed. Every net routed with no
violation in under two minutes, no wire of release 1.3 changed and the routed netlist was proved equivalent to
the patched RTL. The review then found that a register sweep of all ones from a host written for release 1.3
would set the bit (DR-20), so the strobe took one more NAND2 with data bit 11, and the stage ran again with the
same result (31 nets, equivalence proved). The VSS feed was tried alone on the final layout of release 1.3:
the sign-off IR check on that trial read 1.272% on VSS against 1.498%, the router's check and sign-off's
routing and DRC checks found nothing new, and no signal net moved.

Run 23
------

Run 23 is ``signoff run signoff/caiman_ddc_flags_off.toml -j 8`` on the layout of commit 35241ac, with the feed,
before the bench of release 1.4 was in:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   FAIL  bench        15 of 16 items passed
           fail run/test=ahb: BENCH FAIL (1 errors), after: ERROR at 587.150 ns: unmapped or wrong direction
           (0x0108): OKAY, expected ERROR
   FAIL  goals        9 of 10 items passed
           fail nets_rerouted: 32 (at most 31)
   SIGNOFF FAIL caiman_ddc_flags_off (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim,
   goals, record

Every check of the layout passed: base layers, placement, ports, pins and outline unchanged, no router or DRC
violation, LVS, timing in both modes at every corner, power 95.284 mW and drop 1.272%. Two things failed. The
bench of release 1.3 still expected the ERROR that release 1.3 gave a write to ``CORE_STATUS`` (bench, and with
it coverage, mutants and gate simulation, which need every run to pass); the bench of release 1.4 expects OKAY
there. And the goal on rerouted nets was set to the 31 signal nets of the plan, while sign-off also counts VSS,
which the feed changes; the plan now counts 32 nets and the goal follows it. The 32 nets that differ from the
start are exactly the plan's 31 and VSS.

Run 24
------

Run 24 is the whole sign-off with ``--record`` on a clean checkout of e90e0d3, which adds the bench and model
of release 1.4 and changes no input of the layout (``make fo_views`` there rebuilt only synthesis, whose
description had new bench entries, and the GDS and views, whose scripts were newer than the copied outputs; the
final database was not rebuilt). It wrote the 17 main figures into ``runs/signoff.csv``:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  frozen       6 of 6 items passed
   PASS  goals        10 of 10 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS caiman_ddc_flags_off: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every layout figure equals run 23's: 95.284 mW, 1.272% on VSS, setup +9.421 ps, hold +8.2 ps, 32 nets routed
again. The bench, coverage, mutant and gate-simulation checks pass with the six new cases.

Run 25
------

Run 25 is ``signoff run signoff/caiman_ddc_flags_off.toml -j 8 --release`` in the checkout of run 24 moved to
65a9a0a, which adds the recorded rows and documents; ``make fo_synth fo_views`` there rebuilt nothing:

.. code-block:: text

   PASS  goals        10 of 10 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS caiman_ddc_flags_off: 30 passed; not applicable: antenna, rebuilt, levels, faults

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 22)
     - Release 1.4 (run 23)
   * - Cells, cell area, utilization
     - 56,910; 9,248.1 um\ :sup:`2`; 68.14%
     - the same
   * - Nets routed again
     - 94
     - 32
   * - Power on the workload at TT; clock tree; leakage
     - 95.281 mW; 5.4019 mW; 1.95378 mW
     - 95.284 mW; 5.4030 mW; 1.95378 mW
   * - Setup at SS, ``func`` and ``shift``
     - +9.404 ps, +141.2 ps
     - +9.421 ps, +141.5 ps
   * - Hold at FF and SS
     - +8.20 ps, +25.86 ps
     - the same
   * - Clock skew at SS; port registers
     - 38.58 ps; 19.73 ps
     - 38.62 ps; 19.77 ps
   * - Static drop, worse rail
     - 1.4981% (10.487 mV, VSS, rail end west of bank 0)
     - 1.2721% (8.905 mV, VSS, under bank 3)
   * - Finer rail model, worst rail end
     - 1.558% (the same rail end)
     - 1.267% (rail at y = 35.64 um, x = 66.7 um)
   * - Signal wire; M4, M6, M7; vias
     - 406,231 um; 79,083, 77,292, 31,240 um; 558,854
     - 406,557 um; 79,181, 77,387, 31,332 um; 559,020
   * - Wire capacitance at SS
     - 62.71 pF
     - 62.78 pF
   * - Scan chains on ``clk``
     - 12 of 770, 3 of 769
     - 13 of 770, 2 of 769; chain 5 ends on the new register

The clock tree gained one sink, so its power rose by 1.1 uW, and the whole block by 3.4 uW, within the review's
estimate of 3 to 5 uW. Of the 326 um of new signal wire, 143 um is the net from the register's buffer to the
scorer, on M4 to M7.

Own checks on the same layout
-----------------------------

``make fo_checks``, ``fo_routed_check``, ``fo_equiv``, ``fo_tests`` (scan shift through all 16 chains with the
new member, four-state runs, the bit known after reset in the RTL and the netlist, SRAM enables), ``fo_paths``,
``fo_view_checks``, ``fo_compare_views``, ``fo_spare_check`` with its self-test, ``fo_mask_list`` with its
self-test and cases, ``fo_model_test`` with its self-test, ``fo_bench_on_1_3`` and ``fo_rail_drop`` with its
self-test pass. The bench of release 1.4 on the RTL of release 1.3 fails in the run that holds the new cases and
in each of the five ``FLAGS_OFF`` cases run alone (11, 28, 3, 6 and 13 errors), and passes the other eleven
runs and the 1.3 host's sequence.

Not checked
-----------

Dynamic drop, current density and the drop at other corners were not looked at. The other rail ends west of
the bank row were measured by the finer model only. The DRC deck ran on 55 of the die's 273 windows, as in
every run, and the window holding the feed was among them in the trial.
