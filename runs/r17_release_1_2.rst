Run 17: release 1.2, SIGNOFF PASS with the release bars
=======================================================

Commit f55e690, checked out clean beside the working copy with an empty build folder and an empty ``HOME``,
built and judged by ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release``. The sequence rebuilt releases 1.0,
1.1 and 1.2 to GDS and views, ran every own script of the three, and then the whole sign-off run of each, the
newest first, in 113 minutes. The layouts and own scripts took 32 minutes and the sign-off run of release 1.2
31 minutes.

Sign-off of release 1.2
-----------------------

.. code-block:: text

   signoff 1.6d: caiman_ddc_power_recovery (block, asap7)
   PASS  lock 2 of 2, placement, grid, size, structure, design, crossings, parasitics, electrical
   PASS  frozen       5 of 5 items passed
   PASS  slack 42 of 42, corners, lvs, bench 16 of 16, coverage, equiv 6 of 6, macros, power, routing, rtl, ir
   PASS  gatesim 24 of 24, drc, exceptions, constrained, clocks 16 of 16, sdc, mutants
   PASS  goals        6 of 6 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS caiman_ddc_power_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure equals run 16's: power 95.278 mW (58.114 mW in the SRAMs, an estimate; 37.164 mW outside them),
setup +9.4 ps at SS, hold +8.2 ps at FF and +25.8 ps at SS, clock-pin slew 52.6 ps at TT, skew at the port
registers 19.7 ps, static drop 1.50%. The rebuilt layout is that of run 16.

Own scripts
-----------

All passed on release 1.2: the floorplan, pin, scan, fanout, keep-out, layer, macro, utilization and Vt checks,
the routed-stage gates in both modes, equivalence with the patched RTL, scan shift through all 16 chains, the
four-state runs of the RTL and the netlist, the four-state bench runs, the SRAM enable test in all twelve runs,
the view checks and the comparison of the views with release 1.1 (pins, die, arcs and constraints equal, 1,488
Liberty tables at SS sampled at other points, clock insertion up to 25.2 ps later at SS). The own scripts of
releases 1.0 and 1.1, the model tests and their self-tests passed as well.

Releases 1.0 and 1.1
--------------------

The sign-off run of release 1.0 followed and gave SIGNOFF PASS with the release bars (record 19 of 19, in about 25
minutes), as in runs 7, 8 and 10. The sign-off run of release 1.1 then gave SIGNOFF PASS with the release bars as well
(record 19 of 19), as in runs 9 and 10, and ``make signoff`` ended with ``signoff: passed`` after 113 minutes in
all.
