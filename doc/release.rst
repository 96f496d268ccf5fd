CAIMAN-DDC release 1.0
======================

Release 1.0 hands over the CAIMAN-DDC slice as one hardened ASAP7 block, ``caiman_ddc``, closed at 680 ps at
the SS corner on a die of 203.472 x 127.170 um (1.6:1), for sixteen abutted copies on the chip. The release
commit is 6e0a6fc; its whole sign-off run with the release bars is run 7 in the run
records: SIGNOFF PASS with nothing open, from a clean checkout, in 16 min 33 s for the whole sequence.

Contents
--------

* The frozen RTL (commit fad8035) with its reference model, the self-checking testbench and the own tests.
* Constraints for the modes ``func`` and ``shift``, and the flow that builds the layout from them.
* The views that ``make views`` builds from a clean checkout: GDS, LEF abstract, Liberty and SPEF for SS, TT
  and FF, the netlist, the hand-off constraints of each mode and the clock insertion of each corner. The
  CAIMAN-DDC integration notes say where each lies and what the chip uses it for.
* The specification, interface, design review, testbench plan, integration notes and pin table, and the run
  records with the latency record.

Figures
-------

.. list-table:: Release figures (run 7; equal to run 6, as the record check found)
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at SS, ``func``
     - +13.5 ps
   * - Hold slack, both modes
     - +9.5 ps at FF, +28.5 ps at SS
   * - Throughput, latency
     - 8.000 cycles a pixel, 8247 cycles (limit 8258)
   * - Static drop
     - 1.09% VDD, 1.36% VSS (limit 3%)
   * - Clock at TT
     - 222 ps mean insertion, 22.8 ps skew, 27.4 ps worst clock-pin slew
   * - Cells
     - 47,342 synthesized logic cells, 57,110 placed, utilization 69%
   * - Power on the workload at TT
     - 97.8 mW, of which 58.1 mW in the SRAMs (estimate)

Known limits
------------

* The SRAMs are the kit's abstract ``fakeram`` and ``fakeregfile`` views: typical-only Liberty, no layout. Every
  figure that rests on them (SRAM path timing, power, drop) is an estimate, and the GDS has empty cells where
  they stand.
* The model's setup and hold checks hold the block's 5% derates and its delays do not, so the chip times a copy
  with the same derates.
* The sign-off mutation check counts two survivors that only change SRAM enables; the own SRAM enable test kills
  both.
* The through bus leaves about 70 free M6 tracks over the bank row.

Targets
-------

Figures from run 7 (commit 6e0a6fc), which are equal to those of runs 6, 8 and 10: the record check compared all
19 recorded figures each time. The cell count lies well under the first estimate of 82,000 because each full
adder of the multipliers and carry-save trees maps to one cell; C = 8 is the largest allowed value and no logic
is added to reach a size. The documents quote logic cells. The same netlist has 47,391 instances on the
synthesis summary's ``cells`` line (the 15 SRAMs included) and 47,376 standard cells in sign-off's
``synth_cells`` (the 16 buffers and 18 tie cells included); sign-off's ``logic_cells`` is 47,342 (runs 7 and 8).
The resynthesized netlist of release 1.1, which serves only as the reference of its equivalence check, has
47,177 logic cells.

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - Limit
     - Measured
     - Source
   * - Core clock at SS, 5% OCV, 20 ps uncertainty
     - 680 ps
     - setup slack +13.5 ps (func), +198 ps (shift)
     - sign-off slack
   * - Hold at SS and FF, both modes, 8 ps uncertainty
     - >= 0 (block keeps >= 6 ps for the top)
     - +9.5 ps (FF), +28.5 ps (SS)
     - sign-off slack
   * - Throughput
     - 8 cycles a pixel
     - 8.000
     - bench ``workload``
   * - Latency, transfer to score
     - <= 8258 cycles
     - 8247 (8254 from presentation)
     - bench ``workload``, latency record in ``runs/``
   * - Scores against the reference model
     - bit-exact
     - 12 of 12 runs pass, also at gate level from random and all-ones starts
     - sign-off bench, gatesim
   * - Die
     - 1.6:1, long side west to east, <= 25,910 um2
     - 203.472 x 127.170 um, 1.6000, 25,876 um2
     - sign-off goals, ``check_outline``
   * - Through-bus pins
     - bit i faces bit i across the die
     - 257 of 257 pairs
     - ``check_pins``, ``view_checks``
   * - Static IR drop per rail, 1.2 mW per SRAM
     - <= 3%
     - 1.09% VDD, 1.36% VSS (9.5 mV)
     - sign-off ir
   * - Clock-pin slew at TT
     - <= 60 ps
     - 27.4 ps (55.0 ps in run 5)
     - sign-off clocks
   * - Clock skew, tree target 30 ps
     - 
     - 22.8 ps
     - sign-off clocks
   * - SLVT share
     - <= 32%
     - 0.1% (71 cells)
     - routed-stage gate
   * - Window and weight register fanout after placement
     - <= 24
     - 12
     - ``check_fanout``
   * - Cells at C = 8
     - no logic added to reach a size
     - 47,342 synthesized logic cells, 57,110 placed, 3,688 hold buffers
     - synthesis, 5_4_eco report
   * - Equivalence, routed netlist against RTL
     - proved
     - proved
     - sign-off equiv, ``make equiv``
   * - Coverage, lines and branches
     - >= 90%
     - 99.8%, 99.4%
     - sign-off coverage
   * - Mutants caught, all and control
     - >= 85%, >= 70%
     - 96.7%, 95%
     - sign-off mutants
   * - SRAM enables against the specification
     - every cycle
     - 12 of 12 runs pass; both sign-off survivors killed
     - ``make sram_enables``, ``sram_enables_mutants``
   * - Views as the chip reads them
     - Liberty within 5 ps of flat timing
     - 1,388 arcs a corner, worst 2.0 ps
     - ``make view_checks``
   * - DRC, LVS, routing
     - clean
     - clean (0 router violations)
     - sign-off drc, lvs, routing
   * - Power on the workload at TT
     - 
     - 97.8 mW, of which SRAMs 58.1 mW (estimate)
     - sign-off power
