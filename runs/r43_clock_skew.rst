Runs 43 to 52: the grade's clock tree brought to the skew target
================================================================

Release 2.0 (runs 40 and 41, run record 26) met every figure at 625 ps but the specification's clock-tree
target: sign-off read 36.8 ps of clock skew against 30 ps. These runs find where the skew arises, fix it
there, and sign the grade off. Times are in ps at SS unless a corner is named; "sign-off measure" is the
project's own measure below, "sign-off" the sign-off command itself.

The measure
-----------

``clock_skew_ns`` is one of sign-off's timing figures (``signoff help timing``). Its timing report
(``timing/func/SS/sta.tsv`` of the run) lists one ``sink`` row for each register clock pin with its clock
and arrival. On run 41 the latest ``clk`` sink less the earliest gives 0.036755 ns, the figure exactly, at SS
in mode ``func`` (``shift`` gives the same); TT and FF give 27.4 and 21.7 ps and are not counted. The sinks
are the 11,551 clock pins of flip-flops on ``clk``: the 248 registers of ``hclk`` are counted apart (5.1 ps),
and the 15 SRAM clock pins, the 97 clock gates and the 102 spare flip-flops, whose clocks are tied, are no
sinks. A sink's arrival is the mean of its early and late arrival, the middle of the 5% derates.

``flow/clock_arrivals.tcl`` writes the same arrival for every register of a saved stage, at one corner and
with placement, global-route or extracted parasitics; ``flow/clock_skew.py`` reports the skew, the branches
and the paths. Read with the router's own extraction, the final layout of run 40 gave 36.16 ps and single
registers up to 4.7 ps off sign-off's; the router's older extraction versions did no better (36.10 ps). The
router's extraction is not sign-off's: sign-off extracts the final DEF with OpenROAD's extractor, the kit's
rules and the kit's via resistances (``set_layer_rc -via``). Without the via resistances that extraction
read every register 1.3 to 9.3 ps early. ``flow/extract_def.tcl`` extracts the DEF so, and ``make skew``
runs the whole measure:

.. list-table::
   :header-rows: 1

   * - Layout
     - Sign-off measure
     - Sign-off
   * - Release 1.0 (its final DEF as ``make views`` builds it)
     - 22.6 ps
     - 22.8 ps (run 7)
   * - Run 39 (the grade without the VSS strap)
     - 32.3 ps
     - 32.2 ps
   * - Run 40
     - 36.82 ps; every register within -0.02 and +0.25 ps of sign-off's sink row
     - 36.755 ps (run 41)
   * - Run 49 (below)
     - 18.1 ps
     - 17.9 ps
   * - Run 50 (below)
     - 17.6 ps
     - 17.5 ps

``make skew_selftest`` sees the measure fail on a table with an arrival that is no number, on a report
whose skew is 2.5 ps off, and on one without the figure.

Diagnosis of run 40
-------------------

Run 43 rebuilt run 40's clock tree stage from the committed files with ``TREE_SNAPSHOTS=1``; its
``4_1_cts.odb`` came out byte for byte as run 40's. The snapshots hold the database after each step of the
stage that may touch the tree, and ``make skew_stages`` measures each with the parasitics that its stage
times with, then the stages behind it:

.. list-table:: Skew of ``clk`` after each step (run 43, sign-off measure)
   :header-rows: 1

   * - Step
     - What it touches
     - Parasitics
     - Skew at SS
     - Mean at SS
   * - The tree builder's own estimate (CTS-0901)
     - 473 leaves, 627 buffers, path depth 7 to 9
     - its own
     - 15.7 (364.2 to 380.0)
     - 
   * - The tree as built, SRAM leaves added
     - 
     - placement
     - 33.5
     - 362.1
   * - Port buffers kept, spare groups placed
     - cells beside the tree
     - placement
     - 33.5
     - 362.1
   * - repair_design
     - slews and loads, a few register sizes
     - placement
     - 31.4
     - 362.0
   * - Setup repair
     - register sizes (their clock pins' load)
     - placement
     - 31.4
     - 362.1
   * - SLVT swap and recovery
     - none: clock cells and flip-flops keep their flavour
     - placement
     - 31.4
     - 362.1
   * - Hold repair, detailed placement
     - none on the tree
     - placement
     - 31.4
     - 362.1
   * - Global route stage (repair, incremental routes)
     - none on the tree
     - placement / global route
     - 31.4 / 47.2
     - 362.1 / 371.3
   * - Detailed route
     - the tree's wires
     - extracted
     - 36.9
     - 348.7
   * - Hold repair on the routed layout
     - none on the tree
     - extracted
     - 36.9
     - 348.7
   * - Routed repair, two rounds; fill
     - register sizes
     - extracted
     - 36.8
     - 348.8

At TT the same steps read 24.9 (the tree as built), 23.3 (after the stage), 37.6 (global route), 27.4
(routed) and 27.3 ps (final); the builder reports no TT figure. ``make skew_stages`` writes every register's
arrival at each of these points as tables in the layout's ``skew/`` folder (``tree_*``, ``cts_*``,
``groute_*``, ``droute_*``, ``final_*``, at SS and TT); the builder gives no figure for a single register,
only its range and skew (CTS-0901). The strap of run 40 is built with the grid,
before placement, so it moved cells and the builder built another tree: run 39's builder reported 14.2 ps
and 385.0 to 399.2 ps of latency, run 40's 15.7 and 364.2 to 380.0; both read about twice as much in the
timer. The global-route estimate read 10 ps more than the routed layout and is no guide to the clock.

So the 21.1 ps between the builder's 15.7 and sign-off's 36.8 split as follows:

.. list-table::
   :header-rows: 1

   * - Cause
     - ps
   * - The builder's delay model against the timer's, on the tree as built (15.7 to 33.5)
     - +17.8
   * - repair_design's sizes in the clock tree stage (33.5 to 31.4)
     - -2.1
   * - The flow's placement estimate against extraction, on the routed netlist (31.4 to 36.9); of this,
       the kit's via resistances about +1.1 (36.82 with them, 35.73 without)
     - +5.5
   * - The routed repair and fill (36.9 to 36.8)
     - -0.1

The builder balanced the tree by a model of its own. The timer, by the libraries' tables, finds the latest
231 registers all on the eleven BUFx8 leaves under ``clkbuf_7_5__f_clk`` (south middle, x 88 to 124 um,
y 2 to 15 um), a BUFx12f that drives 18 loads: the leaves see a 66 ps edge and take 61 ps, against 39 ps for
a leaf behind a sharp edge. The earliest registers hang behind the clock gate ``u_thru_bus.u_gate_stage2``
(east, 171 of them) and on the leaves under ``clkbuf_6_23__f_clk`` (north-west). In the timer the spread lies
between branches at levels 5 to 8: their mean arrivals spread over 18 to 31 ps, while no leaf spreads over
7.4 ps. A branch behind a slow edge is the one that the builder reads too fast; with stronger cells in its
list (run 44) the timer read 18.8 ps where the builder claimed 13.0, and with the estimates of the kit's
rules (below) 27.7 where it claimed 14.6.

The paths of the earliest and the latest register, at the tree as built (placement estimate, A) and on the
routed layout (extracted, B), from ``make skew`` and ``clock_skew.py paths``; routed length beside the
rectilinear spanning length of each net's pins, an upper bound on its Steiner length:

.. code-block:: text

   earliest register u_mac.g_col[1].u_col.first_w$_SDFF_PP0_/CLK: 354.9 ps at A, 335.8 ps at B
   lvl driver              master               slew A/B    cell A/B    wire A/B   fo routed/span um vias  layers (um)
     0 clkbuf_0_clk        BUFx12f_ASAP7_75t_R  39.7/33.7   34.3/31.6   6.9/ 5.9    1  69.1/ 68.3   12  M7:46.5,M6:20.4,M5:2.0
     1 clkbuf_1_0__f_clk   BUFx12f_ASAP7_75t_R  31.8/29.2   42.9/40.4  10.1/ 9.7    4 218.1/248.1   37  M7:83.8,M6:133.0,M5:0.9
     2 clkbuf_2_1_0_clk    BUFx8_ASAP7_75t_R    68.0/64.2   61.2/58.7   2.7/ 2.5    3  59.7/ 64.3   27  M7:28.2,M6:29.5,M5:1.5
     3 clkbuf_3_5_0_clk    BUFx12f_ASAP7_75t_R  41.9/38.7   44.9/42.9   8.0/ 7.7    9  93.9/ 89.6   56  M7:16.3,M6:72.4,M5:4.3,M4:0.6
     4 clkbuf_5_15_0_clk   BUFx12f_ASAP7_75t_R  59.3/56.3   35.1/34.2   1.0/ 1.1    1  14.1/ 13.2    8  M4:12.5,M5:1.5
     5 clkbuf_6_23__f_clk  BUFx12f_ASAP7_75t_R  14.5/14.0   33.7/32.5   4.2/ 3.9    8 132.9/140.0   56  M7:60.8,M6:62.4,M5:9.3
     6 clkbuf_leaf_59_clk  BUFx8_ASAP7_75t_R    46.2/43.1   53.6/51.1   0.4/ 0.7   17  45.2/ 41.0   54  M5:21.8,M3:12.2,M4:10.3,M2:0.9
   latest register u_weights.addr_d[22]$_DFF_P_/CLK: 387.5 ps at A, 372.6 ps at B
     0 clkbuf_0_clk        BUFx12f_ASAP7_75t_R  39.7/33.7   34.3/31.6   6.9/ 5.9    1  69.1/ 68.3   12  M7:46.5,M6:20.4,M5:2.0
     1 clkbuf_1_0__f_clk   BUFx12f_ASAP7_75t_R  31.8/29.2   42.9/40.4  12.6/13.1    4 218.1/248.1   37  M7:83.8,M6:133.0,M5:0.9
     2 clkbuf_leaf_0_clk   BUFx12f_ASAP7_75t_R  71.9/69.6   48.7/47.4   2.8/ 2.8    4 107.4/109.5   26  M7:44.1,M6:57.0,M5:5.9
     3 clkbuf_3_2_0_clk    BUFx12f_ASAP7_75t_R  41.7/40.7   35.8/34.8   2.1/ 2.0    2  46.8/ 46.4   18  M6:33.2,M5:10.7,M4:2.7
     4 clkbuf_5_6_0_clk    BUFx12f_ASAP7_75t_R  23.5/22.8   32.1/31.1   3.1/ 3.3    4  72.8/ 77.9   30  M6:55.3,M7:9.7,M5:7.5
     5 clkbuf_6_21_0_clk   BUFx8_ASAP7_75t_R    32.4/31.2   38.1/37.6   0.5/ 0.4    1   3.9/  3.3    8  M4:2.7,M5:1.2
     6 clkbuf_7_5__f_clk   BUFx12f_ASAP7_75t_R  15.8/15.7   40.5/39.7   8.4/ 7.8   18 115.2/118.9  101  M6:79.8,M5:17.2,M4:13.4,M7:4.3
     7 clkbuf_leaf_104_clk BUFx8_ASAP7_75t_R    69.4/65.4   62.0/60.4   0.7/ 1.2   29  22.7/ 22.9   61  M2:12.1,M3:6.8,M4:3.9

(Layers with under 0.5 um of a net left out.) Routing kept the trunks on M6 and M7 and each net within 10% of its span;
no net detours. From estimate to route every stage got about 5% faster in cell and slew alike, since the
extracted wires load the drivers less than the estimate does, and the latest path gained 15 ps as the
earliest gained 19: the spread stays where the tree put it. The latest path is one level deeper and passes
two edges of 69 to 72 ps, the two slow stages that the builder reads too fast.

Release 1.0's tree: the builder reported 17.2 ps, the timer read 18.6 ps after the tree stage and sign-off
22.8 ps. Release 1.2's tree (kept by 1.3 and 1.4), whose leaves were built for 86 ps edges: the builder
reported 28.1 ps, the timer 37.7 ps after the tree stage, sign-off 38.6 ps. Its miss has the same cause, the
builder's reading of slow edges, on a tree that the builder already built near the target. The earlier
documents gave these figures as "at TT"; they are sign-off's, at SS (release 1.4 reads 27.5 ps at TT).

Attempts
--------

Each attempt is a whole layout of the grade in a scratch build folder, with ``TREE_SNAPSHOTS=1``, measured by
``make skew_stages``; each was judged first at global route, then on the routed layout. "Router" is the flow's
routed report with its margins (port paths 25 ps more).

.. list-table::
   :header-rows: 1

   * - Run
     - Attempt, from the diagnosis
     - Skew: tree, global route (estimate), routed
     - Result
   * - 44 (A)
     - Stronger cells for the builder: BUFx16f at the root and in its list, so that fewer stages pass slow
       edges, the builder's weak spot
     - 18.8; 29.2; 25.2 (TT 21.6), mean 319.7
     - met, but the gain was the builder's draw: in trials of the tree stage alone, a list of BUFx12f and
       BUFx16f read 26.0 at the tree, one with BUFx24 22.6. Router -2.6 ps setup, SLVT 13.6%, 3,285 hold
       cells. Not kept
   * - 45 (B)
     - The tree balanced by the timer after it is built: the branch that holds the latest registers gets a
       stronger driver, the one that holds the earliest a weaker one (``flow/clock_balance.tcl``)
     - 33.5 to 16.0; 25.9; 24.0 (TT 19.4), mean 346.8
     - met; routing still added 8 ps that the placement estimate did not see. Router -2.1 ps, SLVT 15.4%
   * - 46 (C)
     - B, with estimates that foretell extraction by the kit's rules, so that the balance sees the wires as
       they will be extracted (``estimate_from_rules``)
     - 33.2 to 23.4; 23.6; 21.0 (TT 20.4), mean 334.1
     - met; placement, global-route and extracted figures within 2.6 ps of each other. The balance ran out of
       steps at 22.9: a weaker cell overshot. Router +5.6 ps, SLVT 10.3%, 2,503 hold cells
   * - 47 (D)
     - C, with finer steps: every buffer size of the kit, clock-gate sizes, RVT to LVT for a late branch, and
       a change also kept where it narrows the registers outside a band round the median
     - 33.2 to 22.1; 21.6; 26.5 (TT 17.2)
     - worse: the balance reached 16.2, but legalizing the resized cells moved them, and the tree stood at 22.1
       before routing; routing then added 4.9
   * - 48 (E)
     - D, with a second pass over the placed tree after legalizing, and two passes over the routed tree on
       extracted parasitics ahead of the last repair, each rerouting the nets that changed
     - 33.2 to 16.5; 20.7; 21.7 routed, 18.1 after the routed passes (TT 14.4), mean 333.3
     - kept: 7 and 2 changes in the two passes over the placed tree, 23 in the first routed pass and none in
       the second; 25 cells end on a size or flavour that the builder does not use. Router +1.7 ps setup,
       +3.5 ps hold, SLVT 10.9%, 2,712 hold cells

The routed passes read the router's own extraction, which put the tree at 22.5 ps and brought it to 14.8;
the sign-off measure went from 21.7 to 18.1 ps. Attempt E is what ``grade/1600/settings.tcl`` now sets
(3e0ff3e). The global-route estimate, by which each attempt was judged first, read 10.3 ps over the routed
figure in run 40, 4.0 and 1.9 ps over it in A and B, and with the kit's rules +2.6, -4.9 and -1.0 ps in C, D
and E (against the routed tree before the routed passes): a guide to within 5 ps, no closer.

.. image:: r43_tree_1600.png
   :alt: The registers of clk coloured by their arrival against the mean, with the branch drivers and trunk,
         over the floorplan's macros: run 40 on the left, run 50 on the right.

Runs 49 and 50
--------------

Run 49 built attempt E from commit 3e0ff3e in the grade's build folder (its final DEF equals attempt E's) and
ran ``signoff run signoff/caiman_ddc_1600.toml -j 7 --record`` with the skew row out of ``signoff/pending``:
SIGNOFF PASS, clock skew 17.9 ps, setup +17.4 ps, hold +7.8 ps at FF, power 104.56 mW, drop 1.37%. But the
grade's own spare check failed: six hold buffers that the routed repair put at x = 48 um, y = 81 um, beside the
coverage buffer's SRAM, stood 25.2 to 25.8 um from the nearest group against the 25 um of release 1.3's rule.
No cell stood there when the groups were planned, so planning to 20 um (run 49b, a scratch folder) left them
exactly as far. Its recorded rows were taken back.

Run 50 is commit 97acc59: the spare plan also judges free points every 2 um outside the macros' keep-outs
(``spare_judge_pitch`` in ``grade/1600/spare_plan.tcl``; ``eco/spares/plan.py`` leaves release 1.3's plan as
it was). The tree stage is the same up to the spares, the routed passes resized 15 cells (20.6 to 16.8 ps by
the router's extraction), and the sign-off measure read 17.6 ps at SS and 16.0 ps at TT. The grade's own
checks all passed on it (floorplan and Vt checks, routed gates, equivalence, scan shift, four-state runs, SRAM
enables and their mutants, view checks, views against release 1.4, spare check: 55 groups, 770 cells, 1.37% of
the judged cells, reach 20.6 um). ``signoff run signoff/caiman_ddc_1600.toml -j 7 --record``:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  goals        6 of 6 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS caiman_ddc_1600: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Run 50 against run 41 (sign-off)
   :header-rows: 1

   * - Figure
     - Run 50
     - Run 41 (run 40's layout)
   * - Clock skew at SS (goal 30 ps)
     - 17.5 ps
     - 36.8 ps
   * - Mean clock arrival at SS, TT, FF (with the BUFx2 driver of sign-off)
     - 333.9, 234.6, 179.7 ps
     - 348.6 ps at SS
   * - Port registers, clock-pin slew at TT
     - 8.8 ps; 35.0 ps
     - 20.7 ps; 33.0 ps
   * - Setup at SS, ``func`` and ``shift``
     - +16.5 ps, +221.1 ps
     - +15.9 ps, +217.8 ps
   * - Hold at FF, TT and SS
     - +7.0 ps, +15.1 ps, +26.4 ps
     - +7.4 ps at FF, +23.6 ps at SS
   * - Power on the workload at TT (goal 107.0 mW); clock tree; SRAMs (estimate); leakage
     - 105.50 mW; 6.74 mW; 61.39 mW; 2.03 mW
     - 105.30 mW; 6.87 mW; 61.41 mW; 2.02 mW
   * - Static drop (goal 1.5%), VSS and VDD
     - 1.42% (9.96 mV), 1.31%
     - 1.38% (9.6 mV), 1.22%
   * - Cell area; placed cells; utilization
     - 9,315.4 um\ :sup:`2`; 56,869; 68.4%
     - 9,401.7 um\ :sup:`2`; 58,332; 68.8%
   * - SLVT share; hold cells
     - 18.1% (10,300 cells); 2,704
     - 14.7% (8,566 cells); 3,390
   * - Signal wire
     - 397,775 um
     - 407,965 um
   * - Coverage; mutants; DRC, LVS, routing, equivalence
     - 99.8%, 99.4%; 96.7%, 95%; clean, proved
     - the same

Clock power fell from 6.87 to 6.74 mW with the balanced tree (18 cells on a size or flavour that the builder
does not use: 14 of them LVT, three BUFx10 and one ICGx2). The estimates by the kit's rules read the routed
wires closer, so the repairs added fewer hold cells (2,704 against 3,390) but more SLVT (18.1% against 14.7%,
under the 32% limit), which the leakage shows. Hold at FF, +7.0 ps, keeps 1.0 ps over the 6 ps that the top
needs; the drop, 1.42% on VSS, keeps 0.08 points under the goal, at ``clkbuf_1_0__f_clk``.

.. image:: r43_layout_1600.png
   :alt: The routed layout of run 50 (make gr_picture, reduced to 32 colours).

Views
-----

``make gr_views`` wrote the views of run 50; ``make gr_view_checks`` passed, and ``make gr_compare_views``
against release 1.4 found the die, all 701 pins and the 1,398 arcs a corner equal, with the constraints
differing by the period (613 of 2,394 lines of ``func``, 8 of ``shift``). Against the views of run 40 (built
again in run 42 from 46f2dbc), ``flow/handoff/compare_releases.py`` finds die, pins and arcs equal and the
constraints different only in the reference register of the port budgets, which the new tree's mean arrival
picks: ``u_scorer.booth_b_q[0]`` in place of ``u_mac.g_col[7].u_col.product_q[100]`` for ``clk``. The largest
Liberty changes that the new tree brings, at SS (TT, FF): clock insertion 28.1 ps (20.6, 14.2), input hold
81.3 ps and input setup 89.2 ps on ``bus_in_data[219]`` (57 and 60 at TT), clock to output 85.8 ps, output
transition 122.9 ps on ``bus_out_data[109]``, the minimum period of ``hclk`` 100.7 ps; pin capacitance moves by
4.4 fF at most.

The views' mean insertion, which the chip's tree balances against, is taken without a driver on the clock
port (the views are written from constraints without ``set_driving_cell``):

.. list-table:: Mean clock insertion of the views
   :header-rows: 1

   * - Corner
     - ``clk``, run 50
     - ``clk``, run 40
     - ``hclk``, run 50
     - ``hclk``, run 40
   * - SS
     - 312.7 ps
     - 325.1 ps
     - 142.9 ps
     - 144.7 ps
   * - TT
     - 220.5 ps
     - 230.0 ps
     - 101.1 ps
     - 102.2 ps
   * - FF
     - 169.6 ps
     - 177.3 ps
     - 77.6 ps
     - 78.0 ps

The release documents of run 40 gave 349.9, 245.0 and 186.1 ps for ``clk``; those were not the views'
figures, which run 42's build of 46f2dbc gives as above.

Run 51
------

Run 51 is the release run: a clean clone of the release commit 7f68a16 with an empty build folder, ``make
gr_views``, then ``signoff run signoff/caiman_ddc_1600.toml -j 7 --release``. The layout came out bit for bit
as run 50's (its routed and final DEFs equal), and with the release bars nothing was open:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 193 s
   PASS  clocks       16 of 16 items passed, 1249 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS caiman_ddc_1600: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Beside it, ``.ci/run`` on a clean clone of 7f68a16 with an empty ``HOME`` passed in 23 min 28 s.

Run 52
------

Run 52 is ``make signoff SIGNOFF_FLAGS=--release`` on the same clean checkout of 7f68a16, from an empty build
folder. It took 85 min 13 s: the layouts of the five 1.47 GHz releases beside the grade's in 11 min 42 s, then
the six sign-off runs in two lanes beside the own checks. Every layout came out bit for bit as before: the
routed DEFs of releases 1.0 to 1.4 equal the earlier builds', and the grade's final DEF equals run 50's.

.. code-block:: text

   SIGNOFF PASS caiman_ddc_1600: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS caiman_ddc_flags_off: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS caiman_ddc_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS caiman_ddc_power_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS caiman_ddc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS caiman_ddc_flag_mask: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: finished in 5113 s
   signoff: passed

Each run's recorded figures were equal (19 of 19; 20 of 20 for release 1.2), and every own check and
simulation of the six releases passed in the third lane, each self-test failing on its bad case as it must.
