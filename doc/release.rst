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
