CAIMAN-DDC release 1.2
======================

Release 1.2 is release 1.1 at lower power. The function, the die, the pins and their order, the macro
placement and the power grid are those of release 1.1, so the chip takes release 1.2 in place of 1.1 with only
its power and timing views changed. Releases 1.0 and 1.1 stay as they were, buildable, and signed off by ``make
signoff``.

The release commit is f55e690. Its release run is run 17 in the run records: ``make signoff`` with the release
bars from a clean checkout rebuilt the three releases, ran every own script on each and gave SIGNOFF PASS for
release 1.2 with nothing open, with the same figures as run 16, the first whole sign-off run of this
configuration that passed.

Where the power went
--------------------

Release 1.1 draws 97.834 mW on the sustained workload at TT, 58.116 mW of it in the SRAMs (an estimate from the
kit's abstract views). Run 11 of the run records splits the other 39.718 mW by group and by unit. The
registers draw the most (16.1 mW), nearly all of it in their clock pins, which only clock gating in the RTL
could save. The layout owns the clock tree (6.5 mW), whose leaves drove 17 registers on average at 18 ps of
slew at TT against a limit of 60 ps, and the hold buffers (1.1 mW), of which chains of six BUFx2 on the
through-bus inputs drew 0.6 mW. The LVT logic with setup slack to spare was the third cause.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - Why
   * - The clock tree of release 1.1 and its hold buffers come out of its routed database, and every wire
       goes. The tree is built again on the same placement with leaves aimed at 86 ps at the slow corner, up
       to 64 registers a leaf and buffers up to BUFx8, and its nets keep twice the spacing to their neighbours.
     - ``eco/power_recovery/clock_tree.tcl``, ``settings.tcl``
     - The tree's own power was mostly in oversized BUFx12f leaves with edges far faster than needed.
   * - Hold repair may use the kit's delay cells, so one cell pads where six buffers did.
     - the same
     - The through-bus inputs need about 35 ps of hold padding against their port budget.
   * - Port nets, port buffers and the logic are held as release 1.1 had them; no repair rebuilds logic.
     - the same
     - The timing views keep each port's drive and capacitance, and sign-off's frozen check holds the logic.
   * - Global route to the final database by the stage scripts of release 1.0.
     - ``flow/*.tcl`` in ``build/caiman_ddc_power_recovery/``
     - The routing needs nothing new.
   * - On the routed layout, LVT cells with setup slack to spare take their RVT twins and then smaller sizes,
       each kept only while every path through it keeps 12 ps of setup and its hold.
     - ``eco/power_recovery/eco.tcl``
     - The recovery of release 1.0's flow had no such stage.

Figures
-------

.. list-table:: Release 1.2 figures (run 17, equal to run 16)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.1 (run 10)
   * - Power on the workload at TT
     - 95.278 mW
     - 97.834 mW
   * - SRAMs (estimate)
     - 58.114 mW
     - 58.116 mW
   * - Outside the SRAMs
     - 37.164 mW
     - 39.718 mW
   * - Clock tree buffers and wires; hold buffers
     - 5.300 mW (897 buffers); 0.265 mW (2,902)
     - 6.488 mW (967); 1.077 mW (3,688)
   * - Setup slack at SS, ``func`` and ``shift``
     - +9.4 ps, +142 ps
     - +13.5 ps, +198 ps
   * - Hold slack, both modes
     - +8.2 ps at FF, +25.8 ps at SS
     - +9.5 ps at FF, +28.5 ps at SS
   * - Clock-pin slew at TT; skew at the port registers
     - 52.6 ps; 19.7 ps
     - 27.4 ps; 11.9 ps
   * - Clock skew at SS, specification's tree target 30 ps
     - 38.6 ps, missed
     - 22.8 ps
   * - Static IR drop
     - 1.50% (10.5 mV)
     - 1.36% (9.5 mV)
   * - Placed cells, utilization
     - 56,252, 67.8%
     - 57,097, 68.7%
   * - Throughput, latency, coverage, mutants
     - 8.000, 8247 cycles; 99.8%, 99.4%; 29 of 30, 19 of 20
     - the same

Run 14 of the run records gives the breakdown by group and by unit before and after.

What changes for the chip
-------------------------

The pins, the die, the timing arcs and the hand-off constraints are those of release 1.1, but for the register
that each port budget counts from, which the new tree picks. The Liberty tables move: the clock reaches the
registers up to 25 ps later at SS, port setup and hold tables by up to 103 ps, and a port that a hold buffer
drove in release 1.1 now has its port buffer's stronger drive. The static drop rises to 1.50% of the supply,
within the block's 1.5% share. The LEF abstract keeps its pins and differs in its obstructions. The scan chains
keep their order. The CAIMAN-DDC integration notes give the comparison.

Known limits
------------

The clock tree misses the specification's skew target of 30 ps: run 17 measured 38.6 ps at SS (sign-off's figure; 27.5 ps at TT), against
22.8 ps in release 1.1. The leaves were built for 86 ps of slew on smaller buffers to save power, and the
slower edges spread the arrivals. Setup and hold are met at both corners with the 5% OCV derates, and the port
registers, which set the budgets that the chip sees, lie within 19.7 ps of each other, so the miss costs no
timing. Release 1.3 keeps this tree, so the miss stands there too.


The limits of release 1.1 stand: the SRAM figures are estimates from the kit's abstract views, and the
sign-off mutation check counts the two survivors that change only SRAM enables, which the own SRAM enable test
kills. The registers that are clocked in most cycles with nothing to do (about 1,370 registers and 2.4 mW on
the workload, run 11) are left for a later release, since gating them changes the RTL.

Targets
-------

Figures from run 17 (commit f55e690), equal to those of run 16: the record check compared 20 figures. The
targets stand in its sign-off configuration as goals, set before its first run. SRAM timing and power rest on
the kit's abstract views, so figures that involve them are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Source
   * - Power on the workload at TT
     - <= 95.3 mW (97.834 mW in 1.1)
     - 95.278 mW
     - sign-off power, goal
   * - SRAM power (estimate)
     - within 0.1 mW of 1.1 (58.116 mW)
     - 58.114 mW
     - sign-off power, goal
   * - Power outside the SRAMs
     - <= 37.2 mW (39.718 mW in 1.1)
     - 37.164 mW
     - sign-off power, goal
   * - Logic, ports, pins, pin order, outline of 1.1
     - unchanged
     - unchanged; 3,075 cells added, 3,920 removed (the old tree and hold buffers), 12,693 resized, 3,371 moved, 42,238 nets routed again
     - sign-off frozen
   * - Equivalence with the resynthesized patched RTL
     - proved
     - proved
     - sign-off equiv, ``make pr_equiv``
   * - Setup at SS, both modes, 5% OCV, 20 ps uncertainty
     - >= 0
     - +9.4 ps (func), +142 ps (shift)
     - sign-off slack
   * - Hold at FF and SS, both modes
     - >= 6 ps for the top
     - +8.2 ps (FF), +25.8 ps (SS)
     - sign-off slack
   * - Clock-pin slew at TT
     - <= 60 ps
     - 52.6 ps
     - sign-off clocks
   * - Clock skew at SS, tree target of the specification
     - <= 30 ps
     - **missed: 38.6 ps** (22.8 ps in 1.1); the slower leaves of the power recovery spread the arrivals. Setup and hold are met at both corners with OCV, and the port registers lie within 19.7 ps
     - sign-off clocks
   * - Window and weight register fanout after placement
     - <= 24
     - 12
     - ``make pr_checks``
   * - SLVT share
     - <= 32%
     - 0.1% (69 cells)
     - routed-stage gate
   * - Static IR drop per rail
     - <= 3%
     - 1.50% (10.5 mV), within the block's 1.5% share
     - sign-off ir
   * - Throughput, latency
     - 8 cycles a pixel, <= 8258 cycles
     - 8.000, 8247
     - bench ``workload``
   * - Port timing in the views
     - within the port budgets
     - view checks pass; constraints equal but for the budgets' reference register
     - ``make pr_view_checks``, ``make pr_compare_views``
   * - DRC, LVS, routing
     - clean
     - clean
     - sign-off drc, lvs, routing
   * - Own scripts of 1.1
     - pass
     - floorplan, pin, scan, fanout, keep-out, layer, macro, utilization and Vt checks, routed gates, scan shift through all 16 chains, four-state runs, SRAM enables, view checks, views against 1.1: all pass
     - ``make signoff``
