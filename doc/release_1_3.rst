CAIMAN-DDC release 1.3
======================

Release 1.3 is release 1.2 with spare cells in its base layers, ready for functional fixes made in metal and
vias alone. The function, the die, the pins and their order, the macro placement, the power grid, the clock
tree and every placed cell and wire of release 1.2 stay as they are, so the chip takes release 1.3 in place of
1.2 with only its LEF obstructions and timing views changed. Releases 1.0, 1.1 and 1.2 stay buildable and
signed off by ``make signoff``.

The release commit is 543decb. Run 21 in the run records, ``make signoff`` with the release bars from a clean
checkout of d1020f9, rebuilt the four releases and ran every own script on each; releases 1.0, 1.1 and 1.2
gave SIGNOFF PASS, and release 1.3 passed every check but the record, whose rows that commit lacked. In the same
checkout moved to 543decb, which adds the rows and changes no input of the layout, run 22 gave SIGNOFF PASS
for release 1.3 with nothing open and every figure of run 20.

The spares
----------

Forty-seven groups, each of two scan flip-flops of the block's register type (``SDFHx1``), two inverters, two
NAND2, a NOR2, an AOI21, an AOI22, an OAI21, an XOR2 and a BUFx2, all RVT, with one low and one high tie cell:
658 cells, 1.2% of the block's logic cells. Forty groups are shared out among the units by their registers and
placed at the centres of each unit's cells; seven more make sure that every logic cell and register lies
within 25 um of a group, which is what a wire from an x1 spare may cost at SS in 5% of the clock. The
specification, section "Release 1.3", gives the mix, the places, the reach, the ties and how a metal-only fix
is made on them.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - Why
   * - The groups are planned from the routed DEF of release 1.2: shares by registers, k-means centres per
       unit, groups added for reach, and for each spare a free site whose M2 and pin access no wire of
       release 1.2 blocks.
     - ``eco/spares/plan.py``, ``settings.tcl``
     - A site under an old M2 wire made the router move that wire, 132 nets at first (run record 19).
   * - The spares go on those sites with every cell of release 1.2 locked, their inputs on the group's ties,
       and the 94 tie nets are routed with every old wire held as a fixed shape; the stage stops if a cell
       of release 1.2 moved or one of its wires changed.
     - ``eco/spares/spares.tcl``
     - No cell, wire or via of release 1.2 may change.
   * - Fill, final views, GDS and timing views by the scripts of release 1.0 in the folder of release 1.3.
     - ``eco/spares/spares.mk``
     -
   * - The scan check, the scan bench and the routed gate take the spare flip-flops as outside the chains
       with their clocks tied off; a spare check measures reach, group size and ties.
     - ``flow/checks/``, ``tests/scan/``, ``eco/spares/check_spares.py``
     - The spares are meant to be unconnected.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (runs 20 and 22)
     - Release 1.2 (run 17)
   * - Spare groups, cells; largest reach
     - 47, 658; 24.0 um (D = 25 um)
     - none
   * - Cells added, removed, resized, moved; nets routed again
     - 658, 0, 0, 0; 94 (the tie nets)
     -
   * - Power on the workload at TT
     - 95.281 mW
     - 95.278 mW
   * - Setup at SS, ``func`` and ``shift``
     - +9.4 ps, +141 ps
     - +9.4 ps, +142 ps
   * - Hold, both modes
     - +8.2 ps at FF, +25.9 ps at SS
     - +8.2 ps at FF, +25.8 ps at SS
   * - Clock skew at SS (target 30 ps); port registers; clock-pin slew at TT
     - 38.6 ps, missed; 19.7 ps; 52.6 ps
     - the same
   * - Static drop, VSS
     - 1.498% (10.49 mV)
     - 1.498% (10.49 mV)
   * - Placed cells, utilization; signal wire
     - 56,910, 68.1%; 406,231 um
     - 56,252, 67.8%; 405,513 um
   * - Throughput, latency, coverage, mutants
     - 8.000, 8247 cycles; 99.8%, 99.4%; 29 of 30, 19 of 20
     - the same

Run record 19 gives the trials that led to the sites and the routing, and the full comparison.

What changes for the chip
-------------------------

The pins, the die, the timing arcs and the hand-off constraints are those of release 1.2. The Liberty tables
move by 1.31 ps at most, the cell area in the models grows by 83.6 um\ :sup:`2`, and the LEF abstract gains
obstructions over the spares and their tie wires on M3 to M5. The spare flip-flops are in no scan chain, so
the chains keep their order. The CAIMAN-DDC integration notes give the comparison, and also the drop margin:
the chip should take the block at 1.6% of static drop on VSS rather than its 1.5% share (run record 18).

Known limits
------------

The clock tree is that of release 1.2, so it misses the specification's skew target of 30 ps in the same way
(38.6 ps at SS in release 1.2); setup and hold are met at both corners, and the port registers lie within
19.7 ps. The tie nets were routed beside clock wires at the kit's normal spacing in 65 places where the clock
nets' own rule asks for twice that; the ties are constant, so they add capacitance to those clock wires but no
noise. The limits of release 1.2 stand: SRAM figures are estimates from the kit's abstract views, the sign-off
mutation check counts the two survivors that change only SRAM enables, which the own SRAM enable test kills,
and power meets its target with little margin.

Targets
-------

Figures from run 19 (commit 0a0e677), the first whole sign-off run of release 1.3, whose only failure was the
missing record; runs 20 and 22 gave the same figures and SIGNOFF PASS, run 22 with the release bars. The targets
stand in its sign-off configuration as goals, set before its first run. SRAM timing and power rest on the kit's
abstract views, so figures that involve them are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Source
   * - Spare groups
     - about 1% of the logic cells, by registers per unit, none in a keep-out
     - 47 groups, 658 cells (1.17% of 56,252); 40 by registers, 7 for reach; 4 in the bus band's west end, where no place outside reaches
     - ``make sp_spare_check``, ``spares.rpt``
   * - Reach D (specification, section "Release 1.3")
     - <= 25 um from every logic cell and register to a group
     - 24.0 um; the check fails with every other group taken out (53.0 um)
     - ``make sp_spare_check``, ``sp_spare_check_selftest``
   * - Ties
     - <= 24 pins a tie, outputs open, clocks and scan pins tied
     - 15 pins at most; all outputs open; chains of 1.2 unchanged
     - ``make sp_spare_check``, ``sp_checks``, ``sp_tests``
   * - Cells added, removed, resized, moved
     - 658; 0; 0; 0
     - 658; 0; 0; 0
     - sign-off frozen, goals
   * - Nets routed again
     - <= 94, the new tie nets
     - 94; no wire of release 1.2 changed
     - sign-off frozen, goal; the stage compares every wire
   * - Ports, pins, pin order, outline, logic, placement, clock tree of 1.2
     - unchanged (spares excepted)
     - unchanged
     - sign-off frozen
   * - Power on the workload at TT
     - <= 95.3 mW
     - 95.281 mW (SRAMs 58.114 mW, estimate)
     - sign-off power, goal
   * - Setup at SS, both modes, 5% OCV, 20 ps uncertainty
     - >= 0
     - +9.4 ps (func), +141 ps (shift)
     - sign-off slack
   * - Hold at FF and SS, both modes
     - >= 6 ps for the top
     - +8.2 ps (FF), +25.9 ps (SS)
     - sign-off slack
   * - Clock-pin slew at TT
     - <= 60 ps
     - 52.6 ps
     - sign-off clocks
   * - Clock skew at SS, tree target of the specification
     - <= 30 ps
     - **missed: 38.6 ps**, the tree of 1.2, kept; port registers within 19.7 ps
     - sign-off clocks
   * - Fanout, SLVT share
     - <= 24; <= 32%
     - 12 (window and weight registers), 15 (ties); 0.1%
     - ``make sp_checks``, sign-off electrical
   * - Static IR drop per rail
     - <= 3%, within the block's 1.5% share
     - 1.498% (10.49 mV, VSS); see the integration notes for the chip's margin
     - sign-off ir
   * - Throughput, latency
     - 8 cycles a pixel, <= 8258 cycles
     - 8.000, 8247
     - bench ``workload``
   * - Port timing in the views
     - within the port budgets; views against 1.2
     - view checks pass; pins, die, arcs and constraints equal; largest table change 1.31 ps
     - ``make sp_view_checks``, ``make sp_compare_views``
   * - DRC, LVS, routing
     - clean
     - clean
     - sign-off drc, lvs, routing
   * - Equivalence with the resynthesized patched RTL
     - proved
     - proved
     - sign-off equiv, ``make sp_equiv``
   * - Own scripts of 1.2
     - pass
     - floorplan, pin, scan, fanout, keep-out, layer, macro, utilization and Vt checks, routed gates, scan shift through all 16 chains, four-state runs, SRAM enables, view checks: all pass
     - ``make signoff``
