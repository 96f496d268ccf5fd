Run 2: the datapath retimed for 680 ps
======================================

RTL of commit 4da405b, ``make place``, placement seed 1, LVT and RVT only (the SLVT step of the flow turned off
for this comparison).

Run 1 showed that synthesis aimed the whole design at a slower clock because one input path was out of reach.
The measured and render inputs now pass a port register before any logic. That alone took placed WNS from
-170 ps to -46 ps, and synthesis then reported every internal path in reach.

The remaining paths were arithmetic. Each was shortened without a new pipeline stage where the budget had
none to give, and with one stage where it had:

.. list-table::
   :header-rows: 1

   * - Group (endpoint)
     - Cause
     - Fix
   * - u_mac (``acc_sum_q``, ``product_q``)
     - 36 partial-product rows and the accumulator in one cycle
     - weights Booth-recoded in the free cycle after the bank read; rows reduced to 8 vectors, accumulator kept
       as 3 vectors, 23 bits wide
   * - u_rq1..3 (``product_s2``)
     - 32 x 16 signed product and a carry-propagate add in one stage
     - magnitude-only product (a negative sum requantizes to 0), scale Booth-coded by its producer, the last
       XOR moved into the shift stage
   * - u_layer1 (``out_acc``)
     - sign extension of nine products and the padding mask on the multiplier path
     - explicit tree without long sign extension; padding zeroes the weights in the select stage
   * - u_scorer (``sum_q``)
     - queue mux on the residual path, six vectors into the sum
     - registered head of the delay line, Booth digits with the residuals, the coefficient read a cycle earlier
   * - u_config (``op_rdata``)
     - one read mux over all staging registers
     - the staging half of the mux registered every cycle
   * - u_seq (inputs)
     - 32-bit counters straight from the ports
     - port registers; ``render_ready`` computed a cycle ahead

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - Placed WNS / TNS at SS
     - -170 ps / -126 ns
     - +10.8 ps / 0
   * - Placed WNS, seeds 2 to 5
     -
     - +21.1, +3.9, +22.4, +19.9
   * - Placed hold WNS
     - -3 ps
     - +15.9 ps
   * - Synthesized cells, registers
     - 49,759, 10,762
     - 47,163, 11,799
   * - Latency from transfer / presentation
     - 8246 / 8253
     - 8247 / 8254 (limit 8258)

The worst group after the fix is layer 1 (+10.8 ps). A further real gain there needs one more pipeline stage,
which the 40-cycle budget does not leave. All twelve bench runs pass on this RTL, and the floorplan checks pass.
