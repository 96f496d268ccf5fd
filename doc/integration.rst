CAIMAN-DDC integration notes
============================

The slice is delivered as one hardened block, ``caiman_ddc``, for the image computer's top level. Sixteen copies
sit side by side, each on its own 512-pixel tile column, joined west to east by the through bus. This page lists
what the top level gets, what it must provide and what it can rely on. Ports and registers are in the
CAIMAN-DDC interface document. Every figure below comes from run 7, the release run of 1.0 (whole sign-off from a clean
checkout of commit 6e0a6fc, see the run records), which reproduced the layout and every figure of run 6, unless
another run is named, and figures that rest on the SRAM views are estimates. The section "Release 1.1" at the
end gives what release 1.1 changes.

Views
-----

``make views`` builds every view from a clean checkout, and ``make signoff`` runs it before the sign-off. None is
committed. The chip reads them as follows.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - View
     - Path under ``build/caiman_ddc/``
     - Used at the top for
   * - GDS
     - ``6_2_final.gds``
     - the chip's GDS merge; the SRAM cells are empty, since the kit draws no layout for them
   * - LEF abstract
     - ``final/caiman_ddc.lef``
     - placement and routing of the sixteen copies
   * - Liberty, SS, TT and FF
     - ``final/caiman_ddc_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing of the copies from the block's model, one corner a session
   * - Netlist
     - ``final/caiman_ddc.v``
     - flat timing, simulation and equivalence at the top
   * - SPEF, SS, TT and FF
     - ``final/caiman_ddc_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - flat timing, read once for each copy
   * - Constraints, ``func`` and ``shift``
     - ``final/caiman_ddc_func.sdc``, ``final/caiman_ddc_shift.sdc``
     - the block's own constraints with the port budgets resolved against its tree, for flat timing and for
       checking the chip's budgets
   * - Clock insertion, each corner
     - ``final/caiman_ddc_SS_clocks.rpt``, ``_TT_clocks.rpt``, ``_FF_clocks.rpt``
     - balancing the top's tree (below)
   * - Routed database
     - ``6_2_final.odb``, ``6_2_final.def``
     - ECOs and a flat top, if one is ever built
   * - Scan chains
     - ``scan/chains_cts.txt``
     - chain order, lengths and inversions for the tester

Each Liberty model is written in a session of its own, from the constraints without their driving cells, so no
other corner's delays and no port driver reach it. The model's setup and hold checks hold the block's 5% derates
and its delays do not, so the top must time a copy with the same cell and net derates (0.95 early, 1.05 late).
``make view_checks`` loads each corner's model in a fresh session under one chip-side constraint file and
compares it port by port with the flat routed block: 1,388 arcs a corner, and none was more than 2 ps apart.
The hand-off constraints name the SS library of the port drivers, so a session that reads them needs the SS
libraries loaded.

Outline and pins
----------------

The die is 203.472 x 127.170 um (25,876 um\ :sup:`2`), exactly 1.6:1 with the long side west to east, on the
site and row grid (3768 sites of 0.054 um, 471 rows of 0.270 um). It is the block's boundary, which the chip's
floorplan reserves sixteen times, and the copies abut. The core of 198.072 x 123.660 um sits 2.700 um inside the
west and east edges, 1.620 um above the south edge and 1.890 um below the north edge. The die was cut back to
1.6:1 after the first sign-off, which had the same 2.16 um margin on all four sides and so a die of 1.581:1.

Signal pins lie on the edges that the specification assigns, on M4 (west and east) and M5 (north and south),
and signal routing stays on M2 to M7. The CAIMAN-DDC pins table gives every pin with its edge, layer and
position; it is generated from the final DEF by ``make pin_table``, and CI fails if it no longer matches the
layout. Supply pins are the M9 straps, VDD and VSS.

The through bus enters on the west edge and leaves on the east edge at the height of the bank row.
``bus_in_valid`` and ``bus_out_valid`` sit at y = 19.260 um, and bit *i* of ``bus_in_data`` and
``bus_out_data`` at y = 19.356 + 0.096 *i* um, up to 43.836 um for bit 255, on every second M4 track. Each pin is
0.084 um long and 0.024 um wide, flush with its edge. Bit *i* of ``bus_out_data`` faces bit *i* of
``bus_in_data`` at the same height, layer and size, so abutted copies connect pin to pin without a wire. The
pin check of the floorplan and the LEF check of the views prove this pin by pin.

Through bus
-----------

Each copy delays the bus by two ``clk`` registers: stage 1 at the west edge, stage 2 just west of the east
macros. A word therefore crosses sixteen copies in 32 cycles. Between two abutted copies the path runs from
stage 2 of one to stage 1 of the next with no wire between the pins, and each block keeps to half a period on its
side. At SS the bus inputs had 25.4 ps of slack left inside their half and the bus outputs 140.6 ps.

Clocks
------

``clk`` (680 ps) and ``hclk`` (2.5 ns) are asynchronous to each other, and the block assumes nothing about
their phase. Both trees are built inside the block, each from its port. The port budgets count from the mean
clock arrival at the block's registers, so the top's tree must deliver ``clk`` and ``hclk`` to the block's pins
early by the insertion below, to line the block's registers up with its own.

.. list-table:: Clock insertion inside the block (views of run 7)
   :header-rows: 1

   * - Corner
     - ``clk`` mean
     - ``clk`` earliest to latest
     - ``hclk`` mean
     - ``hclk`` earliest to latest
   * - SS
     - 300.5 ps
     - 265.9 to 338.3 ps
     - 148.9 ps
     - 136.1 to 163.4 ps
   * - TT
     - 212.4 ps
     - 187.7 to 238.5 ps
     - 105.5 ps
     - 96.3 to 116.1 ps
   * - FF
     - 163.3 ps
     - 143.5 to 183.9 ps
     - 81.1 ps
     - 73.8 to 89.6 ps

The table counts from the block's clock pins, since the views leave the port drivers out; the top's own
driver comes on top. The earliest and latest arrivals carry the 5% derates in opposite directions, so they
overstate the spread. The tree was built for 30 ps of skew. Sign-off, which drives each clock port through a
``BUFx2_ASAP7_75t_R``, measured 222 ps of mean insertion on ``clk`` at TT (315 ps at SS), 22.8 ps of skew and a
worst clock-pin slew of 27.4 ps at TT (limit 60 ps). The nine weight-bank read clocks each hang on a leaf
buffer of their own at the registers' depth; every other SRAM is clocked through its own clock gate.

Resets
------

``rst_n`` and ``hresetn`` are active low and may be asserted at any time, in either order. Each is synchronized
inside the block and released on its own clock, and the domain takes its first transfer at the fourth rising edge
of that clock after the port rises. The block needs no ordering between them: each domain goes on with the
outcome that the CAIMAN-DDC interface document gives (section "Resets"). After ``hresetn`` the bridge reads
``SETS_IN_USE`` before it accepts bank writes, and after ``rst_n`` an AHB transfer to a ``clk`` register gets an
ERROR for at most four ``hclk`` cycles. ``render_ready`` is the one output gated directly by ``rst_n``, and falls
in the same instant. From releases 1.6 and 2.1 it stays low until the core is out of reset, however short the
pulse, and the path from ``rst_n`` to ``render_ready`` is held to the period less both port budgets (272 ps at
680 ps, 250 ps at 625 ps), counted from the clock arrival of the register that the budgets count from. That path
runs through the clear of the reset synchronizer's second stage, so the top's timing must time preset and clear
arcs, as the hand-off constraints ask (``sta_preset_clear_arcs_enabled``). Their bound is a number, the period
plus that register's clock arrival at SS with the block's parasitics; at a faster corner it is looser than the
rule by the difference of the arrivals. Releases 1.0 to 1.5 and 2.0 bound the path at two periods counted from
zero at the capture end, about 577 ps at 680 ps, and a pulse of ``rst_n`` between two edges leaves their
``render_ready`` high at the next edge.

Port budgets
------------

The top takes the share of each port's period given below as its input or output delay, counted from the mean
clock arrival at the block's registers, and the block's paths have the rest. The block meets its share at every
corner with a margin of 25 ps in its repairs.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside
     - Inside the block
   * - ``render_*`` (north)
     - ``clk``
     - 40% in, 40% out
     - 60%
   * - ``meas_*`` (west)
     - ``clk``
     - 50% in
     - 50%
   * - ``bus_in_*`` (west), ``bus_out_*`` (east)
     - ``clk``
     - 50%
     - 50%
   * - ``score_*`` (east)
     - ``clk``
     - 45% out
     - 55%
   * - ``ahb_*`` (south)
     - ``hclk``
     - 1.0 ns in, 1.0 ns out
     - 1.5 ns
   * - ``scan_*`` (south)
     - ``clk``, ``hclk`` for chain 15
     - 20%
     - 80%

Each input is driven by a ``BUFx2_ASAP7_75t_R`` and each output loaded with 4 fF in the block's sign-off.
``ahb_htrans[0]`` is not read: it only tells SEQ from NONSEQ, which the slave treats alike.

Power and IR drop
-----------------

The sustained workload drew 97.8 mW at TT (run 7), of which about 58.1 mW is the SRAMs': the kit's
Liberty plus 1.2 mW a macro, an estimate. The nine weight banks are read in eight cycles of every slot and sit in
one row, which draws the densest current.

The specification allows 3% of static drop per rail from the bump to the cell. The block takes 1.5% of it and
the chip's package and grid the other 1.5%. Run 7 measured 1.09% on VDD and 1.36% on VSS (9.5 mV at
worst) inside the block, fed at the points below, which leaves the block's share a margin of about a tenth.
The block's figure holds only with these feed points:

* Bumps of each rail on a square grid at a pitch of 50 um, over the whole block, with 16 um pads on M9.
* VDD bumps at x = 12.5 + 50 *m* um and y = 12.5 + 50 *n* um from the core's south-west corner, VSS bumps offset
  from them by half a pitch (25 um) in both directions.
* One extra line of bumps of each rail along the middle of the bank row, at half the pitch (25 um), VDD
  starting 6.25 um and VSS 18.75 um east of the row's west end.

Each bump feeds the block's M9 straps of its net under its pad. ``signoff/caiman_ddc.power.toml`` holds the
156 feed points that sign-off uses, generated from the grid by the flow. With a coarser bump grid or smaller
pads the drop rises quickly, because M9 is thin.

Scan
----

In mission mode ``test_mode`` and ``scan_en`` must be 0. Sixteen chains connect ``scan_in[i]`` to
``scan_out[i]``: chains 0 to 14 on ``clk`` with 769 or 770 flip-flops each, and chain 15 on ``hclk`` with 246.
The scan flip-flop has only an inverted output, so a chain inverts when its length is odd: chains 0, 5 and 10.
Shift runs both clocks at 10 ns with ``test_mode`` and ``scan_en`` high; every clock gate is then open. The
chains are stitched again in the order of the clock tree, and no chain ends on a synchronizer's first stage.
``scan_out`` has no defined value in mission mode. The order of each chain is in ``scan/chains_cts.txt``.

SRAM views
----------

The fifteen SRAMs are the kit's abstract ``fakeram`` and ``fakeregfile`` macros, with typical-only Liberty and
no layout. The block times every path that touches them with a 10% derate on their cells, and charges 1.2 mW a
macro on top of their Liberty power. So the setup and hold margins at those pins, the power and the drop are
estimates, and the GDS has empty cells where the SRAMs stand. A real memory compiler's views will move them.

Release 1.1
-----------

Release 1.1 adds the flag mask (CAIMAN-DDC interface, section "Coefficient table") as an ECO of two cells on
the layout of release 1.0. ``make eco_views`` builds its views under ``build/caiman_ddc_flag_mask/`` with the
same names and paths as those above, and they replace release 1.0's one for one. There is no new kind of view.
``make eco_compare_views`` compares the two sets and fails if the pins, the die, a timing arc or the hand-off
constraints differ. Runs 9 and 10 gave:

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.1 against release 1.0
   * - LEF abstract
     - die and all 701 pins equal; routing obstructions differ near the new cells, on M3 to M7 only
       (M4 2,731 to 2,726 rectangles, M5 3,709 to 3,719, M6 1,598 to 1,602, M7 1,331 to 1,336)
   * - Liberty, SS, TT and FF
     - the same 699 pins and 1,398 arcs a corner; largest change of any table value 0.03 ps (input setup and
       hold of ``render_class[6]`` at SS), clock-to-output 0.02 ps at most, pin capacitances and limits
       unchanged, area 16,619.121 to 16,619.573 um\ :sup:`2`
   * - Constraints, ``func`` and ``shift``
     - equal
   * - Netlist, SPEF, GDS, clock insertion
     - new files of the new layout; the netlist has the mask register ``u_scorer.coef_q[63]$_DFF_P_`` and
       the gate ``eco_flag_mask_gate``
   * - Scan chains
     - chain 10 holds 770 flip-flops and no longer inverts; chains 0 and 5 still invert

So a top level that was closed with the views of release 1.0 needs no new floorplan or pin assignment, and its
timing moves by less than the 5 ps that the view checks allow between the model and flat timing. The chain
order for the tester changes in chain 10 only.

Release 1.2
-----------

Release 1.2 is release 1.1 at lower power: a new clock tree and hold repair on the same placement, the
routing laid again and cells with setup slack in RVT or smaller sizes. The function, die, pins, pin order,
macro placement and power grid are those of release 1.1. ``make pr_views`` builds its views under
``build/caiman_ddc_power_recovery/`` with the same names, and ``make pr_compare_views`` compares them with
release 1.1's. Pins, die, timing arcs and constraints must be equal and the Liberty tables may differ. The
comparison of the release layout gave:

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.2 against release 1.1
   * - LEF abstract
     - die and all 701 pins equal; obstructions differ on M2 to M7 and in the threshold implant layers,
       since the layout is routed anew
   * - Liberty, SS, TT and FF
     - the same 699 pins and 1,398 arcs a corner. Clock insertion to the registers is up to 25 ps later at SS
       (17 ps at TT), the port tables move by up to 103 ps (input setup at SS), 81 ps (input hold) and 78 ps
       (clock to output), and output transitions by up to 185 ps where a port that a hold buffer drove in
       release 1.1 is now driven by its stronger port buffer. The minimum period of ``hclk`` in the model is
       1.34 ns at SS (1.03 ns before), against its 2.5 ns. Pin capacitances move with the new wiring of the
       port nets: ``clk`` from 2.6 to 11.0 fF at TT, with the new tree's first stage, and the other pins by 4.3
       fF at most
   * - Constraints, ``func`` and ``shift``
     - equal but for the reference register of the port budgets, which the new tree's mean arrival picks
   * - Netlist, SPEF, GDS, clock insertion report
     - new files of the new layout

The port budgets hold as before, so a top level closed against the views of release 1.1 keeps its port
timing, and should read the new clock insertion (``caiman_ddc_*_clocks.rpt``) for its own tree. The scan chains
keep the order of release 1.1. The block draws 95.28 mW on the workload at TT (97.83 mW in release 1.1), and
its static drop is 1.50% on the worse rail (10.5 mV), within its 1.5% share of the chip's budget.

The static drop deserves a closer look. Release 1.2 reads 1.498% (10.49 mV) on VSS, 0.002 points inside the
block's 1.5% share, and a single point sets it: the 4.7 um of VSS rail past the last strap at the west end of
the bank row (66.474, 19.98), where bank 0's SRAM clock buffer draws 37 uA, unchanged since release 1.0. The
rise from 1.36% in release 1.1 comes from how the sign-off solver meshes that short piece of rail, not from
more current: the block draws 2.6 mW less and its drop fell almost everywhere else. A model of that rail with
a node at every via cut puts the point near 1.56% in release 1.2 and 1.58% in release 1.1 (record 18), so the
chip should budget the block at 1.6% of drop on VSS, not 1.5%, until the block gets a strap near x = 66 um or
that buffer moves. Release 1.4 adds that feed, and the 1.6% no longer applies to it (below).

Release 1.3
-----------

Release 1.3 is release 1.2 with 47 groups of spare cells for metal-only fixes (the specification, section
"Release 1.3"). Every cell, wire and via of release 1.2 stays where it is; the spares and their ties sit on
sites that were fill, and only their 94 tie nets are new wiring. ``make sp_views`` builds the views under
``build/caiman_ddc_spares/`` with the same names, and ``make sp_compare_views`` compares them with release
1.2's:

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.3 against release 1.2
   * - LEF abstract
     - die and all 701 pins equal; obstructions differ on M3 to M5, where the tie wires run, and in the
       threshold implant layers over the spares
   * - Liberty, SS, TT and FF
     - the same 699 pins and 1,398 arcs a corner; the largest table change is 1.31 ps (clock to output of
       ``bus_out_data[91]`` at SS, a neighbour of a tie wire), clock insertion moves by 0.02 ps at most, and
       the cell area grows by 83.6 um\ :sup:`2`
   * - Constraints, ``func`` and ``shift``
     - equal
   * - Netlist, SPEF, GDS
     - the netlist holds the 658 spares with their outputs open and the 94 tie nets

So the chip takes release 1.3 in place of release 1.2 with only its LEF obstructions and timing views
changed, and a top level closed against release 1.2 needs nothing new. The spare flip-flops are in no scan
chain and their clocks are tied low, so they draw no clock power and the chains keep the order of release
1.2. A metal-only fix on them changes the block's metal masks and its views again, but not its base layers.

Release 1.4
-----------

Release 1.4 is release 1.3 with ``FLAGS_OFF`` (the interface, section "Flags off") and a VSS feed west of bank
0, made in metal and vias alone: every cell, the fill and every base layer of release 1.3 stay, and the fix
needs 13 masks, M1 to M7 and V1 to V6 (``make fo_mask_list``, release note 1.4). ``make fo_views`` builds the
views under ``build/caiman_ddc_flags_off/`` with the same names, and ``make fo_compare_views`` compares them
with release 1.3's:

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.4 against release 1.3
   * - LEF abstract
     - die and all 701 pins equal; obstructions differ on M3 to M7, where the new wires run
   * - Liberty, SS, TT and FF
     - the same 699 pins and 1,398 arcs a corner. ``scan_out[5]`` now comes from the new register, 41 um from
       its output buffer, so its clock to output grows by 94.6 ps at SS; the next largest table change is
       1.5 ps (setup of ``meas_valid``), and clock insertion moves by 0.17 ps at most
   * - Constraints, ``func`` and ``shift``
     - equal
   * - Netlist, SPEF, GDS
     - the netlist holds the register ``spare_g02_sdfh0`` and 13 more spares wired up, and 14 new nets

A driver turns flags off by writing 0x0000_0400 to ``CORE_STATUS`` (0x0108) and on again by writing 0; each
write answers OKAY with the usual wait states of a ``clk`` register, and every score that leaves after the
answer follows it. A write with bit 11 set gets an ERROR and changes nothing, as in release 1.3, so a driver
written for release 1.3 needs no change. After a core reset flags are on; a fabric reset leaves the bit as it
was, so a driver that restarts with the fabric should write it again. Scan chain 5 is one flip-flop longer
(770, like chains 1 to 14), and its output at ``scan_out[5]`` is no longer inverted; the chain file in the
build's ``scan/`` folder gives the order for pattern generation.

The feed brings the block's worst static drop to 1.272% on VSS (8.9 mV, under bank 3) by the sign-off solver,
and the finer rail model, which links M1 and M2 at every via cut, reads 1.27% at the worst rail end. The block
is therefore inside its 1.5% share by both, and the chip can budget it at 1.5% again. Power on the workload is
95.284 mW at TT (release 1.3: 95.281 mW), 0.016 mW under the target.

Release 1.5
-----------

Release 1.5 is release 1.4 with its clock tree balanced to 27.4 ps at SS (release 1.4: 38.6 ps) as an ECO on its
routed layout (the specification, section "Release 1.5"), and it is the 1.47 GHz release that the chip takes.
``make tr_views`` builds its views under ``build/caiman_ddc_tree/`` with the same names. Against release 1.4
(``make tr_compare_views``), die, all 701 pins, the 699 Liberty pins and 1,398 arcs a corner and the hand-off
constraints are equal, but for the register from which the port budgets count, which is now
``u_config.g_l1_requant[1].word_q[11]``, 12.2 ps earlier at SS than release 1.4's. The largest Liberty change is
39.4 ps of clock to output on ``scan_out[2]`` at SS (shift mode). The view checks find every arc within 5 ps of
flat timing.

.. list-table:: Clock insertion of ``clk`` in the views (release 1.4 in brackets)
   :header-rows: 1

   * - Corner
     - Mean arrival at the registers
     - Change of the Liberty maximum insertion (rise, fall)
   * - SS
     - 290.1 ps (292.7 ps)
     - -7.2 ps, -8.6 ps
   * - TT
     - 202.7 ps (204.2 ps)
     - -2.3 ps, -4.9 ps
   * - FF
     - 153.6 ps (154.5 ps)
     - -2.4 ps, -3.4 ps

The Liberty minimum insertion does not change, so the block's insertion window shrinks from the top. With
sign-off's BUFx2 on the port the mean arrival is 344.4 ps at SS (346.9 ps). The registers on port paths lie
within 14.1 ps of their mean (19.8 ps). The chip's tree, balanced against release 1.4, needs no change beyond
these figures. Power is 95.288 mW at TT and the drop 1.272%, as before. The masks differ from release 1.4 in
the base layers where four hold buffers replace fill, in the Vt implants of 108 cells and in M1 to M5.

Releases 1.6 and 2.1
--------------------

Releases 1.6 and 2.1 are releases 1.5 and 2.0 with the core reset repairs (the specification, section
"Releases 1.6 and 2.1"), and they are the releases that the chip takes. ``make rr_views`` and ``make rg_views``
build their views under ``build/caiman_ddc_reset_race/`` and ``build/caiman_ddc_reset_race_1600/`` with the same
names. Against the release below (``make rr_compare_views``, ``rg_compare_views``), die and all 701 pins are equal,
the 1,398 arcs a corner are the same arcs, and these differences are made on purpose:

- The constraints carry the ``rst_n`` to ``render_ready`` bound as the period plus the launch register's clock
  arrival at SS: 1,054.6 ps in release 1.6 and 985.9 ps in release 2.1 (sign-off, from its own extraction,
  1,052.1 and 989.1 ps). They also carry the new synchronizer's crossing bounds, the
  disabled clear arc of each synchronizer's first stage, and ``set sta_preset_clear_arcs_enabled 1``, which the
  top's timing must keep: without it the path through the synchronizer's clear is not timed. The register
  from which the port budgets count is the one that sign-off picks with the wires.
- ``render_ready``'s arcs from ``clk`` and from ``rst_n`` are about 30 ps faster at the smallest load at SS in
  release 1.6 (an AND2x6 and an SLVT port buffer drive it), and ``hresetn`` gains falling setup and hold
  arcs, since its fall now reaches the fabric reset register's data pin through the synchronizer's clear.

The mean clock arrival at the registers does not move by more than 0.1 ps: 290.1, 202.7 and 153.7 ps at SS, TT
and FF in release 1.6 (release 1.5: 290.1, 202.7, 153.6 ps) and 312.7, 220.5 and 169.6 ps in release 2.1, as in
release 2.0. Four registers join the chains (15 on ``clk`` of 770 or 771 flip-flops, 247 on ``hclk``), in the
order that the build's ``scan/chains_cts.txt`` gives. The masks differ from the release below in the base
layers where fourteen cells replace fill, in the port buffer's implant, and in the metal and via layers of the
32 rerouted nets.

Release 2.0, the 1.6 GHz grade
------------------------------

Release 2.0 is the same slice at 625 ps on ``clk``: the function, registers, ports, pins and pin order of
release 1.4, in the same die, laid out anew (the specification, section "Release 2.0"). A chip of the faster
tier takes it in the place of release 1.4 with no change to its floorplan or pin assignment. ``make gr_views``
builds its views under ``build/caiman_ddc_1600/`` with the same names, and ``make gr_compare_views`` compares
them with release 1.4's:

.. list-table::
   :header-rows: 1

   * - View
     - Release 2.0 against release 1.4
   * - LEF abstract
     - die and all 701 pins equal, placed from the list of release 1.4 (``grade/1600/pins_1_4.txt``);
       obstructions differ, since the layout is new
   * - Liberty, SS, TT and FF
     - the same 699 pins and 1,398 arcs a corner, at the grade's timing (largest changes below)
   * - Constraints, ``func`` and ``shift``
     - written at 625 ps: the clock, every port budget on ``clk`` and the crossing bounds follow the period
       (613 of 2,394 lines of ``func`` differ); ``shift`` differs in the four crossing bounds and in the generated
       names of four reset-synchronizer cells
   * - Netlist, SPEF, GDS, clock insertion report
     - new files of the new layout

The Liberty tables are those of a new layout, and ``make gr_compare_views`` compares them at release 1.4's
sample points. At SS the largest changes are 32.0 ps of clock insertion, 110.6 and 149.4 ps of input hold and
setup (``meas_trans[5]``, ``ahb_haddr[13]``), 282.0 ps of clock to output and 674.5 ps of output transition on
the bus outputs, and 490.7 ps in the minimum period of ``hclk``. The last three are largest at the highest loads
of release 1.4's tables, beyond the grade's own: where release 1.4 had a larger port buffer
(``bus_out_data[128]`` on a BUFx4, now a BUFx2, which placement gave it and the grade keeps from the tree on),
the capacitance limit is up to 92 fF lower. The view checks find every arc within 5 ps of flat timing at the
grade's own points. Pin capacitance moves by 15.6 fF at most (``meas_refl[0]``), with the new port wiring.
Figures of the views of run 50 (commit 97acc59, run record 43).

The clock tree of run 50 is balanced by the timer (the specification, section "Release 2.0", clock tree).
Against the views of the grade's first layout (run 40), the new tree moves the Liberty tables by at most 28.1 ps
of clock insertion at SS (20.6 ps at TT, 14.2 ps at FF), 81.3 and 89.2 ps of input hold and setup on
``bus_in_data[219]``, 85.8 ps of clock to output and 122.9 ps of output transition on ``bus_out_data[109]``,
and 100.7 ps in the minimum period of ``hclk``; pin capacitance by 4.4 fF at most. Die, pins and arcs are equal,
and the constraints differ only in the register near the mean arrival from which the port budgets count.

Clocks and the through bus
~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip must deliver ``clk`` at 625 ps with the specification's 20 ps of setup uncertainty and 8 ps of hold
uncertainty, from a driver no weaker than ``BUFx2_ASAP7_75t_R`` (the block's sign-off driver on every port).
``hclk`` stays at 400 MHz and scan shift at 100 MHz. The port budgets keep their fractions of the period and
count from the mean clock arrival at the block's registers, as before; the grade's insertion delays are in the
views' clock report (``caiman_ddc_*_clocks.rpt``) and below, and the top's tree should deliver ``clk`` early by
them.

.. list-table:: Mean clock insertion inside the block (views of run 50; the grade's first layout, run 40, and release 1.4 in brackets)
   :header-rows: 1

   * - Corner
     - ``clk``
     - ``hclk``
   * - SS
     - 312.7 ps (run 40: 325.1 ps; release 1.4: 292.7 ps)
     - 142.9 ps (144.7 ps; 155.4 ps)
   * - TT
     - 220.5 ps (230.0 ps; 204.2 ps)
     - 101.1 ps (102.2 ps; 109.0 ps)
   * - FF
     - 169.6 ps (177.3 ps; 154.5 ps)
     - 77.6 ps (78.0 ps; 82.9 ps)

The views are written without a driver on the clock port, as the chip's tree drives it. With sign-off's BUFx2 on
the port, the mean arrival at the registers is 333.9, 234.6 and 179.7 ps at SS, TT and FF. An earlier edition
of this table gave 349.9, 245.0 and 186.1 ps for run 40; those were not its views' figures, which run 42's
build of 46f2dbc gives as above. The registers of ``clk`` now lie within 17.5 ps of each other at SS (36.8 ps
in run 40), those on port paths within 8.8 ps of their mean.

Two abutted slices pass the bus from stage 2 of one to stage 1 of the next with no wire between the pins, and
each keeps to half the period on its side: 312.5 ps. Inside the block the through-bus inputs are the grade's
tightest input paths, +29.4 ps of setup at SS and +14.5 ps of hold at FF by sign-off on run 50, because their
registers stand at the west edge and need hold padding at FF. The neighbours' ``clk`` pins must therefore see
the same insertion from the chip's tree: any skew between neighbouring slices comes off that margin at SS, or
off the hold margin at FF, where the grade's repair keeps 10 ps and sign-off reads no hold slack under 7.0 ps
anywhere in the block.

Power and drop
~~~~~~~~~~~~~~

The grade draws 105.50 mW on the sustained workload at TT (release 1.4: 95.284 mW), of which the clock tree
6.74 mW; leakage is 2.03 mW at TT, of which the SRAMs' 1.93 mW is most. The SRAM figures
rest on the kit's abstract views and are estimates. The static drop is 1.42% (9.96 mV, VSS; VDD 1.31%) on the worse rail, within the
block's 1.5% share of the chip's 3% with the feed points of ``signoff/caiman_ddc.power.toml``, which are those
of release 1.4. The grade has a VSS strap on M5 over the rail ends west of weight bank 0 in place of release
1.4's single feed there.

Scan and spares
~~~~~~~~~~~~~~~

Sixteen chains as before, 15 on ``clk`` of 769 or 770 flip-flops and one on ``hclk``; the order is new and stands
in the build's ``scan/chains_cts.txt`` for pattern generation. The grade has its own spare groups by the rule of
release 1.3 (55 groups, 770 cells, reach 20.6 um), so a later fix of the grade is a metal-only change of its own layout.

Open items
----------

* The SRAM figures are estimates, as above.
* The sign-off mutation check counts two mutants as survivors (``u_weights.valid_d[1]`` and
  ``u_feat_buf.write_now`` stuck at 1). They change only when an SRAM is enabled, which no port shows, and the
  SRAM enable test kills both.
