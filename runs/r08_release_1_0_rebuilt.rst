Run 8: release 1.0 rebuilt on a new machine
===========================================

Commit 39d6cdd (the documents of release 1.0 on the release commit 6e0a6fc), on a newly laid checkout with an
empty build folder, built and judged by ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` before any
work on release 1.1. The checkout also held the first edits of the specification for release 1.1 and the
sign-off configuration split into its shared part, which changes no setting. The whole sequence took 41 min 30 s,
longer than run 7's 16 min 33 s because the ECO's first builds shared the cores with it.

.. code-block:: text

   PASS  frozen ... N/A, PASS  placement  4 of 4, PASS  equiv  6 of 6, PASS  slack  42 of 42,
   PASS  routing  6 of 6, PASS  drc  3 of 3, PASS  mutants  2 of 2 (survivors 23 and 96 as in run 7),
   PASS  record  19 of 19
   figures: bench_cycles=69441 bench_cycles_per_pixel=8 bench_latency_cycles=8247
            bench_latency_presented_cycles=8254 synth_cells=47376 die_area_um2=25876 core_area_um2=24494
            cell_area_um2=9395.4 power_mw=97.833 setup_slack_ns=0.013514 hold_slack_ns=0.009467
   SIGNOFF PASS caiman_ddc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: passed

Every figure equals run 7's. The report also gives ``logic_cells`` = 47,342 beside ``synth_cells`` = 47,376;
the synthesis summary of the same netlist counts 47,391 instances. The three differ by the 15 SRAMs and the
16 buffers and 18 tie cells, as the specification's section "Sizes and margins" explains. The routed database
of this run, ``build/caiman_ddc/5_4_eco.odb``, is the start of the ECO of release 1.1 (run 9).
