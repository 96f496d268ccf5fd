Record 18: why the static drop of release 1.2 rose
==================================================

This record is an analysis of run 17's sign-off outputs. Nothing was built or run again. It reads the release
run's outputs for release 1.1 (``caiman_ddc_flag_mask``) and release 1.2 (``caiman_ddc_power_recovery``) in
the sign-off output folders of that run: the voltage and current tables of the IR check, the analysis scripts
that the check ran, the instance power table and ``report.json``. It also reads the two final DEFs. The static
drop rose from 1.3576% to 1.498% while power fell from 97.834 to 95.278 mW. The worst drop is on VSS in both
releases.

Cause: the current did not rise. The sign-off solver modelled one short piece of VSS rail differently. The
worst point is in the same place in both releases. It is the end of a 4.7 um piece of the M1/M2 rail pair at
y = 19.98 um, beside weight bank 0, which only the strap at x = 62.4 um feeds. That piece carries 42.3 uA in
1.1 and 42.2 uA in 1.2, 37.4 uA of it for bank 0's SRAM clock buffer ``clkbuf_macro_0``, which has not changed
since release 1.0. The solver read a rise of 2.94 mV along it in 1.1 and 4.12 mV in 1.2, because in 1.2 the
solver's M1 points along the rail line up with its M2 points and in 1.1 they do not.

.. code-block:: text

   1.1  drop/VDD  1.087 % (at most 3), 7.61 mV at clkbuf_leaf_4_u_mac_g_col_7__u_col__0488_ (146.016, 90.45)
   1.1  drop/VSS  1.3576 % (at most 3), 9.5 mV at clkbuf_0_u_weights__029_ (66.474, 19.98)
   1.2  drop/VDD  1.0097 % (at most 3), 7.07 mV at clkbuf_2_0__f_u_mac_g_col_2__u_col__0488_ (91.53, 79.65)
   1.2  drop/VSS  1.498 % (at most 3), 10.5 mV at clkbuf_macro_0 (66.474, 19.98)
        note: static, with ideal supplies: VDD at the 90 points of power.sources; VSS at the 66 points of power.sources
   ir/VSS.log 1.1: Total power 9.78e-02 W  Average IR drop 4.12e-03 V  Worstcase IR drop 9.50e-03 V  Percentage drop 1.36 %
   ir/VSS.log 1.2: Total power 9.53e-02 W  Average IR drop 3.90e-03 V  Worstcase IR drop 1.05e-02 V  Percentage drop 1.50 %

Where the worst drop lies
-------------------------

The VSS figure is read at one grid point, (66.474, 19.98), in both releases. Sign-off names whichever cell it
lists first at that point: the two cells it names sit on the same rail at the same x. This point is the west end
of the bank row. Bank 0 (``u_weights.u_bank0``, 5.36 mW) runs from x = 69.12 um, and the rows of cells west
of it end at x = 67.07 um. The M1 and M2 follow-pin rails at y = 19.98 run from x = 2.7 to 67.07 um, joined by
one V1 array with a 36 nm pitch. The last strap stack (M2 to M5) on this rail is at x = 62.4 um, so the 4.7 um
east of it is fed from one end only. The nearest VSS feed point, (84.7, 27.576), is 19.7 um away.

On VDD the worst point moved from a gated leaf buffer of MAC column 7 (146.016, 90.45) to a branch buffer of MAC
column 2 (91.53, 79.65), and it fell from 7.61 to 7.07 mV. At the pins of the 89,902 cells that kept their place,
the VSS drop fell by 0.20 mV on average and the VDD drop by 0.15 mV. The largest fall on VSS is 3.29 mV, on the
next rail down (y = 18.36). That rail carried the tree buffers ``clkbuf_leaf_45_clk`` and ``clkbuf_5_1__f_clk``
(31.4 uA) in 1.1 and carries 0.2 uA in 1.2. The largest rise on VSS is 1.42 mV, to 7.06 mV, beside
``clkbuf_2_1__f_clk`` in MAC column 5. On VSS, the next worst place in 1.2 is under bank 3, at 8.90 mV (1.27%). In
1.1, the next worst was under bank 2, at 9.47 mV.

The rail at the worst point
---------------------------

The cells whose VSS pin lies on this rail east of the strap, with the watts that the solver was given:

====================================  ====================  =========  =========
cell                                  type                  1.1, uW    1.2, uW
====================================  ====================  =========  =========
``clkbuf_macro_0``                    BUFx12f               26.35      26.19
``u_layer1.out_job[11]``, ``[12]``    SDFHx1                3.27       3.25
``clkbuf_0_u_weights__029_``          BUFx12f (1.1 only)    0.01
``hold29849``, ``hold29861``          HB1xp67 (1.2 only)               0.07
all, as current at 0.7 V                                    42.34 uA   42.16 uA
====================================  ====================  =========  =========

==============================  ======  ======
VSS at the pin, mV              1.1     1.2
==============================  ======  ======
x = 62.073 (west of the strap)  6.418   6.077
x = 62.532                      6.561   6.371
x = 63.855                      7.560   7.877
x = 65.313                      8.735   9.650
x = 66.474 (worst point)        9.503   10.486
==============================  ======  ======

The rise of 0.983 mV is two parts. At x = 62.532 the drop fell by 0.190 mV, since the region draws less current.
East of that point the solver's rise grew from 2.942 to 4.115 mV (+1.173 mV) for the same current.

The current tables show why. In 1.1 the solver's points on M1 lie halfway between its points on M2, so each V1
link joins points 0.108 um apart. These links carry 14.6 uA each along the rail, in parallel with the metal.
That makes the rail read 18.3 ohm/um. In 1.2, from x = 62.73 to 65.11, the M1 and M2 points line up. The links
there carry nothing, and M1 (16.70 uA) and M2 (25.45 uA) read 27.9 ohm/um. That is what the two rails give in
parallel with the script's own resistances (M1 1.268 and M2 0.832 ohm/sq, 18 nm wide: 70.4 and 46.2 ohm/um).
Two metals side by side cannot conduct better than that, so the 1.1 reading is too low. In the last 1.2 um of
the 1.2 rail, the M1 and M2 points are 36 nm apart, and that stretch reads 21.6 ohm/um.

A separate ladder model of the same rail gives a rise of 4.53 mV in 1.1 and 4.52 mV in 1.2 from x = 62.532 to
the worst pin. This model has M1 and M2 linked at every V1 cut, with the script's resistances and the cells'
currents (``stub.py`` in the scratch folder). Across the whole VSS grid, 9 in 10 V1 links in both meshes join
points at different x (195,041 of 217,553 in 1.1; 195,619 of 217,847 in 1.2).

Only one placement on this rail changed between the releases. In 1.1 the slot at x = 65.988 to 66.960 on row 67
held ``clkbuf_0_u_weights__029_`` (BUFx12f, 0.01 uW). In 1.2 the rebuilt tree made that buffer a BUFx8 two rows
up, at (66.20, 21.06). Hold repair and fill put two HB1xp67 cells and four fill cells in the empty slot.
Every other cell on the rail kept its place. The solver's M1 points moved along the whole 4.7 um piece. The
rule by which the solver places its points was not read.

Current by cell group around the point
--------------------------------------

These are the solver's watts, summed over the cells whose outline overlaps a square centred on the worst point.
The SRAMs include their 1.2 mW adder. Groups follow ``eco/power_recovery/breakdown.py``, with registers taken by
cell type. ``clkbuf*`` is the clock tree.

==================  ================  ================  ================  ================
group               +-5 um, 1.1       +-5 um, 1.2       +-20 um, 1.1      +-20 um, 1.2
==================  ================  ================  ================  ================
clock tree buffers  7, 0.073 mW       4, 0.046 mW       83, 0.353 mW      81, 0.357 mW
registers           64, 0.040         64, 0.039         1,078, 0.709      1,078, 0.702
repair buffers      20, 0.018         20, 0.015         659, 0.764        658, 0.689
hold buffers        8, 0.000          15, 0.000         227, 0.002        226, 0.002
logic               59, 0.006         59, 0.005         1,995, 0.541      1,992, 0.525
SRAMs               bank 0, 5.363     bank 0, 5.362     2, 10.724         2, 10.721
all                 5.499             5.467             13.093            12.998
==================  ================  ================  ================  ================

Clock buffers do not gather near the point. Within 2 um they fell from 4 to 2 (0.048 to 0.026 mW), and within 10
um from 29 to 18 (0.097 to 0.067 mW). The new leaves nearby are BUFx8s of about 20 uW (``clkbuf_leaf_85_clk``,
``clkbuf_leaf_70_clk``) against about 12 uW for the old BUFx8 leaves. None of them is on the worst rail. The
largest change near the point is the repair buffers after RVT and size recovery: -0.074 mW within 20 um.

Peak current and distribution
-----------------------------

Over the whole block, current spread out rather than gathered:

=======================================  =========================  =========================
figure, outside the SRAMs                1.1                        1.2
=======================================  =========================  =========================
clock tree buffers                       967, 6.488 mW              897, 5.300 mW
of them BUFx12f (9 are SRAM leaves)      517                        86
leaf buffers, mean power                 720, 6.77 uW               700, 5.96 uW
largest cell                             28.02 uW, BUFx12f leaf     27.39 uW, BUFx8 branch
cells over 20 uW / over 10 uW            88 / 375                   46 / 274
clock buffers, 90th percentile           19.06 uW                   16.27 uW
densest 5 um tile                        0.202 mW                   0.189 mW
5 um tiles over 0.1 mW                   191                        167
=======================================  =========================  =========================

Sign-off version and definition
-------------------------------

Both runs report ``signoff 1.6d`` and were run in the same ``make signoff`` of run 17 with the same OpenROAD. With
the per-instance watts and the folder names left out, ``ir/VDD.tcl`` and ``ir/VSS.tcl`` are identical between 1.1
and 1.2, and between 1.0 and 1.1. That covers the layer resistances, the 90 VDD and 66 VSS M9 feed points and the
solver command. The watts lists hold 57,112 and 56,267 instances and add up to 97.834 and 95.278 mW, the runs'
``power_mw``. The SPECIALNETS of the two final DEFs are identical. The older sign-off outputs in ``build/signoff``
(working-tree runs without the release bars) give the same figures at the same points. The figure's definition did
not change: it is the worst pin voltage over 0.7 V.

Maps
----

``r18_ir_VSS_1_1.png`` and ``r18_ir_VSS_1_2.png`` (and ``r18_ir_VDD_1_1.png``, ``r18_ir_VDD_1_2.png``) were drawn
by ``flow/ir_map.py`` with 0.5 um bins, as ``make ir_maps`` does. The script scales each map to its own worst
drop, and has no option to set the scale. Full red is therefore 9.5 mV in the 1.1 VSS map and 10.5 mV in the
1.2 VSS map. The 1.2 map looks cooler everywhere but at the west end of the bank row. Maps on one scale would
need an option in ``ir_map.py`` that gives the drop for full red in mV, for example a sixth argument.

Before and after
----------------

==============================================  ==================  ==================
figure                                          1.1 (run 17)        1.2 (run 17)
==============================================  ==================  ==================
power on the workload                           97.834 mW           95.278 mW
clock tree buffers and wires                    6.488 mW            5.300 mW
worst VSS drop, sign-off                        9.503 mV, 1.3576%   10.486 mV, 1.498%
its place                                       (66.474, 19.98)     (66.474, 19.98)
average VSS drop                                4.12 mV             3.90 mV
worst VDD drop                                  7.61 mV, 1.087%     7.07 mV, 1.0097%
current on the rail east of x = 62.4            42.34 uA            42.16 uA
solver's rise along it, from x = 62.532         2.942 mV            4.115 mV
solver's rail resistance, middle of the piece   18.3 ohm/um         27.9 ohm/um
rise in the ladder model (36 nm links)          4.53 mV             4.52 mV
next worst VSS place                            9.47 mV (bank 2)    8.90 mV (bank 3)
==============================================  ==================  ==================

Two readings follow, by hand and not by sign-off. On 1.1's mesh the 1.2 point would read about 9.30 mV
(1.33%): 6.371 mV plus 1.1's rise scaled to 1.2's current. With the piece of rail modelled at every V1 cut, it
reads about 10.9 mV (1.56%) in 1.2 and 11.1 mV (1.58%) in 1.1, taking the solver's own voltage at x = 62.532 as
the base.

Not checked
-----------

No solver run was made to confirm the mesh effect: not on a finer mesh, not with the cells on this rail moved,
and not with a strap added. The solver's rule for placing its points was not read. The other rails' pieces east
of their last strap were not measured, so the ladder reading covers this rail only. Current density,
dynamic drop and other corners were not looked at. The SRAM power, and with it the base voltage near the bank
row, rests on the fakeram Liberty plus 1.2 mW a macro, which is an estimate.
