Runs 26 to 42: release 2.0, the 1.6 GHz grade
=============================================

Release 2.0 lays the RTL of release 1.4 out anew at 625 ps, by the stage scripts of release 1.0 with the grade's
settings (``grade/1600/settings.tcl``) and constraints (``constraints/1600/``). The plan stands in the
specification, section "Release 2.0", reviewed before the first layout of the grade (design review, DR-28 to
DR-37). The goals stood in ``signoff/caiman_ddc_1600.toml`` before run 29, the grade's first sign-off run.
Slack below is at SS with 5% OCV and 20 ps of uncertainty; "router" is the flow's own routed-stage gate
(``make gr_routed_check``), "sign-off" the sign-off command on the extracted layout.

Release 1.4 at 625 ps
---------------------

``make gr_timing_1_4`` times the routed database of release 1.4 under the grade's constraints, with its own
parasitics: 2,009 endpoints miss, worst -48.3 ps, in every unit with long arithmetic (the table in the
specification). No port path or crossing misses. The paths are 9 to 17 cells of RVT and LVT, so the plan put
SLVT first.

Trial layouts
-------------

Each trial is a whole layout of the grade to the routed database, judged by the routed gate; the grade's
layout takes about ten minutes on seven threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 26
     - the flow of release 1.0 unchanged at 625 ps
     - router -4.0 ps on 6 ends (``u_layer1``, ``u_rq1``, through-bus inputs), SLVT 1.1%, 4,381 hold buffers:
       repair resizes far more at the tighter period, but SLVT stays barred
   * - 27
     - repair may take SLVT
     - SLVT 37.4% (21,476 of 57,352 cells) after global route, over the 32% cap: repair sizes every cell for
       slack and area, and SLVT costs it no area
   * - 28
     - SLVT recovery to LVT down to 30% after each repair (steps 80 to 25 ps, 15 ps kept); placement aims at
       45 ps, the tree's repair at 10 ps
     - router +3.4 ps (a through-bus input), hold +10.1 ps at FF, SLVT 13.4%
   * - 29
     - the VSS feed of release 1.4 built with the grid
     - router +8.7 ps, hold +10.2 ps, SLVT 12.6%, 3,786 hold buffers, spares 47 groups (reach 23.1 um). First
       sign-off run, with the goals set: every check through timing, equivalence, crossings, routing, macros and
       power passed (setup +12.1 ps, hold +7.9 ps at FF) before it was stopped, when the next trial replaced its
       files. The pins were the pin stage's own, not those of release 1.4: the ``ahb_*`` pins stood up to
       9.7 um away (``make gr_compare_views``), so the layout was no drop-in
   * - 30
     - the pins of release 1.4, placed from a list (``grade/1600/pins_1_4.txt``)
     - 5,982 hold buffers; the spare plan found no free site within reach of a cell at (2.94, 38.74) um, in the
       bus band's west end, which the through-bus inputs' hold buffers filled
   * - 31
     - hold repair may take the kit's delay cells (HB1 to HB4), as release 1.2 did
     - 2,300 hold buffers, spares placed (reach 24.3 um), but router -7.5 ps on 89 through-bus inputs: a delay
       cell's delay grows 2.5 times from FF to SS, a buffer's 2.2 times, and HB4 over-padded hold at FF by
       some 25 ps
   * - 32
     - minimum port delays padded by 15 ps, not 25 (the registers near the mean arrival lie about half as far
       apart at FF as at SS)
     - router -2.6 ps on 7 inputs, 2,186 hold buffers
   * - 33
     - delay cells HB1 and HB2 only
     - router -7.5 ps on 3 inputs
   * - 34
     - the routed repair gives a delay cell on a path that misses setup a BUFx2 in its place
     - the wider buffers filled the bus band's west end again, and the spare plan failed at the same cell
   * - 35
     - the spare groups placed once the tree stands, before hold repair, so that the repair's buffers take the
       sites around them
     - 46 groups, 644 cells; router -0.4 ps on one input; sign-off (``--only slack``) +2.5 ps setup, +7.8 ps
       hold at FF, the through-bus input ``bus_in_data[217]`` worst with 40 ps of hold at FF to spare
   * - 36
     - on inputs whose setup and hold windows overlap once both carry the port margin, the routed repair takes
       hold buffers off, last first, while hold at FF keeps the 10 ps repair margin without the port margin
     - router +17.8 ps setup; but the spare check found 23 cells 25.2 to 26.4 um from the nearest group (hold
       buffers that came after the plan), and the views showed 155 output buffers turned into delay cells by
       hold repair (output transitions up to 1.5 ns larger than release 1.4's)
   * - 37
     - port buffers keep their cells from the tree on; delay cells only in the stages that repair hold; the
       spare plan aims at 22 um; a second round of the routed repair on the first round's extraction
     - through-bus inputs closed, but router -0.3 ps on ``u_layer1.out_acc[18]``, which the setup repair left,
       taking its round back whole when the ports' padded misses made it end worse
   * - 38
     - paths that the routed repair leaves under the margin take SLVT, after hold repair
     - router +15.9 ps setup, but hold at FF fell to +6.7 ps: the SLVT cells sped short paths too
   * - 39
     - the same SLVT swap ahead of hold repair
     - router +10.7 ps setup, +10.2 ps hold at FF, SLVT 17.8%. Whole sign-off run with ``--record``: every
       check passed but the goals, whose drop (1.70% on VSS, at the rail end (66.85, 30.78) um west of weight
       bank 0) and skew (32.2 ps) missed; setup +13.3 ps, hold +7.9 ps at FF, power 104.98 mW. Its recorded
       rows were taken back
   * - 40
     - a VSS strap on M5 at x = 65.724 um over the 60 VSS rails that end at bank 0's halo, in place of release
       1.4's single stack (``grade/1600/bank_edge_strap.tcl``)
     - router +11.5 ps setup, +10.1 ps hold at FF, SLVT 14.7%, 3,390 hold cells, 51 spare groups (reach
       21.1 um); sign-off drop 1.38% on VSS, 1.22% on VDD, but skew 36.8 ps

Clock skew
----------

The goal of 30 ps of clock skew was missed in runs 39 and 40 (32.2 and 36.8 ps). The tree is release 1.0's,
which the builder balanced to 15.7 ps and which read 22.8 ps in release 1.0; here routing spreads the
registers' arrivals to 38 ps at SS (no derates, the router's timer on run 40). The latest registers all hang
under one branch (``clkbuf_6_21_0_clk``, south middle, seven levels deep), the earliest under another
(``clkbuf_2_1_0_clk``, north). Three fixes were tried on run 40's routed database in the last repair, each
judged by the same spread after routing again: resizing leaf buffers up or down a ladder toward the mean
(35.9 ps), a buffer in front of each early leaf (39.7 ps, the buffer's delay overshot) and a stronger and a
weaker cell on those two branches (37.4 ps). None was kept. A lower skew target for the tree builder
changed nothing, since it already built to 15.7 ps. The miss stands in ``signoff/pending`` with its figure. (Run
record 43 later found the cause, the builder's delay model against the timer's on the tree as built, and fixed
it; the paragraph above is kept as it was judged then.)
Setup and hold are met at every corner with the 5% OCV derates, and the port registers lie within 20.7 ps of
their mean, inside the budgets' 31 ps.

Run 41
------

Run 41 is ``signoff run signoff/caiman_ddc_1600.toml -j 7 --record`` on run 40's layout:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  goals        5 of 6 items passed
           fail clock_skew_ns: 0.036755 (at most 0.03) [open: 36.8 ps of clock skew (run 40) ...]
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN caiman_ddc_1600 (not signed off): 27 passed; open: goals

Every check but the skew goal passed: setup +15.9 ps at SS (``func``), +217.8 ps (``shift``); hold +7.4 ps at
FF and +23.6 ps at SS; power 105.30 mW on the workload at TT (goal 107.0 mW; SRAMs 61.41 mW, an estimate;
leakage 2.02 mW); drop 1.38% on VSS (goal 1.5%); clock-pin slew 33.0 ps; port registers within 20.7 ps;
coverage 99.8% of lines and 99.4% of branches; mutants 96.7% and 95% (the two survivors of release 1.0); DRC,
LVS, routing and equivalence clean. The bench ran every run at ``+period_ns=0.625``.

Run 42
------

Run 42 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of 46f2dbc with an empty build folder.
It took 84 min 24 s: the layouts of the five 1.47 GHz releases and the grade's side by side in 11 min 29 s,
then the six sign-off runs in two lanes at six threads beside the own checks. Every layout came out bit for
bit as before (the grade's final DEF equals run 40's, release 1.0's routed DEF equals the earlier builds').

.. code-block:: text

   SIGNOFF PASS caiman_ddc_flags_off: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS caiman_ddc_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS caiman_ddc_power_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS caiman_ddc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS caiman_ddc_flag_mask: 30 passed; not applicable: antenna, rebuilt, levels, faults
   FAIL  goals        5 of 6 items passed
           fail clock_skew_ns: 0.036755 (at most 0.03) [open: ...]
   PASS  record       19 of 19 items passed
   SIGNOFF FAIL caiman_ddc_1600 (not signed off): 28 passed; failed: goals
   signoff: finished in 5064 s
   signoff: failed: caiman_ddc_1600-sign-off

With the release bars an open item fails, so the grade's one open goal fails the run; its 19 recorded figures
equal run 41's. Every own check and simulation of all six releases passed in the third lane.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (runs 40 and 41)
     - Release 1.4 (runs 23 to 25)
   * - Clock period at SS
     - 625 ps
     - 680 ps
   * - Logic cells of synthesis; placed cells (taps and fill left out)
     - 47,961; 58,332
     - 47,147; 56,910 in release 1.3, the same in 1.4
   * - Cell area; utilization with taps and macros
     - 9,401.7 um\ :sup:`2`; 68.8%
     - 9,248.1 um\ :sup:`2`; 68.1%
   * - SLVT share
     - 14.7% (8,566 cells)
     - 0.1%
   * - Hold cells
     - 3,390 (217.8 um\ :sup:`2`), buffers and the kit's two smaller delay cells
     - the hold buffers and delay cells of release 1.2
   * - Power on the workload at TT; SRAMs (estimate); clock tree; leakage
     - 105.30 mW; 61.41 mW; 6.87 mW; 2.02 mW
     - 95.284 mW; 58.11 mW; 5.40 mW; 1.95 mW
   * - Setup at SS, ``func`` and ``shift``
     - +15.9 ps, +217.8 ps
     - +9.4 ps, +141 ps
   * - Hold at FF and SS
     - +7.4 ps, +23.6 ps
     - +8.2 ps, +25.9 ps
   * - Clock skew; port registers; clock-pin slew at TT
     - 36.8 ps (goal 30 ps, missed); 20.7 ps; 33.0 ps
     - 38.6 ps (missed); 19.8 ps; 52.6 ps
   * - Mean clock insertion at SS, TT, FF (views)
     - 325.1, 230.0, 177.3 ps (an earlier edition gave 349.9, 245.0 and 186.1 ps, which are not the views'
       figures; run 42's build gives these)
     - 292.7, 204.2, 154.5 ps
   * - Static drop, worse rail
     - 1.38% (9.6 mV, VSS), with a VSS strap over the rail ends west of bank 0
     - 1.27% (8.9 mV, VSS), with one feed at y = 19.98 um
   * - Signal wire
     - 407,965 um
     - 406,557 um
   * - Spares
     - 51 groups, 714 cells, reach 21.1 um, placed before hold repair
     - 47 groups, 658 cells (14 taken by release 1.4), reach 24.0 um
   * - Throughput, latency
     - 8.000, 8247 cycles
     - the same

Own checks on the same layout
-----------------------------

``make gr_checks`` (floorplan, pins, scan with 15 chains of 769 to 770 flip-flops and one on ``hclk``, fanout
of 10 at most, keep-outs, layers, macros, utilization 68.8%, Vt mix 14.7% SLVT), ``gr_routed_check`` (both
modes), ``gr_equiv``, ``gr_tests`` (scan shift through all 16 chains, four-state runs, bench in four states,
SRAM enables on twelve runs at 625 ps), ``gr_sram_enables_mutants`` (every mutant killed), ``gr_spare_check``
(reach 21.1 um) with its self-test, ``gr_view_checks`` and ``gr_compare_views`` pass on run 40's layout.

Not checked
-----------

Dynamic drop and current density were not looked at. The skew metric of sign-off was matched only roughly
by the router's spread of register arrivals (22.7, 30.7 and 38.0 ps at SS against sign-off's 22.8, 32.2 and
36.8 ps for release 1.0 and runs 39 and 40). The bench's crossing windows run 0.16% short at 625 ps (DR-28).
