CAIMAN-DDC release 1.1
======================

Release 1.1 adds the flag mask of a region class to the CAIMAN-DDC slice. Bit [63] of a coefficient entry,
reserved and written 0 in release 1.0, now keeps scores of that class from being flagged on their value, while
a lost measured pixel is still flagged. A host that writes 0 to the bit sees release 1.0 exactly. The CAIMAN-DDC
interface gives the field and its cases in the section "Coefficient table".

The change was made as an engineering change order on the signed-off layout of release 1.0, which stays
buildable and signed off as it was: its RTL, model, testbench, constraints and flow scripts are not edited. The
ECO adds two cells and moves none. The release commit is bc3b2ee. Its release run is run 10 in the run records: ``make signoff`` with
the release bars from a clean checkout rebuilt release 1.0 and the ECO, ran every own script on both and gave
SIGNOFF PASS for both with nothing open, in 69 min for the whole sequence.

What the ECO holds
------------------

.. list-table::
   :header-rows: 1

   * - Part
     - Where
   * - RTL, reference model and testbench changes, as patches that make applies to a copy under ``build/``
     - ``eco/flag_mask/rtl.patch``, ``model.patch``, ``tb.patch``
   * - The design as sign-off reads it (the patched copy)
     - ``eco/flag_mask/design.json``
   * - The ECO stage on the routed database of release 1.0
     - ``eco/flag_mask/eco.tcl``
   * - Make targets (``eco_src``, ``eco_synth``, ``eco_route``, ``eco_views``, the checks and tests)
     - ``eco/flag_mask/eco.mk``, ``eco/flag_mask/views.mk``
   * - Sign-off configuration, with the same locked limits and a ``[frozen]`` table
     - ``signoff/caiman_ddc_flag_mask.toml``

The patched RTL is synthesized with the settings of release 1.0. That netlist is the reference of the
equivalence check and names the new register, ``u_scorer.coef_q[63]``. The ECO stage opens the routed database
of release 1.0, adds the mask register (a scan flip-flop on its neighbour's clock leaf) and one NAND2 in front of
``u_scorer.limit_off_q``, places both on free sites with every cell of release 1.0 locked, stitches the register
into chain 10 and routes the eight nets whose pins changed. Fill, the final database, the GDS and the views then
come from the scripts of release 1.0, run in the ECO's own folder ``build/caiman_ddc_flag_mask/``.

Figures
-------

.. list-table:: Release 1.1 figures (run 10, equal to run 9)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.0 (run 7)
   * - Cells added, removed, moved; nets routed again
     - 2, 0, 0; 8
     - 
   * - Setup slack at SS, ``func``
     - +13.5 ps
     - +13.5 ps
   * - Hold slack, both modes
     - +9.5 ps at FF, +28.5 ps at SS
     - the same
   * - Throughput, latency
     - 8.000 cycles a pixel, 8247 cycles (limit 8258)
     - the same
   * - Power on the workload at TT
     - 97.8 mW, of which 58.1 mW in the SRAMs (estimate)
     - 97.8 mW
   * - Coverage, lines and branches
     - 99.8%, 99.4%
     - 99.8%, 99.4%
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The mask register and its gate sit on the paths of ``limit_off_q``, whose setup slack went from +257 ps to
+254 ps and hold slack from +39 ps to +32 ps in the flow's own timing. Every other figure that sign-off records
is within 0.1% of release 1.0's.

What changes for the chip
-------------------------

The pins, the die, the hand-off constraints and the set of timing arcs are those of release 1.0. The LEF
abstract differs only in its routing obstructions on M3 to M7 near the new cells, and no Liberty table value
moves by more than 0.03 ps. Chain 10 holds one more flip-flop (770) and no longer inverts. The CAIMAN-DDC
integration notes list the views of release 1.1 and the comparison.

Known limits
------------

The limits of release 1.0 stand: the SRAM figures are estimates from the kit's abstract views, and the sign-off
mutation check counts the two survivors that change only SRAM enables, which the own SRAM enable test kills. No
mutant of either draw that the bars count fell in the new logic, so the mask's own coverage rests on the six
bench runs that fail on the release 1.0 RTL.

Targets
-------

Figures from run 10 (commit bc3b2ee), equal to those of run 9: the record check compared 19 figures. The ECO's
own targets stand in its sign-off configuration as goals, set before its first run. SRAM timing and power rest
on the kit's abstract views, so figures that involve them are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Source
   * - Cells added by the ECO
     - 2 (mask register, NAND2)
     - 2
     - sign-off frozen, goal
   * - Cells removed, cells moved
     - 0
     - 0, 0
     - sign-off frozen, goals
   * - Nets routed again
     - 8 (6 changed, 2 new)
     - 8
     - sign-off frozen, goal
   * - Pins, pin order, outline, placement, clock tree of 1.0
     - unchanged (the new sink listed)
     - unchanged
     - sign-off frozen
   * - Setup at SS, hold at SS and FF, both modes
     - >= 0; hold >= 6 ps for the top
     - +13.5 ps; +9.5 ps (FF), +28.5 ps (SS)
     - sign-off slack
   * - Equivalence, ECO netlist against the resynthesized patched RTL
     - proved
     - proved
     - sign-off equiv, ``make eco_equiv``
   * - Scores against the patched model, mask cases included
     - bit-exact
     - 12 of 12 runs pass; 6 fail on the 1.0 RTL
     - sign-off bench, gatesim
   * - Coverage of the patched RTL, lines and branches
     - >= 90%
     - 99.8%, 99.4%
     - sign-off coverage
   * - Mutants caught, all and control
     - >= 85%, >= 70%
     - 96.7%, 95% (the two survivors of 1.0)
     - sign-off mutants
   * - Throughput, latency
     - 8 cycles a pixel, <= 8258 cycles
     - 8.000, 8247
     - bench ``workload``
   * - Views against release 1.0
     - pins, arcs and constraints equal
     - equal; tables within 0.03 ps
     - ``make eco_compare_views``
   * - Own scripts on the ECO layout
     - pass
     - floorplan, pin, scan, fanout and Vt checks, routed gates, scan shift through all 16 chains, four-state runs, SRAM enables, view checks: all pass
     - ``make signoff``
   * - Power on the workload at TT
     - 
     - 97.8 mW (SRAMs an estimate)
     - sign-off power
