Runs 53 to 55: release 1.5, the 1.47 GHz tree balanced on release 1.4
=====================================================================

Release 1.5 was built from the plan of the specification, section "Release 1.5", whose study ran on release 1.4's
final database before any layout run (``make tr_study``). Its goals stood in ``signoff/caiman_ddc_tree.toml``
before run 53. The first attempt met every goal, so no further attempt was needed.

Study
-----

The skew measure of run record 43 on release 1.4 read 38.6 ps at SS and 27.5 ps at TT, as sign-off does. The
study ran the timer's balance on release 1.4's final database and its sign-off extraction, without touching
the layout, in six variants:

.. list-table::
   :header-rows: 1

   * - Variant
     - Spread at SS
     - Cells changed (width changes)
     - Worst setup SS, hold FF after
   * - flavour only, no guard (the plan)
     - 27.3 ps
     - 12 (0)
     - -4.1 ps, 5.6 ps (two setup and four hold endpoints to mend)
   * - sizes and flavour, no guard
     - 24.0 ps
     - 24 (14)
     - setup met, 4.5 ps (three hold endpoints)
   * - flavour, guard setup 5 ps and hold 7 ps (also with setup -8, hold 6.5)
     - 30.8 ps
     - 9 (0)
     - 11.9 ps, 7.9 ps
   * - sizes and flavour, same guards
     - 32.2 ps
     - 6 (2)
     - 11.9 ps, 7.9 ps
   * - flavour, then sizes, guard setup -8, hold 6.5
     - 29.0 ps
     - 13 (2)
     - 11.9 ps, 7.4 ps

Every change the search takes is on the late side: the first, ``clkbuf_leaf_33_clk`` to LVT, takes 2.8 ps
off at once but moves the launch of the configuration's staging words earlier, so a guard on hold at FF
refuses it and the search ends above 30 ps. Hold is release 1.4's tightest figure (+8.2 ps at FF) and the
registers concerned are joined Q to D, so the plan lets the balance cross the hold target and mends the
endpoints afterwards with buffers.

Run 53
------

Run 53 is ``signoff run signoff/caiman_ddc_tree.toml -j 7 --record`` on the layout of commit 11688ea:

.. code-block:: text

   ERROR frozen       0 of 1 items passed
           error run: ... final.v:91613: ERROR: Cannot add cell `\tree_hold_0' because a signal with the same
           name was already created
   FAIL  parasitics   0 of 3 items passed
           fail SS: 4 of 62951 loaded nets have no or partial parasitics (unrouted or open?): tree_hold_0, ...
   SIGNOFF FAIL caiman_ddc_tree (not signed off): 19 passed; failed: gatesim, equiv, rtl, structure,
   crossings, frozen, power, ir, parasitics, goals

Each hold buffer's output net had the buffer's own name, which a Verilog netlist cannot hold, so every check
that reads the netlist stopped and the SPEF's names for those nets did not resolve. The nets are now named
``tree_hold_N_data``. Its rows in ``runs/signoff.csv`` were not kept.

Run 54
------

Run 54 is the same command on commit 15c4c39, and recorded the figures:

.. code-block:: text

   FAIL  frozen       6 of 7 items passed
           fail listed: 5 frozen.except names that match no change: FILLER_10_2549, FILLER_182_2855, ...
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  goals        11 of 11 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL caiman_ddc_tree (not signed off): 28 passed; failed: frozen

Sign-off does not count fill as placement, so the five fill cells under the hold buffers need no entry; the
``except`` list was taken out of the configuration and ``signoff run --only frozen`` then passed (6 of 6).
Every other check and goal passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run 25)
     - Release 1.5 (run 54)
   * - Clock skew at SS (goal 30 ps); at TT by ``make skew``
     - 38.6 ps; 27.5 ps
     - 27.4 ps; 21.6 ps
   * - Port registers within
     - 19.8 ps
     - 14.1 ps
   * - Mean clock arrival at SS, driven (sign-off)
     - 346.9 ps
     - 344.4 ps
   * - Setup at SS, ``func`` and ``shift``
     - +9.4 ps, +141 ps
     - +5.6 ps, +114.2 ps
   * - Hold at FF and SS (both modes)
     - +8.2 ps, +25.9 ps
     - +6.8 ps, +22.1 ps
   * - Power at TT (goal 95.3 mW); clock tree
     - 95.284 mW
     - 95.288 mW; 5.41 mW
   * - Static drop (goal 1.4%)
     - 1.272%
     - 1.272% (8.9 mV, VSS)
   * - Clock-pin slew at TT; SLVT share
     - 52.6 ps; 0.1%
     - 52.6 ps; 0.1% (69 of 56,914)
   * - Cells added, removed, resized, moved; nets routed again (goals 30, 24, 460, 0, 12)
     - 0, 0, 0, 0; 32
     - 4, 0, 108, 0; 8

The stage's report (``reports/tree.rpt``) names every change. The balance took 12 tree cells to LVT in the
order of the study: ``clkbuf_leaf_33_clk``, ``clkbuf_3_2__f_clk``, ``clkbuf_3_1__f_clk``, the gate of
``u_config.g_l1_requant[2]``, ``clkbuf_3_3__f_clk``, the gate of ``u_config.g_l2_requant[2]``,
``clkbuf_3_0__f_clk``, the gate of ``u_config.g_l1_requant[3]``, ``clkbuf_leaf_12_clk``, the gates of
``u_mac.g_col[2]``'s pipe and ``u_mac.g_col[4]``'s hold, and ``clkbuf_4_0__f_clk`` (38.6 to 27.3 ps by the
timer). Setup took two full adders to LVT (``u_layer3._2769_`` for ``product_sum_q[27]``, ``_2795_`` for
``[29]``). Of the 436 LVT logic cells with 100 ps of setup slack or more, 94 kept it in RVT and took RVT (31
INVx1, 12 FAx1, 11 AO32x1 and smaller groups); the plan had expected about 400, since it counted the slack
before the change rather than after. Four BUFx2 went in front of ``u_config.g_work[0].copy_n[70]``,
``copy_n[313]``, ``copy_n[238]`` and the scan input of ``u_config.g_l2_requant[7].word_q[8]``, on fill within 0.9 um
of the register (Manhattan distance between origins); five fill cells were taken off and six put back, and the eight nets of the buffers
(``_00460_``, ``_00553_``, ``_00554_``, ``_00574_`` and ``tree_hold_0_data`` to ``tree_hold_3_data``) were routed
with every other wire held, with no router, antenna or wiring violation. The flow's estimate of power at TT
reads +3.7 uW against release 1.4 (tree +5.8 uW, the rest -2.1 uW), and sign-off +3.7 uW.

Masks
-----

The GDS of releases 1.4 and 1.5 differ in the base layers where the buffers replace fill (well, fin, gate,
active, selects, local interconnect, V0), in the LVT and SDT implants of the 108 cells that changed flavour,
and in M1 to M5 and V1 to V4 on the rerouted nets; M6 and above are unchanged (``eco/flags_off/mask_list.py``
on the two GDS files).

Picture
-------

``runs/r53_tree_1_5.png`` (``make tr_tree_picture``) shows both trees with the registers coloured by arrival
against the mean: the late group at the south-west (the 206 registers behind ``clkbuf_3_2__f_clk``) and the
configuration block's gates now lie near the mean; the early group at the east stays, since the search found
no change that slows it without costing more elsewhere.

Run 55
------

Run 55 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of decaf63 with an empty ``HOME``: all
seven releases rebuilt and judged with the release bars, the release run of release 1.5 among them. Every release gave SIGNOFF PASS with nothing open
and every recorded figure equal (release 1.5: 19 of 19), every own check and simulation of the seven releases
passed (among them release 1.5's routed gates, equivalence, scan shift, four-state runs, SRAM enables, view
checks, views against 1.4, spare check and rail model), in 106 min 50 s with the layouts in 13 min 26 s.
``.ci/run`` from a clean clone of decaf63 with an empty ``HOME`` passed beside it in 26 min 1 s.
