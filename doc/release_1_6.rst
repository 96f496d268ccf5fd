CAIMAN-DDC releases 1.6 and 2.1
===============================

Releases 1.6 and 2.1 are releases 1.5 and 2.0, the releases that the chip takes, with three faults repaired
that show when ``rst_n`` meets traffic. Each is an ECO on the final layout of the release below, with the same
RTL patch, bench and constraints in both grades. Pins, outline, the placement of every cell of the release
below and every target of it stay. Releases 1.0 to 1.5 and 2.0 stay as they are, buildable and signed off by
``make signoff``, and keep the faults.

Release 1.6's figures come from run 58 (``signoff run signoff/caiman_ddc_reset_race.toml --record``) and
release 2.1's from run 59 (``signoff run signoff/caiman_ddc_reset_race_1600.toml --record``). Both ran on the layouts of commit 7dfaa62; the release commit is 30889e2, which adds their recorded rows, and its release run is run 60, ``make signoff`` with the release bars on a clean checkout: SIGNOFF PASS for all nine releases with every recorded figure equal. The
specification, section "Releases 1.6 and 2.1", gives the plan and the result, and run record 56 the runs.

The repairs
-----------

.. list-table::
   :header-rows: 1

   * - Fault in releases 1.5 and 2.0
     - Repair
   * - A pulse of ``rst_n`` between two ``clk`` edges closed ``render_ready`` only during the pulse, so a due
       pixel was transferred at the next edge and lost.
     - ``render_ready`` is also gated by the core reset synchronizer's second stage, which ``rst_n`` clears at
       once and which rises at the release (bypassed in test mode).
   * - A bridge operation that the AHB side started in the few ``hclk`` cycles before it saw a short core reset
       was performed after the reset and answered ERROR: ``FLAGS_OFF`` stayed set, a swath request started a
       swath on the staging registers' reset values.
     - The AHB side's view of the core reset returns to ``clk`` through a new synchronizer, and after its reset
       the core takes no operation until it has seen that view rise and fall. The ERROR window after ``rst_n``
       rises is unchanged, at most four ``hclk`` cycles.
   * - The ``rst_n`` to ``render_ready`` bound counted its launch from the clock arrival of the port budgets'
       reference register and its capture from zero, so the path could take 577 ps at SS.
     - In the constraints of releases 1.6 and 2.1 the bound adds that arrival, so the path gets the period less
       both budgets (272 ps, 250 ps), and preset and clear arcs are timed.

The layout change
-----------------

.. list-table::
   :header-rows: 1

   * - Change
     - Where
   * - A NAND2 (SLVT) of the synchronizer's second stage and ``test_mode``, and an AND2x6 (SLVT) beside the old
       ``render_ready`` gate that drives the wire to the port buffer; the port buffer to its SLVT twin; the
       second stage's clear taken from the ``rst_n`` port buffer
     - ``eco/reset_race/plan_1_6.txt``, ``plan_2_1.txt``, carried out by ``eco/reset_race/eco.tcl``
   * - The bridge: the view register on ``hclk`` with its NAND2, two synchronizer stages with NOR2 reset gates,
       the seen flag with its AOI21, and an inverter and NAND2 that change the draining flag's next state
     - the same plans
   * - The four registers in scan chains 15, two chains at the bridge and chain 0, with a BUFx4 at each end of
       the seen flag's scan wires to chain 0
     - the same plans; ``eco/reset_race/chains.py`` writes the chain files
   * - Touched nets routed with every other wire held; timing checked with the constraints read after the
       parasitics; final stage, hand-off constraints written again after the parasitics, GDS and views
     - ``eco/reset_race/reset_race.mk``, ``timing.tcl``, ``handoff_sdc.tcl``

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (run 58)
     - Release 1.5 (run 54)
     - Release 2.1 (run 59)
     - Release 2.0 (run 50)
   * - ``rst_n`` to ``render_ready`` at SS (rule 272 ps, 250 ps)
     - +25.3 ps against 1,052.1 ps
     - bounded at two periods (1,360 ps), not by the rule
     - +10.4 ps (bound 989.1 ps)
     - bounded at two periods (1,250 ps), not by the rule
   * - Setup at SS, ``func`` and ``shift``
     - +5.6 ps, +114.2 ps
     - +5.6 ps, +114.2 ps
     - +10.4 ps (``func``, the ``rst_n`` path; +16.5 ps on ``clk`` paths), +219.4 ps (``shift``)
     - +16.5 ps, +221.1 ps
   * - Hold at FF and SS
     - +6.8 ps, +22.1 ps
     - +6.8 ps, +22.1 ps
     - +7.0 ps (FF), +26.5 ps (SS)
     - +7.0 ps, +26.4 ps
   * - Clock skew at SS; port registers
     - 27.4 ps; 14.1 ps
     - 27.4 ps; 14.1 ps
     - 17.5 ps; port registers 8.8 ps
     - 17.5 ps; 8.8 ps
   * - Power on the workload at TT
     - 95.297 mW (goal 95.3 mW)
     - 95.288 mW
     - 105.516 mW; clock tree 6.74 mW
     - 105.50 mW
   * - Static drop
     - 1.273%
     - 1.272%
     - 1.42%
     - 1.42%
   * - Cells added, removed, resized, moved; nets rerouted
     - 14, 0, 1, 0; 32
     - 4, 0, 108, 0; 8
     - 14, 0, 1, 0; 32
     - a new layout

The views against the release below keep the die, all 701 pins and every Liberty arc. The constraints differ
in the bound, the new synchronizer's crossing bounds, the disabled clear arc of each first stage and
``sta_preset_clear_arcs_enabled``. ``render_ready`` leaves 30 ps earlier after ``clk`` and after ``rst_n`` at
the smallest load at SS in release 1.6, and ``hresetn`` gains a falling setup and hold arc, since its fall now
reaches the fabric reset register's data pin through the synchronizer's clear. The integration notes,
section "Releases 1.6 and 2.1", give the insertion and what the top's timing must do.

Open
----

- Two core resets within a few nanoseconds can still let a ``SETS_IN_USE`` read act after the second and be
  answered ERROR (design review, DR-44); the read is repeated and the busy mask stays right.
- Release 1.6 keeps 0.003 mW of power margin.
