Run 1: first synthesis and placement
====================================

RTL of commit 8486572 (the first complete RTL, before any timing work), ``make place``, eight threads.

Synthesis at 680 ps with LVT and RVT only gave 49,759 cells, of which 49,718 are logic cells without buffers and
ties, 10,762 registers and 97 clock gates, and 14,764 um\ :sup:`2` including 7,374 um\ :sup:`2` of macros. The
MAC array came to 8 x 2,797 cells, far under the 38,000 of the plan, because every full adder of the
multipliers and the carry-save trees maps to one FAx1 cell.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - MAC columns (eight)
     - 22,376
   * - scorer
     - 4,893
   * - layer 1
     - 3,563
   * - requantizers (layers 1, 2, 3)
     - 1,800, 2,491, 1,689
   * - layer 3
     - 2,038
   * - sequencer
     - 1,668
   * - feature buffer
     - 1,424
   * - measured delay
     - 1,054
   * - top level (control, wrappers, synchronizers)
     - 5,628

C stays at 8. It is the largest value allowed and gives the count nearest the planned 82,000, and the
throughput and latency goals are stated for it. The floorplan is sized from this run: core 197.7 x 123.7 um at
62% utilization (1.6:1).

Placed timing at SS missed by 170 ps (TNS -126 ns). The synthesis log showed why: it found the clock out of
reach, so it had aimed every path at what it could reach, and it named the latest path, from ``meas_valid`` to
``u_seq.meas_count_q[27]``.

The measured input entered the 32-bit pixel counter and the skid occupancy logic straight from the port, after
an input delay of 50% of the period: 13 levels and -219 ps in synthesis. With one path out of reach, synthesis
aims every path at what it can reach, so the whole design was mapped for a slower clock.

.. list-table::
   :header-rows: 1

   * - Group
     - Worst placed slack (ps)
   * - u_scorer (sum)
     - -170
   * - u_layer3 (product carry)
     - -167
   * - u_layer1 (output sum)
     - -157
   * - u_mac (accumulator)
     - -153
   * - inputs (u_seq)
     - -137
   * - u_rq3, u_rq1, u_rq2
     - -136, -123, -122
   * - u_config (read data)
     - -123
   * - u_thru_bus
     - -12
   * - outputs
     - +18

Fix: register the measured inputs at the port before any logic, as the floorplan plans at the west edge, and
check every other port the same way; then judge the remaining paths at the next placement.
