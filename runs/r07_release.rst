Run 7: release 1.0, SIGNOFF PASS with the release bars
======================================================

Commit 6e0a6fc (release 1.0), checked out clean with an empty build folder and an empty ``HOME``, built
and judged by ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release``. The whole sequence (synthesis, layout to
GDS and views, every own script, the whole sign-off run) took 16 min 33 s; the sign-off run alone took
12 min 37 s. The RTL is that of commit fad8035, the flow and constraints those of run 6.

Sign-off run
------------

.. code-block:: text

   signoff 1.6d: caiman_ddc (block, asap7)
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 18 s
   PASS  size         2 of 2 items passed, 27 s
   PASS  grid         7 of 7 items passed, 28 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  design       14 of 14 items passed, 58 s
   PASS  lvs          7 of 7 items passed, 107 s
   PASS  parasitics   3 of 3 items passed, 119 s
   PASS  electrical   13 of 13 items passed, 119 s
   PASS  slack        42 of 42 items passed, 120 s
   PASS  corners      11 of 11 items passed, 120 s
   PASS  crossings    8 of 8 items passed, 135 s
   PASS  equiv        6 of 6 items passed, 218 s
   PASS  routing      6 of 6 items passed, 309 s
   PASS  power        4 of 4 items passed, 380 s
   PASS  bench        16 of 16 items passed, 445 s
   PASS  coverage     3 of 3 items passed, 458 s
   PASS  ir           2 of 2 items passed, 516 s
   PASS  macros       19 of 19 items passed, 627 s
   PASS  rtl          7 of 7 items passed, 652 s
   PASS  gatesim      24 of 24 items passed, 670 s
   PASS  constrained  19 of 19 items passed, 671 s
   PASS  clocks       16 of 16 items passed, 671 s
   PASS  exceptions   3 of 3 items passed, 671 s
   PASS  sdc          21 of 21 items passed, 671 s
   PASS  drc          3 of 3 items passed, 689 s
   PASS  mutants      2 of 2 items passed, 757 s
     note: survivor 23 (all): rtl/ddc_weight_banks.sv:31: u_weights.valid_d[1] stuck at 1
     note: survivor 96 (control): rtl/ddc_feat_buffer.sv:156: u_feat_buf.write_now stuck at 1 in 'write_now & write_ram'
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: ... die_area_um2=25876 core_area_um2=24494 cell_area_um2=9395.4 wire_length_um=4.0256e+05
            power_mw=97.833 period_ns=0.68 setup_slack_ns=0.013514 hold_slack_ns=0.009467 ...
   SIGNOFF PASS caiman_ddc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing is open: ``signoff/pending`` is empty, and the release bars passed. The record check compared the 19
figures of ``runs/signoff.csv`` (written by run 6) and found them all equal; the layout of run 7 is that of
run 6, and the layout picture drawn from it is the same file byte for byte.

Own scripts in the same sequence
--------------------------------

.. code-block:: text

   check_outline: die 203.472 x 127.170 um, 25875.5 um2, aspect 1.6000; core starting utilization 61.28 %
   check_pins: bus pins facing: 257 of 257
   check_scan: chains: 15 on clk (769 to 770 flops), 1 on hclk; 11793 flops scanned, 4 plain
   routed_check (flow's own timing, with its 25 ps port margin):
     func SS: setup 5.31 ps, hold 29.41 ps     shift SS: setup 185.47 ps, hold 29.41 ps
     func FF: setup 161.14 ps, hold 10.15 ps   shift FF: setup 573.22 ps, hold 10.15 ps
     15 macros, 2 supply nets, 63681 signal nets, 0 unrouted, SLVT 71 of 57095 cells
   equivalence: proved
   scan_sim: 16 chains, 11793 flops, 898 cycles: passed
   reset_x, reset_x_netlist, bench_x (workload, extremes, line_pause, core_reset): passed
   sram_enables: 15 macros in each of the bench runs, passed
   view_checks: LEF 699 pins, 0 misplaced, 257 bus pairs facing; Liberty 1388 arcs a corner, 0 outside 5 ps
     (worst +1.98 ps, input setup of meas_refl[8]); both hand-off constraint files read with 0 messages

The routed-stage gate reads the routed database with the router's parasitics and the flow's constraints, which
hold the ports to a 25 ps margin (see run 6), so its setup at SS (+5.3 ps) lies under sign-off's (+13.5 ps) on
its own extraction; sign-off's figure is the signed-off one.

Continuous integration
----------------------

``.ci/run`` on a clean clone of the same commit, with an empty ``HOME`` and an empty build folder, ran ``make ci``
to ``ci: passed in 520 s`` (8 min 40 s).
