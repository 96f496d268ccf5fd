Latency on the sustained workload
=================================

The specification bounds the latency of a score at two lines plus three pixel intervals plus 42 cycles. At
C = 8 a line is 512 pixels of 8 cycles, so the bound is 2 x 4096 + 3 x 8 + 42 = 8258 cycles.

How it is measured
------------------

The testbench's ``workload`` run renders two swaths of six lines each (6,144 render pixels) in a sustained
stream, with the measured images and the through bus running alongside. For every score the bench takes two
figures and keeps the largest of each over the run:

* from the transfer of its coverage pixel, the ``clk`` cycle with ``render_valid`` and ``render_ready`` both
  high, to the cycle in which the score leaves on ``score_valid`` (``latency_cycles``);
* from the first cycle in which that pixel was presented on ``render_valid``, which the renderer may do up to
  seven cycles before its transfer, to the same cycle (``latency_presented_cycles``).

A score is matched to its pixel by its index in the swath, and the bench fails the run if either figure passes
the bound.

Result
------

The sign-off bench ran ``+test=workload +period_ns=0.68`` in run 6 (commit 801895b) and printed:

.. code-block:: text

   run workload: 2 swaths, 6144 render pixels, 6144 scores (0 with two coefficient entries possible), 0 dropped measured pixels, 69441 cycles
   FIGURE cycles 69441
   FIGURE cycles_per_pixel 8.000
   FIGURE latency_cycles 8247
   FIGURE latency_presented_cycles 8254
   most latency from presentation: swath 0 pixel (1,0), presented 7 cycles before its transfer
   BENCH PASS

The release run (run 7, commit 6e0a6fc) ran the same bench and printed the same FIGURE lines.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Bound
     - Margin
   * - Transfer to score
     - 8247 cycles
     - 8258 cycles
     - 11 cycles
   * - Presentation to score
     - 8254 cycles
     - 8258 cycles
     - 4 cycles
   * - Throughput
     - 8.000 cycles a pixel
     - 8.0
     - none

The last pixel that a score needs, (x+2, y+2), is transferred 8208 cycles after the score's own pixel, so the
bound leaves 50 cycles from that transfer to ``score_valid``, and the score left 39 cycles after it. The figures
are cycle counts of the RTL, so they hold at any clock period that the layout meets.
