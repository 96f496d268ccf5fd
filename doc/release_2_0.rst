CAIMAN-DDC release 2.0
======================

Release 2.0 is the 1.6 GHz grade of the slice: ``clk`` at 625 ps at SS (0.63 V, 100 C), 200 Mpixel/s at
C = 8, for the chip's faster product tier. It has the function of release 1.4 (the flag mask and ``FLAGS_OFF``),
the same testbench and model, and the same die, pins and pin order, so that the chip can take either grade in
the same place. The layout is new. Releases 1.0 to 1.4 stay as they are, buildable and signed off by ``make
signoff``.

FIG_RELEASE_RUN

What is new
-----------

.. list-table::
   :header-rows: 1

   * - Change
     - Where
   * - Limits of the grade: those of 1.47 GHz but for the period of ``clk`` (625 ps)
     - ``signoff/caiman_ddc_1600.limits.toml`` (locked), ``signoff/caiman_ddc_1600.toml``
   * - Constraints at 625 ps; the crossing bounds follow the grade's core cycle in both modes
     - ``constraints/1600/``
   * - RTL, model and bench of release 1.4 (the frozen RTL with the patches of 1.1 and 1.4); no patch of the
       grade's own, since the plan needed no retiming
     - ``grade/1600/design.json``
   * - Synthesis at 625 ps and the stage scripts of release 1.0 with the grade's settings: SLVT in repair with
       recovery to LVT down to 30% of the cells, delay cells for hold repair, the pins of 1.4 from a list, the
       VSS feed of 1.4 built with the grid, spare groups placed once the tree stands, two rounds of the
       routed repair
     - ``grade/1600/settings.tcl``, ``flow/``
   * - Own checks and simulations of the grade, its views against release 1.4
     - ``grade/1600/grade.mk``

Targets
-------

FIG_TABLE_20_RST

Before and after
----------------

FIG_BEFORE_AFTER

What changes for the chip
-------------------------

The die, pins, pin order and timing arcs are those of release 1.4; the hand-off constraints are written at
625 ps and the Liberty tables are those of the new layout (the CAIMAN-DDC integration notes, section
"Release 2.0"). The chip's ``clk`` must run at 625 ps to the same uncertainty, and the through bus between
neighbouring slices keeps half the period on each side, so the chip's tree must deliver ``clk`` to neighbouring
slices with no more skew than the through-bus margins below allow. A driver written for release 1.4 runs
unchanged. Power rises with the clock and the SLVT cells; the static drop stays inside the block's 1.5% share.

Known limits
------------

FIG_LIMITS
