Run 12: a leaner clock tree and hold repair with delay cells
============================================================

The first attempt of release 1.2 answers the two largest causes of run 11 that the layout owns. The clock tree
and the hold buffers of release 1.1 come out of its routed database, every wire goes, and the tree is built
again on the same placement with leaves aimed at 80 ps at the slow corner, 64 registers at most a leaf and
buffers from BUFx4 to BUFx12f. Hold repair may use the kit's delay cells (HB1 to HB4), which the flow of release
1.0 bars with the other thin cells. Routing then follows with the stage scripts of release 1.0
(``eco/power_recovery/clock_tree.tcl``, then global route to final in ``build/caiman_ddc_power_recovery``).

The first try hung each SRAM's clock leaf buffer on the nearest new leaf of any clock. Some took a leaf of a
gated branch or of the other clock, and the paths to and from the SRAMs missed by up to 497 ps (TNS -165 ns
after the tree). The stage now keeps each SRAM leaf on the clock net it came from and takes the nearest leaf
under that net, as release 1.0 does.

The settings of this run differ from those released: leaves up to BUFx12f at 80 ps, no spacing rule on the
clock nets, no recovery stage, and repairs free to rebuild logic. Sign-off on the routed layout with
``--only timing,power``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  power        4 of 4 items passed
   PASS  clocks       16 of 16 items passed
   figures: power_mw=95.879 setup_slack_ns=0.012462 hold_slack_ns=0.007768

============================  ==========  ==========  ========
figure                        1.1 run 10  this run    change
============================  ==========  ==========  ========
power, mW                     97.834      95.879      -1.955
SRAMs, mW (estimate)          58.116      58.112      -0.004
clock tree and wires, mW      6.488       5.382       -1.105
hold buffers, mW              1.077       0.233       -0.844
hold buffers                  3,688       2,439       -1,249
clock tree buffers            967         594         -373
setup at SS (func), ps        +13.5       +12.5
hold at FF, ps                +9.5        +7.8
clock slew at TT, ps          27.4        50.4        (limit 60)
skew at port registers, ps    11.9        27.7        (limit 30)
============================  ==========  ==========  ========

The tree's own power fell by 1.1 mW and the delay cells took 0.8 mW off the hold buffers, as the breakdown
foresaw. The rest of the logic stayed within 0.1 mW. The layout met every timing check, but the slower edges
took most of the room left in clock slew and in the skew at the port registers, so the leaves can't be slowed
much further. The target needs another 0.6 mW.
