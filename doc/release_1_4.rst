CAIMAN-DDC release 1.4
======================

Release 1.4 is release 1.3 with one control bit, ``FLAGS_OFF`` (bit 10 of ``CORE_STATUS``), which turns
``score_flag`` off for every score while the scores keep streaming, and with a VSS feed that brings the static
drop back inside the block's share. Both are made in metal and vias alone on the routed and filled layout of
release 1.3: no cell is added, removed, resized or moved, and no base layer changes. Releases 1.0 to 1.3 stay
as they are, buildable and signed off by ``make signoff``.

The release commit is 65a9a0a. Its release run is run 25 in the run records: ``signoff run
signoff/caiman_ddc_flags_off.toml --release`` on a clean checkout, SIGNOFF PASS with nothing open and all 19
recorded figures equal to those of run 24, which recorded them on a clean checkout of e90e0d3.

The change
----------

A calibration swath, whose scores are collected to fit the coefficients, and a slice that the tool has taken
out of service need no flags. Release 1.1 could only mask them class by class, with 256 coefficient writes.
Now one write of 0x0000_0400 to ``CORE_STATUS`` turns every flag off, lost pixels included, and a write of 0
turns them on again. A write with bit 11 set is refused as in release 1.3, so a register sweep of all ones
changes nothing. A core reset clears the bit, and a fabric reset keeps it. The CAIMAN-DDC interface, section
"Flags off", gives the bit's cases, the score from which a write holds and the accesses right after each
reset, and the specification, section "Release 1.4", gives the netlist change, the new paths and the feed.

.. list-table::
   :header-rows: 1

   * - Change
     - Where
   * - RTL, model and bench as patches on a copy, after the patches of release 1.1; the frozen sources stay
     - ``eco/flags_off/rtl.patch``, ``model.patch``, ``tb.patch``
   * - 14 spares of groups 2, 3 and 37 wired up as the plan gives, their ties cut; the register on the
       nearest ``clk`` leaf and at the end of scan chain 5
     - ``eco/flags_off/plan.txt``, ``flags_off.tcl``
   * - A VSS stack from the M2 rail at y = 19.98 um to the M6 stripe at y = 18.333 um, on free tracks at
       x = 66 um
     - ``eco/flags_off/grid.tcl``
   * - 31 signal nets routed with every other wire of release 1.3 held as a fixed shape; final stage, GDS and
       views by the scripts of release 1.0, with no fill stage
     - ``eco/flags_off/flags_off.mk``
   * - Own checks: the spare check reports the spares taken and the reach of those left, the mask list, the
       finer rail model, the bench on the RTL of release 1.3, the bit known after reset in four states
     - ``eco/spares/check_spares.py``, ``eco/flags_off/``, ``tests/``

Masks
-----

``make fo_mask_list`` compares the GDS of releases 1.3 and 1.4 layer by layer. No base layer differs, and the
fix needs these 13 masks:

.. list-table::
   :header-rows: 1

   * - Mask
     - Why
   * - M1, V1
     - the router's pin access vias at the spares and the cells whose pins moved
   * - M2, V2, M3, V3, M4, V4, M5
     - the new nets and the rerouted ones, and the VSS feed
   * - V5, M6, V6, M7
     - the long net from the register to the scorer, and the feed's via onto the M6 stripe

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (runs 23 to 25)
     - Release 1.3 (run 22)
   * - Cells added, removed, resized, moved; nets routed again
     - 0, 0, 0, 0; 32 (31 of the plan and VSS)
     - 658, 0, 0, 0; 94
   * - Spares taken; reach of those left
     - 14; 24.0 um for every kind (D = 25 um)
     - none; 24.0 um
   * - Power on the workload at TT (target 95.3 mW)
     - 95.284 mW
     - 95.281 mW
   * - Setup at SS, ``func`` and ``shift``
     - +9.4 ps, +141 ps
     - +9.4 ps, +141 ps
   * - Hold, both modes
     - +8.2 ps at FF, +25.9 ps at SS
     - the same
   * - Clock skew at SS (target 30 ps); port registers
     - 38.6 ps, missed; 19.8 ps
     - 38.6 ps, missed; 19.7 ps
   * - Static drop, worse rail, sign-off; finer rail model
     - 1.272% (8.9 mV, VSS); 1.267%
     - 1.498% (10.49 mV, VSS); 1.558%
   * - Signal wire; vias
     - 406,557 um; 559,020
     - 406,231 um; 558,854
   * - Scan chains
     - 13 of 770 and 2 of 769 on ``clk``, 246 on ``hclk``
     - 12 of 770 and 3 of 769, 246
   * - Throughput, latency
     - 8.000, 8247 cycles
     - the same

What changes for the chip
-------------------------

Pins, die, timing arcs and hand-off constraints are those of release 1.3. ``scan_out[5]`` now comes from the
new register, so its clock to output grows by 94.6 ps at SS; every other Liberty table moves by 1.5 ps at most.
The LEF abstract gains obstructions on M3 to M7. A driver written for release 1.3 runs unchanged. The chip can
take the block at its 1.5% share of static drop again. The CAIMAN-DDC integration notes, section "Release 1.4",
give the details.

Known limits
------------

The clock tree misses the specification's skew target of 30 ps as in releases 1.2 and 1.3 (38.6 ps at SS);
setup and hold are met at both corners with OCV. Power meets its target by 0.016 mW. The other rail ends west
of the bank row past the strap at x = 62.4 um read up to 1.27% by the finer model, within the share, and are
not fed. SRAM figures are estimates from the kit's abstract views.
