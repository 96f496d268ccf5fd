CAIMAN-DDC release 2.0
======================

Release 2.0 is the 1.6 GHz grade of the slice: ``clk`` at 625 ps at SS (0.63 V, 100 C), 200 Mpixel/s at
C = 8, for the chip's faster product tier. It has the function of release 1.4 (the flag mask and ``FLAGS_OFF``),
the same testbench and model, and the same die, pins and pin order, so that the chip can take either grade in
the same place. The layout is new. Releases 1.0 to 1.4 stay as they are, buildable and signed off by ``make
signoff``.

The release is signed off. Its layout is that of commit 97acc59 (run 50), in which the clock tree is balanced
by the timer; ``signoff run signoff/caiman_ddc_1600.toml --record`` gave SIGNOFF PASS with every goal met
(run 50), and the release run, ``--release`` on a clean checkout of the release commit 7f68a16, gave SIGNOFF
PASS with every recorded figure equal (run 51; run record 43). ``make signoff`` judged all six releases again
(run 52). The first layout of the grade (run 40, commit 46f2dbc) missed the specification's 30 ps skew target
with 36.8 ps; run record 43 finds the cause and the fix.

What is new
-----------

.. list-table::
   :header-rows: 1

   * - Change
     - Where
   * - Limits of the grade: those of 1.47 GHz but for the period of ``clk`` (625 ps)
     - ``signoff/caiman_ddc_1600.limits.toml`` (locked), ``signoff/caiman_ddc_1600.toml``
   * - Constraints at 625 ps; the crossing bounds follow the grade's core cycle in both modes
     - ``constraints/1600/``
   * - RTL, model and bench of release 1.4 (the frozen RTL with the patches of 1.1 and 1.4); no patch of the
       grade's own, since the plan needed no retiming
     - ``grade/1600/design.json``
   * - Synthesis at 625 ps and the stage scripts of release 1.0 with the grade's settings: SLVT in repair with
       recovery to LVT down to 30% of the cells, delay cells for hold repair, the pins of 1.4 from a list, the
       VSS strap over the rail ends west of bank 0 built with the grid (in place of 1.4's single feed), spare
       groups placed once the tree stands, port buffers kept from the tree on, two rounds of the routed repair
     - ``grade/1600/settings.tcl``, ``flow/``
   * - Own checks and simulations of the grade, its views against release 1.4
     - ``grade/1600/grade.mk``
   * - The clock tree balanced by the timer, on estimates that foretell extraction by the kit's rules: twice on
       the placed tree, twice on the routed tree ahead of the last repair (run record 43)
     - ``flow/clock_balance.tcl``, ``grade/1600/settings.tcl``
   * - Spare groups planned to a reach judged also at free points every 2 um, where later hold buffers may stand
     - ``grade/1600/spare_plan.tcl``, ``eco/spares/plan.py``
   * - The clock skew measure, equal to sign-off's (``make skew``, ``skew_stages``, ``tree_picture``)
     - ``flow/clock_skew.mk``

Targets
-------

Figures from run 50 on the release layout (commit 97acc59), equal in run 51. The goals stand in
``signoff/caiman_ddc_1600.toml``, set before the grade's first sign-off run. SRAM figures are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Source
   * - Core clock at SS, 5% OCV, 20 ps uncertainty
     - 625 ps
     - setup +16.5 ps (``func``), +221.1 ps (``shift``)
     - sign-off slack
   * - Hold at FF and SS, both modes
     - >= 6 ps for the top
     - +7.0 ps (FF), +26.4 ps (SS)
     - sign-off slack
   * - Function at ``+period_ns=0.625``
     - the bench of release 1.4 on the RTL and both netlists
     - 12 of 12 runs pass; gate simulation passes
     - sign-off bench, gatesim
   * - Coverage, lines and branches; mutants, all and control
     - >= 90%; >= 85%, >= 70%
     - 99.8%, 99.4%; 96.7%, 95%
     - sign-off coverage, mutants
   * - Throughput, latency
     - 8 cycles a pixel, <= 8258 cycles
     - 8.000, 8247 (8254 from presentation)
     - bench ``workload``
   * - Die, pins, pin order
     - those of release 1.4
     - equal: die and all 701 pins of the LEF abstract
     - ``make gr_compare_views``, ``gr_checks``
   * - SLVT share
     - <= 32%
     - 18.1% (10,300 of 56,869 placed cells)
     - ``make gr_checks``
   * - Window and weight register fanout
     - <= 24
     - 12
     - ``make gr_checks``
   * - Clock skew at SS (goal), the specification's tree target
     - <= 30 ps
     - 17.5 ps (16.0 ps at TT); port registers within 8.8 ps
     - sign-off clocks, goals; ``make skew``
   * - Clock-pin slew at TT
     - <= 60 ps
     - 35.0 ps
     - sign-off clocks
   * - Power on the workload at TT (goal)
     - <= 107.0 mW
     - 105.50 mW, of which SRAMs 61.39 mW (estimate), clock tree 6.74 mW, leakage 2.03 mW
     - sign-off power
   * - Static IR drop per rail (goal)
     - <= 1.5%, the block's share of 3%
     - 1.42% (9.96 mV, VSS), 1.31% (VDD)
     - sign-off ir
   * - Spares
     - the rule of release 1.3, reach <= 25 um
     - 55 groups, 770 cells, reach 20.6 um
     - ``make gr_spare_check``
   * - DRC, LVS, routing, equivalence
     - clean; proved
     - clean; proved
     - sign-off; ``make gr_equiv``
   * - Views against release 1.4
     - die, pins and arcs equal, port timing within the budgets
     - equal; view checks pass (1,388 arcs a corner within 5 ps of flat timing)
     - ``make gr_compare_views``, ``gr_view_checks``
   * - Own scripts
     - pass
     - floorplan, pin, scan, fanout, keep-out, layer, macro, utilization and Vt checks, routed gates in both modes, scan shift through all 16 chains, four-state runs, SRAM enables and their mutants, spare check, view checks: all pass
     - ``make gr_*`` targets

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run 50)
     - Release 1.4 (runs 23 to 25)
   * - Clock period at SS
     - 625 ps
     - 680 ps
   * - Logic cells of synthesis; placed cells (taps and fill left out)
     - 47,961; 56,869
     - 47,147; 56,910 in release 1.3, the same in 1.4
   * - Cell area; utilization with taps and macros
     - 9,315.4 um\ :sup:`2`; 68.4%
     - 9,248.1 um\ :sup:`2`; 68.1%
   * - SLVT share
     - 18.1% (10,300 cells)
     - 0.1%
   * - Hold cells
     - 2,704 (176.4 um\ :sup:`2`), buffers and the kit's two smaller delay cells
     - the hold buffers and delay cells of release 1.2
   * - Power on the workload at TT; SRAMs (estimate); clock tree; leakage
     - 105.50 mW; 61.39 mW; 6.74 mW; 2.03 mW
     - 95.284 mW; 58.11 mW; 5.40 mW; 1.95 mW
   * - Setup at SS, ``func`` and ``shift``
     - +16.5 ps, +221.1 ps
     - +9.4 ps, +141 ps
   * - Hold at FF and SS
     - +7.0 ps, +26.4 ps
     - +8.2 ps, +25.9 ps
   * - Clock skew at SS; port registers; clock-pin slew at TT
     - 17.5 ps (goal 30 ps; run 40: 36.8 ps); 8.8 ps; 35.0 ps
     - 38.6 ps (missed); 19.8 ps; 52.6 ps
   * - Mean clock insertion at SS, TT, FF (views)
     - 312.7, 220.5, 169.6 ps (run 40: 325.1, 230.0, 177.3 ps)
     - 292.7, 204.2, 154.5 ps
   * - Static drop, worse rail
     - 1.42% (9.96 mV, VSS), with a VSS strap over the rail ends west of bank 0
     - 1.27% (8.9 mV, VSS), with one feed at y = 19.98 um
   * - Signal wire
     - 397,775 um
     - 406,557 um
   * - Spares
     - 55 groups, 770 cells, reach 20.6 um, placed before hold repair
     - 47 groups, 658 cells (14 taken by release 1.4), reach 24.0 um
   * - Throughput, latency
     - 8.000, 8247 cycles
     - the same

What changes for the chip
-------------------------

The die, pins, pin order and timing arcs are those of release 1.4; the hand-off constraints are written at
625 ps and the Liberty tables are those of the new layout (the CAIMAN-DDC integration notes, section
"Release 2.0"). The chip's ``clk`` must run at 625 ps to the same uncertainty, and the through bus between
neighbouring slices keeps half the period on each side, so the chip's tree must deliver ``clk`` to neighbouring
slices with no more skew than the through-bus margins below allow. A driver written for release 1.4 runs
unchanged. Power rises with the clock and the SLVT cells; the static drop stays inside the block's 1.5% share.

Known limits
------------

Hold at FF keeps 1.0 ps over the 6 ps that the top needs (+7.0 ps), and the drop 0.08 points under its 1.5%
goal (1.42% on VSS). The through-bus inputs hold the grade's tightest setup and need the chip's tree to keep
neighbouring slices' clocks together. The bench runs its clock at 626 ps at ``+period_ns=0.625`` (design
review, DR-28). SRAM figures are estimates from the kit's abstract views. The release documents of run 40 gave
its mean clock insertion as 349.9, 245.0 and 186.1 ps; its views give 325.1, 230.0 and 177.3 ps (above).
