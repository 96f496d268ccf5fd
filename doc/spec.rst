CAIMAN-DDC specification
========================

CAIMAN-DDC is one comparator slice of the image computer of a photomask inspection tool. Each slice takes one
512-pixel tile column of the rendered mask database, predicts the transmitted and reflected images with a
three-layer convolutional network, and scores the measured images against that prediction, one pixel every eight
core cycles (184 Mpixel/s at 1.47 GHz). The slice is one hardened level, ``caiman_ddc``, on ASAP7, closed at
680 ps at the SS corner (0.63 V, 100 C). Its ports and registers are in the CAIMAN-DDC interface document.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Note
   * - ``COLUMNS`` (C)
     - 8
     - MAC columns of layer 2
   * - P
     - 8 cycles
     - pixel interval, ceil(64 / C)
   * - Line
     - 512 pixels
     - one tile column
   * - Swath
     - H lines, 3 to 65535
     - ``SWATH_LINES`` at the request
   * - Flush
     - 1026 slots
     - after the last line of a swath
   * - Latency bound
     - 8258 cycles
     - 2 x 512 x P + 3P + 42, from a render transfer to its score

C stays at 8. The throughput and latency goals of the specification are stated at C = 8, the weight banks
(64 words = 8 model sets x 8 cycles) fit only that value, and the first synthesis at C = 8 lies near the planned
82,000 cells (section "Sizes and margins").

Arithmetic
----------

The model below is the reference, and the RTL gives the same bits for every input. Coverage ``cov[y][x]`` is the
render pixel of line *y* (0 to H-1) and column *x* (0 to 511) of a swath.

Padding is zero on all four edges for every layer. A tap at row -1 or H or at column -1 or 512 reads 0, both for
coverage in layer 1 and for features in layer 2. The RTL forces these taps to 0 at the window multiplexers from
the x and y counters, so stale or uninitialized line-buffer contents never reach a result.

Requantization takes a signed accumulator *acc*, an unsigned 16-bit scale *m* and a shift *s* from 0 to 31, and a
ceiling *top*:

.. code-block:: text

   p   = acc * m                          exact, signed
   p   = p + 2^(s-1)   when s > 0          round half up
   q   = floor(p / 2^s)                    arithmetic shift right
   out = min(max(q, 0), top)               ReLU, then saturation

For example, acc = -5, m = 3, s = 2 gives p = -15 + 2 = -13, q = -4 and out = 0; acc = 5 gives 17, q = 4.

The three layers are, with taps numbered *t* = 3(dy+1) + (dx+1) for dy, dx in {-1, 0, 1}:

.. code-block:: text

   a1[k][y][x] = sum over t of  w1[k][t] * cov[y+dy][x+dx]                  k = 0..7
   f1[k][y][x] = RQ(a1, L1 scale k, L1 shift k, 255)
   a2[c][y][x] = sum over i = 0..7 and t of  w2[c][i][t] * f1[i][y+dy][x+dx]   c = 0..7
   f2[c][y][x] = RQ(a2, L2 scale c, L2 shift c, 255)
   a3[o][y][x] = sum over c of  w3[o][c] * f2[c][y][x]                       o = 0 (T), 1 (R)
   p[o][y][x]  = RQ(a3, L3 scale o, L3 shift o, 1023)

Weights are signed eight-bit values, activations unsigned eight-bit values. The sums fit easily in 32 bits: the
largest layer-2 sum is 72 x 255 x 128 = 2,350,080. w2[c][i][t] is taken from the model set of the swath as the
interface document gives it (bank word of set and input channel *i*, bits [72c + 8t +: 8]).

The scorer compares the prediction with the measured pixel (T, R) of the same position, and takes *a*, *b*,
*c*, *s*, the threshold and, from release 1.1, the flag mask *m* from the coefficient entry of the pixel's
region class:

.. code-block:: text

   dT    = T - p[0]                 signed, -1023..1023
   dR    = R - p[1]
   sum   = a*dT*dT + b*dR*dR + c*dT*dR    exact, signed
   q     = floor(sum / 2^s)
   score = min(max(q, 0), 65535)
   flag  = score > threshold and m = 0

A negative sum gives a score of 0. A pixel whose measured pixel was dropped leaves with score 65535 and flag 1,
whatever *m* is.
The largest sum, 2 x 16383 x 1023\ :sup:`2` + 8192 x 1023\ :sup:`2`, needs 37 bits.

Data flow and slot schedule
---------------------------

Every render transfer opens one slot of P = 8 cycles. Render pixel (x, y) completes the coverage window of
layer 1 at (x-1, y-1) and the feature window of layer 2 at (x-2, y-2). In its slot the layer-1 unit computes
the eight channels of feature (x-1, y-1), one channel a cycle, and the MAC array takes those channels as they
appear, one input channel a cycle, for score (x-2, y-2). Layer 3 and the scorer follow.

Each slot's work is a job, which carries its own valid bit, its position, its model set and its working-copy
select down the pipeline. Stages after the MAC array run from the job's valid and never wait for the next slot,
so a stalled render stream holds back no score that already has its inputs.

A line of 512 pixels needs two more jobs than it has pixels, because feature (511, y-1) and scores (510, y-2)
and (511, y-2) need no pixel of line y+1. We call them line-end jobs E1 (feature (511, y-1) and score
(510, y-2)) and E2 (score (511, y-2)), and they exist for lines y of 1 and more (E1) and 2 and more (E2). Pixels
0 and 1 of a line have no layer-2 work of their own, and pixel 0 no layer-1 work either, so the line-end jobs
of the line before share their slots:

* At a cycle where a slot can start and a render transfer takes place, the slot is the pixel's. Pixel 0 takes
  the first waiting line-end job into its slot, and pixel 1 takes E2 if it is still waiting.
* At a cycle where a slot can start, a line-end job is waiting, and no render transfer takes place, the next
  line-end job takes the slot alone, and ``render_ready`` is low for that slot.

In the sustained stream every line therefore costs exactly 512 slots. When the renderer or the sensor pauses
after a line, both line-end jobs still run within two slots of the last pixel, and the scores of columns 510 and
511 do not wait for the next line.

After the last line of a swath the sequencer runs the flush: 1026 slots of its own (two lines of virtual pixels
in rows H and H+1, and pixels 0 and 1 of row H+2, which carry the last line-end jobs), with ``render_ready`` low.
Virtual pixels carry zero coverage, and the padding rule masks them in any case. The flush completes scores
(x, H-2) and (x, H-1). The next swath starts when the flush ends, if a request is pending.

Swaths, model sets and working copies
-------------------------------------

A swath is H lines (``SWATH_LINES``), scored with one model: the layer-2 weights of its model set, and its
working copy of the layer-1 and layer-3 weights and the three requantizers' scales and shifts. A request
copies the staging registers into the working copy of the requested swath. Two working copies are kept, and
each job selects its own, so the first jobs of a new swath and the last jobs of the old one can be in the
pipeline together, each stage using the copy of the job that it is working on. The layer-2 bank address is
{model set, input channel} of the job. So a switch takes effect at each stage with the first job of the new
swath, never mid-pixel.

The busy mask on the ``hclk`` side keeps bank writes out of every model set that a pending or running swath
holds, as the interface document gives it. The core's ``SETS_IN_USE`` is the reference for the mask. It holds
the pending swath's set from the request on and the running swath's set until the last bank read of its last
flush job. Whenever a bit of ``SETS_IN_USE`` clears, and at the release of the core reset, the core raises a
release level. The ``hclk`` side sees it through a synchronizer, reads ``SETS_IN_USE`` through the bridge, and
loads the mask from that read. The read clears the release level, unless another bit clears after it was
taken. Because the bridge serves one operation at a time and in order, the read that frees a set always follows
every request that holds it. After the fabric reset the mask is all busy and not valid until the first such
read.

The coefficient table is not part of a model. Each entry is written whole, and a score reads its entry once, so
a rewrite while scores stream gives each score either the old entry or the new one.

Measured stream
---------------

The sensor paces the slice. Render pixel *g* of the continuous stream is taken only once measured pixel *g* has
been counted, so the renderer must run ahead of the sensor. Measured pixels wait in a two-entry skid buffer
that stores each pixel with its index. At a render transfer the head of the skid buffer is compared with the
render pixel's index: equal indices pair, and otherwise that measured pixel was dropped, and the job is marked
to give score 65535 with flag 1. The measured values, the region class and the mark travel in the measured
delay line beside the network and meet the prediction at the scorer.

Dropped pixels are counted like stored ones, so an overrun never shifts the pairing of later pixels, and a swath
always ends on time. This is the fix for a failing case in which one drop misaligned every later pixel and held
back the end of the swath.

Latency budget
--------------

Score (x, y) needs render pixels up to (x+2, y+2), which are transferred two lines and 2P after (x, y) in the
sustained stream. The bound of 8258 cycles therefore leaves P + 42 = 50 cycles from that last transfer. The
renderer may present a pixel up to P - 1 cycles before its transfer, so we keep the pipeline at 40 cycles, which
holds the bound from presentation too (8248 + 7 = 8255). Line-end scores (510, y) and (511, y) finish one and two
slots later than their neighbours, and their last needed pixel (511, y+2) arrives only two lines after them,
which is the same 8248 cycles.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Ready at
   * - Accept, coverage window
     - 1
     - 1
   * - Layer 1, channel t: weight select, multiply, tree
     - 3
     - 4 + t
   * - Layer-1 requantizer
     - 3
     - 7 + t
   * - Feature window select and clone
     - 2
     - 9 + t
   * - Layer-2 column: product, tree and accumulate
     - 2
     - 11 + t, last at 18
   * - Holding register, layer-2 requantizer per channel
     - 1 + 3
     - 22 + c, last at 29
   * - Layer 3 accumulate, last channel
     - 1
     - 30
   * - Layer-3 requantizer
     - 3
     - 33
   * - Scorer: residuals, squares, coefficients, sum, shift, saturate, compare
     - 6
     - 39
   * - Output register
     - 1
     - 40

The RTL may move a stage boundary where placed timing asks for it, and may add stages while the total from
transfer to ``score_valid`` stays at 40 cycles or fewer. The testbench measures both figures.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Clocks
     - Word
   * - ``u_cov_buf/u_ram``
     - ``fakeram7_256x32``
     - ``clk``
     - coverage of rows y-2 and y-1, two pixels a word
   * - ``u_feat_buf/u_ram0``, ``u_ram1``
     - ``fakeram_256x128``
     - ``clk``
     - one feature row each, two pixels of 8 x 8 bits a word
   * - ``u_weights/u_bank0`` .. ``u_bank8``
     - ``fakeregfile_64x64``
     - read ``clk``, write ``hclk``
     - layer-2 weights, 8 model sets x 8 input channels
   * - ``u_meas_delay/u_ram0``, ``u_ram1``
     - ``fakeram_256x64``
     - ``clk``
     - two measured pixels a word: T, R, region class and the drop mark
   * - ``u_scorer/u_coef``
     - ``fakeram_256x64``
     - ``clk``
     - coefficient entry by region class

The single-port RAMs need one read and one write per pixel pair, so they fit in two slots with room to spare.
Their read data is undefined in a cycle after ``ce_in`` was low, so each consumer uses read data only in the
cycle after an enabled read. The kit's models of these macros are unusable (single-port writes OR new data into
the old word, one model is empty, and the register file's model has the wrong ports), so the project has its own
model of each, with the LEF's pins, a plain write, and X on read data after an idle cycle. They are used in every
simulation and named for sign-off.

The bank word is written in two 32-bit halves through ``wmask_in``, and the nine banks share one write-data bus
from the AHB slave. The single-port RAMs' clocks and the banks' ``wclk`` are gated to access cycles, because the
kit's Liberty charges 1.345 pJ on every clock edge, about 4 mW a macro at 1.47 GHz.

The measured delay line holds each pixel from its render transfer until its score: 1026 slots plus the
pipeline. Two 256x64 RAMs hold 1024 pixels, and a short register tail holds the rest.

Memory enables and clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every SRAM access belongs to a slot or to a write over AHB, and no macro is enabled in any other cycle. The
cycles of a slot are counted from its start. Cycle 0 is the cycle in which the sequencer starts the slot, which
for a render pixel is the cycle after its transfer (the cycle with ``render_valid`` and ``render_ready``
high), and channel *t* of the slot is beat *t* in cycle *t* + 1. A slot is either a pixel slot, for a render
pixel (x, y) of the swath or a virtual pixel of its flush, or a line-end job alone. Its feature (fx, fy) and its
score follow from the pixel and the line-end jobs that it carries, as section "Data flow and slot schedule"
gives them. Below, y counts the lines of the swath from 0, so the flush pixels have y = H, H+1 and H+2.

.. list-table::
   :header-rows: 1
   :widths: 22 10 48 20

   * - Macro
     - Port
     - Enabled in
     - Per unit of work
   * - ``u_cov_buf/u_ram``
     - single
     - Write in cycle 1 and read in cycle 2 of each pixel slot with x odd
     - 1 write and 1 read per pixel pair
   * - ``u_feat_buf/u_ram0``, ``u_ram1``
     - single
     - Both read in cycle 12 of each slot whose feature has fx odd, and the RAM of the parity of fy
       (``u_ram0`` for fy even) written in cycle 14
     - 2 reads and 1 write per feature pair
   * - ``u_weights/u_bank0`` .. ``u_bank8``
     - read
     - ``ren_in`` in cycles 5 to 12 of every slot, on all nine banks
     - 8 reads per slot
   * -
     - write
     - ``wen_in`` of the addressed bank in the ``hclk`` cycle after the data phase of a bank write answered
       OKAY
     - 1 write per bank write (a 32-bit half)
   * - ``u_meas_delay/u_ram0``, ``u_ram1``
     - single
     - In the RAM of the parity of y (``u_ram0`` for y even), read in cycle 2 of each pixel slot with x odd
       and 2 <= y <= H+1, and written in cycle 3 of each render pixel slot (y < H) with x odd
     - 1 read and 1 write per pixel pair
   * - ``u_scorer/u_coef``
     - single
     - Read in cycle 32 of each slot with a score. One write for each coefficient entry, in the first cycle
       without a read after the bridge hands the entry to the core, so before its high half is answered OKAY
     - 1 read per score, 1 write per entry

The cycles follow from the pipeline. Layer-1 channel *t* leaves its requantizer in cycle *t* + 6, so the
feature line buffers are read with channel 6 and written in the cycle after channel 7. The bank read of beat
*t* comes four cycles after the beat, so that the weights meet the window of that channel at the MAC columns.
The coefficient entry is read with the transmitted prediction, which reaches the scorer in cycle 32. Slots are
at least eight cycles apart, so the accesses of two slots never meet.

Each single-port RAM is clocked through its own clock gate, whose enable is the RAM's ``ce_in``, so its clock
pin sees an edge in exactly its enabled cycles and in no other. The write clock ``wclk`` of a bank is ``hclk``
gated by ``wen_in`` in the same way. The read clock ``rclk`` of the banks is ``clk`` without a gate, and
``ren_in`` alone decides the reads. A core reset ends every slot in flight, so from the cycle after the first
``clk`` edge with the synchronized core reset high no ``clk``-side enable rises until a new slot starts or a
coefficient entry arrives. A fabric reset cancels a bank write whose data phase it meets. In mode ``shift``
every gate is open.

Per swath of H lines the accesses add up as follows, counted over the jobs of the swath. A swath has 512 x H
render slots and 1026 flush slots (rows H and H+1, and pixels 0 and 1 of row H+2), and A line-end slots alone,
where A is 0 in a sustained stream. The features of rows 0 to H are all computed, and of row H+1 only (0, H+1).

.. list-table::
   :header-rows: 1

   * - Macro
     - Reads per swath
     - Writes per swath
   * - ``u_cov_buf/u_ram``
     - 256 (H + 2) + 1
     - 256 (H + 2) + 1
   * - ``u_feat_buf/u_ram0``
     - 256 (H + 1)
     - 256 (floor(H/2) + 1)
   * - ``u_feat_buf/u_ram1``
     - 256 (H + 1)
     - 256 ceil(H/2)
   * - Each bank
     - 8 (512 H + 1026 + A)
     - none, writes come from AHB only
   * - ``u_meas_delay/u_ram0``
     - 256 ceil(H/2)
     - 256 ceil(H/2)
   * - ``u_meas_delay/u_ram1``
     - 256 floor(H/2)
     - 256 floor(H/2)
   * - ``u_scorer/u_coef``
     - 512 H
     - none, one per coefficient entry written

For example, a sustained swath of six lines enables the coverage RAM 2049 times for writes and 2049 times for
reads, each feature RAM 1792 times for reads and ``u_ram0`` 1024 and ``u_ram1`` 768 times for writes, each bank
32,784 times, each measured RAM 768 times for reads and 768 for writes, and the coefficient RAM 3072 times.
Loading one model set takes 16 writes on each bank, 144 in all.

Note that a few of these accesses feed no score. The flush writes the coverage of rows H and H+1 and the
features of row H, which reach only masked taps, and the banks are read for every slot, also for the slots of
rows 0 and 1, whose products the MAC array never hands on.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - ``clk``
     - ``clk``
     - 680 ps
     - everything but the AHB side
   * - ``hclk``
     - ``hclk``
     - 2.5 ns
     - AHB slave, bridge request side, bank write ports
   * - scan shift
     - ``clk``, ``hclk``
     - 10 ns
     - both, in mode ``shift``

``clk`` and ``hclk`` are asynchronous. Each reset passes an asynchronous-assert, synchronous-release synchronizer
whose output is registered once more, so every flip-flop of the domain sees assertion and release on the same
edge. All other flip-flops reset synchronously, because ASAP7 has no scan flip-flop with an asynchronous reset.
The synchronized reset is ORed into every clock-gate enable, so gated registers reset too.

``render_ready`` is the one output gated directly by the asynchronously asserted core reset, so no render
transfer is taken from the instant ``rst_n`` falls. From releases 1.6 and 2.1 the gate also takes the core reset
synchronizer's second stage, which ``rst_n`` clears at once and which rises only at the release, so that a
pulse of ``rst_n`` between two ``clk`` edges closes the port until the core is out of reset too. The AHB answers come only from ``hclk`` registers, so they
never change between ``hclk`` edges. A gated answer had been planned there too, but a core reset changing the
answer just before an ``hclk`` edge could leave master and slave disagreeing on whether a transfer ended, so
the slave uses the synchronized core-reset level instead.

The crossings are these and no others:

* The configuration bridge, a four-phase request and acknowledge. The ``hclk`` side holds the operation (kind,
  address, 64-bit data) while the request is high, and the core samples it only after the synchronized request
  rises, so the held fields are qualified data. They have no reset. The core's answer (read data and a refusal
  bit) is held the same way while the acknowledge is high. Operations are a register write, a register read, a
  whole coefficient entry, and the ``SETS_IN_USE`` read. Every one is idempotent, so a reset of either side in
  mid-handshake repeats or drops an operation but never tears one. From releases 1.6 and 2.1 the core, after its
  own reset, takes no operation until it has seen the ``hclk`` side's view of the reset (its synchronized
  core-in-reset level, or its own reset) rise and fall through a third synchronizer, so that an operation that
  the ``hclk`` side started before it saw the reset, and then ended with an ERROR, never acts after it (but for
  the bridge's own ``SETS_IN_USE`` read after a second core reset within a few nanoseconds, which is repeated,
  DR-44).
* Status from ``clk`` to ``hclk`` (core in reset, idle, overrun, release): two-flop synchronizers on single-bit
  levels. The core-in-reset level is stretched so that the ``hclk`` side sees even the shortest core reset.
  From releases 1.6 and 2.1 the ``hclk`` side's view of the core reset returns to ``clk`` the same way.
* The bank write ports, inside the macros, guarded by the busy mask.

Modes, scan and clock gating
----------------------------

Two modes, ``func`` and ``shift``. ``shift`` sets ``test_mode`` and ``scan_en`` to 1 and runs both clocks at
10 ns. Every flip-flop but the four reset-synchronizer flip-flops is scanned, in 16 chains: 15 on ``clk`` and one
on ``hclk``, so no chain crosses a domain, and no chain ends on a synchronizer's first stage. The chains are
stitched by placement after the first global placement, and ``scan_en`` gets a buffer tree. ASAP7's scan
flip-flop has only an inverted output, so chains invert, and the flow records each chain's inversion.

Clock gates are ICG cells behind ``ddc_clock_gate``, with the test enable on ``scan_en``. Gated groups are the
staging and working registers (on write), the coverage and feature windows (on slot start), the MAC pipeline
(while a swath runs), the through-bus data (on valid), the measured tail and the scorer (on a job), and the
SRAM clocks.

Floorplan and clocking
----------------------

The die is the block's boundary, which the chip reserves sixteen times: a rectangle at 1.6:1 with the long side
west to east. The core inside it was sized from the first synthesis at 62% utilization (cells, taps and macros
over the core). Macros stand upright (R0, MY, MX or R180), because their pins
are on M4 along one side edge, and they face the logic they serve.

.. code-block:: text

                            north: render_*
      +----------------------------------------------------------------+
      | FLB0  FLB1 | CLB | layer 1     | window select and clones       |
      |            |     |-------------+------------------------------+ |
      |            |     | MAC columns 0 .. 7, west to east           | | COEF, requant 2,
      |            |     +--------------------------------------------+ | layer 3, scorer
      |------------+  WB0 WB1 WB2 WB3 WB4 WB5 WB6 WB7 WB8                | MDL0 MDL1
    W | bus stage 1 ==== through-bus band, M6 over the bank row ====> bus stage 2 | E
      | measured input   AHB slave, bridge, configuration                 |
      +----------------------------------------------------------------+
               south: ahb_*, clk, hclk, rst_n, hresetn, scan_*, test_mode

The bank row lies between the MAC columns and the AHB side. The banks stand MX or R180, which puts
``rdata_out`` at the top toward the columns and the write pins and clocks at the bottom toward the AHB side.
Bank *j* sits under columns 8j/9 to 8(j+1)/9, because the column-major packing gives each column its weights
from at most two neighbouring banks. The through bus enters and leaves at the height of the bank row. Over the
banks M1 to M4 are blocked and M5 to M7 idle, so the bus band there costs the MAC array no tracks. Stage 1 sits at
the west edge, stage 2 just west of the east macros, and the full cycle between them covers the width. The
measured input is registered at the west edge and carried east along the south band to the delay RAMs beside
the scorer.

The macro clock pins hang on the register tree, not on a tree of their own, so that a macro and the flip-flops
that feed it are clocked together and hold costs few buffers. Each SRAM gets a leaf of its own. The tree is
built for a skew of at most 30 ps, and the constraints are read again once it is built, so that the port
budgets count from the mean clock arrival at the port registers. Run 7 (release 1.0) measured 222 ps of insertion on
``clk`` at TT and 22.8 ps of skew. The skew is sign-off's ``clock_skew_ns``: the latest register clock pin of
``clk`` less the earliest, at SS, each at the middle of its early and late arrival (run record 43); earlier
editions of this section called it a TT figure.

The tree of release 1.2 misses that target: run 17 measured 38.6 ps of skew at SS (27.5 ps at TT). Its leaves
were built for 86 ps of slew on smaller buffers to save power. The tree builder balances by a delay model of
its own, which reads a branch behind a slow edge faster than the timer does: it reported 28.1 ps for this tree,
which the timer read as 37.7 ps before routing. That is the cause that run record 43 found in the 1.6 GHz grade
too, here on a tree that the builder had already built near the target. Setup and hold are met at both corners
with the 5% OCV derates, so the miss costs no timing inside the block, and the port registers, which set the
budgets that the chip sees, lie within 19.7 ps of each other. Releases 1.3 and 1.4 keep this tree, so the miss
stands there too. A later 1.47 GHz release that is laid out anew would meet the target as the grade does:
estimates by the kit's rules and the tree balanced by the timer, on the placed tree and on the routed one
(``flow/clock_balance.tcl``). Kept as released, the tree of release 1.2 could only be balanced as an ECO on
its routed database (the routed passes alone, which resize and reflavour cells in their sites and reroute
their nets). In the grade the balance cost no clock power (6.74 mW against 6.87 mW before) and lowered the
mean insertion at SS by 15 ps; on release 1.2's slow leaves it would make cells larger or LVT, and release 1.4
keeps only 0.016 mW of its power target, so that power would have to be found elsewhere in the same release.

Power
-----

M1 and M2 rails, M5 and M6 stripes, M7 straps and M8 and M9 straps. Signal routing stays on M2 to M7. The IR limit
is 3% per rail with 1.2 mW for each SRAM. The nine banks are read in eight cycles of every slot, so the bank row carries
the densest current, and its straps and feed points are denser than elsewhere. The grid is fed at points on M9
that stand for the chip's bumps, at the pitch that the flow states, never at every strap.

Sizes and margins
-----------------

The first synthesis at C = 8, LVT and RVT only, at 680 ps gave 49,759 cells (49,718 logic cells without buffers
and ties), 10,762 registers and 14,764 um\ :sup:`2` with 7,374 um\ :sup:`2` of macros. That is well under the
planned 82,000, because each full adder of the multipliers and carry-save trees maps to one FAx1 cell, and the MAC
array came to 22,400 cells instead of 38,000. C = 8 is the largest allowed value and so the one nearest the plan,
and it is the value that the throughput and latency goals assume. No logic is added to reach a size.

The core is sized from that synthesis at 62% utilization: 197.9 x 123.7 um (24,474 um\ :sup:`2`). The
outline is then fixed at RTL freeze (below). The frozen RTL synthesizes to 47,342 logic cells with 11,797
registers. Three counts of that netlist appear in the documents, and they differ only in what they include:
47,391 instances on the synthesis summary's ``cells`` line, 47,376 standard cells in sign-off's
``synth_cells`` (the 15 SRAMs left out), and 47,342 logic cells (the 16 buffers and 18 tie cells left out as
well), which is also sign-off's ``logic_cells``. The documents quote the logic cells. The placed design holds about 57,000 to 60,000 cells once scan, the clock trees, port buffers
and hold buffers are in, at 68 to 70% utilization. These counts, not the first estimate of 82,000, are the
size of the block at C = 8.

About 1,818 macro data inputs need about 50 ps of hold at FF, about five buffers each, so 3,000 to 9,000 hold
buffers (230 to 660 um\ :sup:`2`) are budgeted in the core area. The routed layouts so far took 2,615 to 6,255.
The block leaves 10 ps of hold in its repairs, twice the 5 ps it needs alone, because the top level times
sixteen copies flat and reads hold inside a block 4 to 6 ps worse there. Run 7 (release 1.0) took 3,688 hold buffers
for it.

Verification
------------

The reference model (``model/``) implements the arithmetic, the padding, the swath rules and the measured
pairing above. The self-checking testbench compares every score and flag with it, bit for bit, and its runs are
listed in the CAIMAN-DDC testbench plan (``tb/``).

RTL freeze
----------

The RTL is frozen as of commit fad8035. Its core, sized at 62% utilization from the frozen netlist and held by
the flow from now on, is 198.072 x 123.660 um (458 rows of 3668 sites, 24,494 um\ :sup:`2`). The die around it
is 203.472 x 127.170 um (471 rows of 3768 sites, 25,876 um\ :sup:`2`), exactly 1.6:1, with the core in its
middle on the row and site grid: 2.700 um from the west and east edges, 1.620 um from the south edge and
1.890 um from the north edge. The first frozen outline put the same 2.16 um margin on all four sides, which made
only the core 1.6:1 and left the die, the boundary that the chip reserves, at 1.581:1 (202.392 x 127.980 um). The
die now keeps that outline's area within 0.1% at the specified shape. With the taps as placed the core starts
at 61.3% utilization, since the sizing allowed for a tap every 25 um in every row and the kit's pattern puts
them in alternate rows. A later RTL change needs a reason from a report, a review or a
failing test, and is recorded with it.

Release 1.1
-----------

Release 1.1 adds the flag mask of the coefficient entry as an engineering change order on the routed layout
of release 1.0, whose RTL, scripts and layout stay as they are. The change is a patch to the scorer. The entry's
bit 63 is registered with the other coefficient bits (``coef_q[63]``), and it is ORed into ``limit_off_q``,
the register that already keeps a class whose threshold is 65535 from ever flagging. A dropped measured pixel
sets the flag past that register, so it is still flagged. The mask is read with the rest of the entry, so a
rewrite while scores stream gives each score the old entry or the new one whole.

In the layout this is one scan flip-flop and one NAND2. Synthesis of the patched RTL is the reference for
equivalence and names the new register, but the layout takes only the change from it: the ECO script adds the
two cells on free sites next to ``coef_q[62]`` and ``limit_off_q`` with every cell of release 1.0 locked,
clocks the register from its neighbour's clock leaf, stitches it into the nearest of the shortest core chains
and routes the eight changed nets again. The chain lengths thus stay within one of each other, and the longest
chain keeps its length.

Release 1.2
-----------

Release 1.2 keeps the function, the floorplan, the pins and the power grid of release 1.1 and draws less power
on the sustained workload. The clock tree is built again on the placement of release 1.1, with leaves aimed at
86 ps at the slow corner on buffers up to BUFx8 and twice the spacing on the clock nets. Hold repair may use the
kit's delay cells, which pad the through-bus inputs with one cell where six buffers stood. On the routed layout,
LVT cells with setup slack to spare take their RVT twins and then smaller sizes, each only while every path
through it keeps 12 ps of setup and its hold. The logic, the port nets and the port buffers stay those of
release 1.1, so no repair rebuilds cones of logic, and the scan chains keep their order. The margins of release
1.0 hold as they were, the block's 6 ps of hold at FF and SS for the top level among them.

Release 1.3
-----------

Release 1.3 is release 1.2 with spare cells, so that a functional fix found after the base layers are made can
be done by changing metal and vias alone. Every cell, wire and via of release 1.2 stays where it is. The spares
sit in 47 groups of twelve cells and two tie cells, 658 cells in all, which is 1.2% of the 56,252 logic cells
and registers.

Each group holds the cells that the fixes of this block would take. The flag mask of release 1.1 took a scan
flip-flop and a NAND2; a changed compare takes XOR and NAND or NOR gates, a changed mux select an AND-OR-invert
and an inverter, and a gated enable a NAND, a NOR or an AOI/OAI. So a group has two ``SDFHx1_ASAP7_75t_R``,
the block's own register type, two ``INVx1``, two ``NAND2x1``, one each of ``NOR2x1``, ``AOI21x1``,
``AOI22x1``, ``OAI21x1`` and ``XOR2x2``, and a ``BUFx2`` for a longer wire. All are RVT, whose leakage is a
tenth of LVT's, because release 1.2 met its power target by only 0.022 mW; a fix cannot change a cell's Vt in
metal anyway. Sizes are the block's own most common ones, and the thin xp cells stay out as in the flow.

Groups are shared out by registers: 1% of the logic cells over 14 cells a group gives 40 groups, and each unit
gets its share of them by its register count (MAC array 14, configuration 12, scorer 3, feature buffer and
through bus 2 each, one each for layer 1, layer 3, the three requantizers, the measured delay line and the
sequencer). A unit with less than half a group's share gets none and is reached from its neighbours. Within a
unit, the groups go to the centres of its cells by k-means, moved to the nearest cell outside the macro
keep-outs and outside the through-bus band, where the bus holds the M4 to M7 tracks that a fix would need.
Then a group is added wherever a cell is still further than D from every group, at the middle of the cells
that it must reach, which gave 7 more; four of those stand inside the band's west end, where layer 1, the first
bus stage and part of the configuration sit under the bus and no place outside the band is close enough.

D is 25 um, Manhattan from the centre of a group. A spare of size x1 driving 25 um of M2 or M3 at SS adds
30.6 ps (NAND2x1) or 30.2 ps (INVx1), which is just under 5% of the 680 ps clock, and 30 um would add 37 ps
(``eco/spares/reach_cost.py`` from the kit's Liberty and the layout's wire estimate of 32 ohm and 0.17 fF a
micron). A fix that takes a signal to a spare and back thus costs at most about 9% of the clock in wire, and
the ``BUFx2`` halves that on the longer side. The cells of a group lie within 8 um of its centre. The largest
distance from any logic cell to its nearest group is 24.0 um (``make sp_spare_check``).

A spare goes on free sites of the routed layout where no M2 wire of release 1.2 touches the spare's own M2
(the scan flip-flop has pins and obstructions on five of the six M2 tracks of its row), where every M1 pin
that its tie reaches has a free M2 track above it, and with two free sites on each side where the area allows.
M3 wire over the cell counts as extra distance. Each group's ``TIELOx1`` drives the flip-flops' D, SI, SE and
CLK, the inverters, the NOR, the XOR and the buffer (15 pins), and its ``TIEHIx1`` drives the two NANDs, the
AOI21, the AOI22 and the OAI21 (14 pins), so a fix finds both levels in every group. Outputs are open. The
flip-flops' clocks are held low, so they draw no clock power and the tree of release 1.2 keeps its cells and
sinks, and their scan pins are tied, so the chains keep their order. The tie nets were routed with every wire
of release 1.2 held as a fixed shape, and the stage compares every old wire after routing: none moved.

Names follow ``spare_gNN_ROLE`` for the spares (``spare_g07_nand1``), ``spare_gNN_tielo`` and
``spare_gNN_tiehi`` for the ties, and ``spare_gNN_lo`` and ``spare_gNN_hi`` for the tie nets. Groups are
numbered south to north and then west to east, and ``build/caiman_ddc_spares/reports/spares.rpt`` lists each
group's unit and centre.

A metal-only fix then goes as follows. The nearest group that holds the cells is taken. For each input that the
fix uses, the via from the pin to the tie net is cut and the pin is wired to its new driver; the inputs that it
does not use stay tied, and the output is wired to its loads. A spare flip-flop joins the clock tree by cutting
CLK from the low tie and wiring it to the nearest leaf net of its clock, where the leaf buffer then drives one
more sink. It joins a scan chain between two neighbouring flip-flops of the nearest chain: the wire from the
first one's QN to the second one's SI is cut, the first QN drives the spare's SI and the spare's QN drives the
second SI, and SE moves from the tie to the scan-enable net of a neighbour. The chain then gets one more
inversion, which the chain file and the scan test must follow. The fix is judged with ``[frozen]`` keeping
``base_layers`` (the same cells in the same places, fill included) besides the ports, pins, pin order and
outline, so nothing below the metal may change.

Release 1.4
-----------

Release 1.4 adds ``FLAGS_OFF``, one control bit that turns ``score_flag`` off for every score, and feeds the VSS
rail end west of weight bank 0 that set the static drop of releases 1.2 and 1.3. Both changes are made in metal
and vias alone on the routed and filled layout of release 1.3: no cell is added, removed, resized or moved, and
no base layer changes. The bit, its read-back, its timing against the write's response and what each reset does
to it are given in the CAIMAN-DDC interface, section "Flags off". In short, it is bit 10 of ``CORE_STATUS``, a
write to ``CORE_STATUS`` with bit 11 clear sets it to bit 10 of the data and is answered OKAY where release 1.3
gave an ERROR, a write with bit 11 set is refused as before, a core reset clears the bit and a fabric reset keeps
it.

Why ``CORE_STATUS``
~~~~~~~~~~~~~~~~~~~

The bit must act without a swath request, so it cannot be a staging register. Of the registers that are not
staged, ``SWATH_REQUEST`` starts a swath on every write and ``ERROR_STATUS`` is written by every host that
clears an overrun, often with all ones, so a bit in either would be changed by hosts written for release 1.3.
``SETS_IN_USE`` and ``CORE_STATUS`` were read-only, and a write to them was refused. ``CORE_STATUS`` is the
core's own control and status word, and the layout already decodes it for the read mux and the refusal: the
select (net ``_05112_``, its complement ``_05094_``) and the write strobe's parts (``_04745_`` and its
complement ``_04744_``) exist as nets beside the configuration logic. A new address would have needed an
eight-bit decode, more than the spares near the configuration logic hold. The nets were found by simulating
the configuration logic of the release 1.3 netlist on 512 random operations biased to the register words, and
the change is proved equivalent to the patched RTL.

Netlist change
~~~~~~~~~~~~~~

The RTL change (``eco/flags_off/rtl.patch``) adds the register ``u_config.flags_off``, drops ``CORE_STATUS`` from
the write refusal, returns the bit at read data bit 10 and gates the scorer's flag register. In gates, with
``W`` the accepted write of ``CORE_STATUS`` (data bit 11 clear) and ``Q`` the register:

.. list-table::
   :header-rows: 1

   * - Function
     - Spare
     - Inputs
     - Output
   * - write_valid and CORE_STATUS selected
     - ``spare_g02_nor0``
     - ``_04744_`` (not write_valid), ``_05094_`` (not selected)
     - ``flags_off_strobe``
   * - not ``W``, with data bit 11 clear
     - ``spare_g02_nand1``
     - ``flags_off_strobe``, ``_00199_`` (QN of ``u_bridge.held_data[11]``)
     - ``flags_off_write_n``
   * - ``W``
     - ``spare_g02_inv0``
     - ``flags_off_write_n``
     - ``flags_off_write``
   * - hold or load: ``W`` ? data[10] : ``Q``
     - ``spare_g02_aoi22``
     - ``W`` with ``_00198_`` (QN of ``u_bridge.held_data[10]``), not ``W`` with ``flags_off_q_n``
     - ``flags_off_hold``
   * - synchronous core reset
     - ``spare_g02_nand0``, ``spare_g02_inv1``
     - ``flags_off_hold``, ``net3989`` (the domain reset, active low, test-mode mux included)
     - ``flags_off_next``
   * - register ``Q``
     - ``spare_g02_sdfh0``
     - D ``flags_off_next``, CLK ``clknet_leaf_61_clk``, SE ``scan_en_tree_net_384``, SI ``_00164_``
     - QN ``flags_off_q_n``
   * - read-back at bit 10
     - ``spare_g03_oai21``, ``spare_g03_inv0``
     - ``_05094_``, ``flags_off_q_n``, ``_00150_`` (QN of ``read_weights_q[10]``)
     - ``flags_off_read`` to ``_07453_`` A2
   * - accepted write no longer refused
     - ``spare_g03_nand0``, ``spare_g03_inv1``
     - ``net2820`` (register operation), ``flags_off_write_n``
     - ``flags_off_error`` to ``_08775_`` C
   * - repeater toward the scorer
     - ``spare_g02_buf0``
     - ``flags_off_q_n``
     - ``flags_off_far_n``
   * - flag gate
     - ``spare_g37_nand0``, ``spare_g37_inv0``
     - ``net10000`` (final step, not in reset), ``flags_off_far_n``
     - ``flags_off_flag`` to ``u_scorer._10415_`` A1, A2, A3

Groups 2 and 3 sit at (131.5, 4.9) and (131.9, 5.1) um, beside the register decode, and group 37 at (183.1,
96.7) um, 6 um from the scorer's flag register. The read-back goes into the AND term of the AOI21 in front of
``op_rdata[10]``, so bit 10 reads ``(settings | weights | selected & Q) & valid``. The refusal goes into the
OA211 in front of ``op_error``, whose register-operation input now also requires that the operation is not an
accepted ``CORE_STATUS`` write. A write with bit 11 set keeps the refusal of release 1.3. The flag gate goes into the OA33 in front of ``score_flag``, on the side of the final
step and the reset rather than on the comparator, which is the register's late input. The file
``eco/flags_off/plan.txt`` is this table as the layout script reads it.

Fourteen spares are taken: in group 2 the NOR2, both inverters, the AOI22, both NAND2s, the buffer and one
flip-flop, in group 3 the OAI21, both inverters and one NAND2, and in group 37 one NAND2 and one inverter. The
used inputs are cut from the groups' tie nets, whose wires are routed again. The register joins
``clknet_leaf_61_clk``, the leaf net with the nearest sink (``read_settings_q[6]``, 1 um away), and the end of
scan chain 5: it shifts from the QN of ``read_weights_q[24]``, the chain's last flip-flop, and drives the output
buffer of ``scan_out[5]``. Chains 0 and 5 were the two short ones at 769 flip-flops, so chain 5 goes to 770 like
the others and the longest keeps its length. Its polarity at ``scan_out[5]`` turns from inverted to true, which
``make fo_route`` writes into the chain files.

Thirty-one nets are routed: the 14 new nets, the 11 nets of release 1.3 whose pins change (``_04744_``,
``_05094_``, ``_00198_``, ``_00199_``, ``net3989``, ``clknet_leaf_61_clk``, ``scan_en_tree_net_384``, ``_00164_``,
``_00150_``, ``net2820``, ``net10000``) and the six tie nets of groups 2, 3 and 37. VSS changes too, by the feed
below, so 32 nets differ from release 1.3 in all. Every other wire of release 1.3 is held as a fixed shape while
they are routed, and the stage compares each one afterwards. The feed goes in first, so the router takes its
shapes as fixed.

New paths
~~~~~~~~~

The estimates use the pin-to-pin distance and the wire cost of the spare check (an x1 driver adds about 30 ps at
SS on 25 um). Slack is from the routed layout with the flow's parasitics and 5% OCV (``make fo_paths``, the
worst path through each new net), setup and hold at SS and FF in mode ``func``. Shift mode runs at 10 ns.

.. list-table::
   :header-rows: 1

   * - Path
     - Wire
     - Estimate at SS
     - Setup SS, FF (ps)
     - Hold SS, FF (ps)
   * - ``op_valid`` through the strobe, ``W`` and the next-state gates to ``Q``
     - 3 to 4 um a net
     - six gates, under 150 ps
     - 338, 502
     - 176, 82
   * - ``held_addr`` and ``held_data`` (``hclk``) to ``Q``, bounded at 1,360 ps
     - 26 um from ``held_data[10]``
     - under 250 ps
     - 672, 1,042
     - not timed (a qualified crossing)
   * - ``rst_n`` in test mode through ``net3989`` to ``Q``
     - 16 um
     - two gates
     - 138, 317
     - 158, 82 (from ``op_valid``)
   * - ``Q`` to ``op_rdata[10]`` and ``read_weights_q[10]`` to it
     - 44 um (net with the scan wire), 12 um
     - about 50 ps of wire, two gates
     - 351, 515
     - 106, 44
   * - ``op_valid`` to ``op_error`` through ``W``
     - 4 to 6 um
     - four gates more than before
     - 328, 497
     - 200, 93
   * - ``Q`` through the buffer to ``score_flag``
     - 143 um, then 17 um
     - about 150 ps (56 ps of wire, 90 ps for the BUFx2)
     - 139, 403
     - 344, 155
   * - ``final_step`` and ``rst_n`` to ``score_flag``
     - 26 um, then 17 um
     - two gates more
     - 46 (from ``rst_n`` in test mode), 261
     - 235, 114
   * - ``Q`` to ``scan_out[5]``
     - 41 um to the output buffer
     - about 60 ps
     - within the port budget (380 at FF)
     - 180 at SS

Hold is met by the gates and the wire alone, so no delay cell is needed, and every new path keeps more than the
6 ps that the block leaves for the top. The worst slack of the block stays on paths that release 1.4 does not
touch (run 23: setup +9.4 ps at SS, hold +8.2 ps at FF).

VSS feed
~~~~~~~~

Record 18 put the worst drop of releases 1.2 and 1.3 at the east end of the VSS rail pair at y = 19.98 um,
4.7 um past its last strap stack at x = 62.4 um, beside weight bank 0. The core's VSS stripe on M5 at x = 67.8 um
stops at the bank's halo, so every rail up to y = 45 um west of the bank ends at x = 67.068 um fed from one
end. Release 1.4 feeds this one from the VSS M6 stripe at y = 18.333 um, which runs under the rail's end, by a
stack on tracks that no signal uses:

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape (um)
     - Via
   * - V2 at (66.006, 19.98)
     - rail M2 to M3
     - ``VIA23_1_3_36_36``, three cuts, as the grid's own
   * - M3
     - 65.934, 19.963 to 66.051, 19.997
     -
   * - V3 at (65.943, 19.98)
     - M3 to M4
     - ``VIA34``, one cut
   * - M4
     - 65.672, 19.968 to 65.963, 19.992
     -
   * - V4 at (65.724, 19.98)
     - M4 to M5
     - ``VIA45_1_2_58_58``
   * - M5
     - 65.664, 18.189 to 65.784, 20.003 (0.12 wide)
     -
   * - V5 at (65.724, 18.333)
     - M5 to the M6 stripe
     - ``via5_6_120_288_1_2_58_322``, as the grid's own

The M5 stub lies 72 nm, the wide-metal spacing, from the signal wires on either side, and the script
(``eco/flags_off/grid.tcl``) stops if any other net's shape comes within spacing of a new one. It adds the
shapes as VSS stripes before any routing, so the router takes them as fixed. The piece of rail fed from one end
is then 1.1 um long. The single V3 cut is the largest resistance of the path (17.2 of about 50 ohm). The other
rail ends at x = 67.068 um, from y = 24 to 48 um, read up to 1.27% by the finer model and are left as they are.
The VDD rail at y = 20.25 um has the same geometry but reads 0.72% by the solver, so it is not fed.

Power and drop
~~~~~~~~~~~~~~

The register's clock pin was held low in release 1.3 and now toggles every cycle, with 3.6 um more leaf wire,
which is about 1 uW of wire and 2 to 3 uW inside the flip-flop. Its data and the long wire toggle only on a
write. The flag gate adds two gates and 17 um of wire to the final-step net, which toggles at most once a score,
under 1 uW. The estimate is 3 to 5 uW in all, and the power target stays at 95.3 mW, 0.019 mW above release
1.3's figure; the sign-off power run decides. The VSS feed adds metal and vias only, which draw
no power. Its target, set before the first sign-off run, is that the worst static drop of VSS and that of VDD,
each taken alone, are within 1.5% of 0.7 V at the sign-off power corner (TT) on the sign-off workload, as the
sign-off IR check reads them, and that the project's finer rail model (``eco/flags_off/rail_drop.py``, M1 and M2
linked at every V1 cut, on the same currents and the solver's voltage at the last strap) reads the worst rail
end within 1.5% too, so that the integration notes need no longer ask the chip for 1.6%.

Release 1.5
-----------

Release 1.5 brings the clock tree of release 1.4 within the specification's 30 ps target as an ECO on the
routed and filled layout of release 1.4, the newest release at the block's own 1.47 GHz and the one that the
chip places sixteen times. The RTL, the bench, the pins, the outline, the locked limits and every target of
release 1.4 stay. Release 1.4 reads 38.6 ps of skew at SS (27.5 ps at TT) with its port registers within
19.8 ps, a tree that release 1.2 built, with one sink more. This section is the plan, set down before the first
layout run from a study on release 1.4's final database (``make tr_study``, ``eco/tree/study.tcl``), which
times the change without touching the layout. Figures of the study are the router's timer on the parasitics
that sign-off extracts (the skew measure's extraction of run record 43, which read release 1.4's skew as
38.6 ps, as sign-off did). SRAM timing and power rest on the kit's abstract views, so figures that involve
them are estimates.

Skew of release 1.4
~~~~~~~~~~~~~~~~~~~

``make skew SKEW_OUT=build/caiman_ddc_flags_off`` gives every register's arrival at SS and TT on release 1.4's
final layout: 11,551 registers of ``clk`` from 328.1 to 366.7 ps at SS (mean 346.9 ps), from 222.3 to
249.8 ps at TT (mean 236.2 ps); ``hclk``'s 248 registers lie within 4.6 ps. The tree has 941 cells, all RVT:
342 BUFx8, 268 BUFx6f, 158 BUFx4, 85 BUFx12f and 88 ICGx1, five to seven levels deep. 1,423 registers lie
under 340 ps and 477 over 360 ps, so the spread is not one stray branch but two groups of branches.

- Earliest 2% (231 registers, 328.1 to 330.7 ps): 107 on six BUFx8 leaves (``clkbuf_leaf_97_clk`` to
  ``clkbuf_leaf_102_clk``, 34 to 37 loads, input slew 37 ps) behind ``clkbuf_leaf_52_clk``, at x 160 to 177 um,
  y 50 to 74 um; 66 on four BUFx8 leaves (``clkbuf_leaf_41_clk``, ``_43``, ``_44``, ``_45``, 34 to 47 loads, input
  slew 45 ps) behind ``clkbuf_leaf_25_clk`` at x 92 to 112 um, y 115 to 125 um; 31 on ``clkbuf_leaf_95_clk`` and
  ``_96`` and 27 on ``clkbuf_leaf_69_clk`` (40 loads). These branches are five levels deep.
- Latest 2% (231 registers, 361.9 to 366.7 ps): 206 on seven BUFx8 leaves (``clkbuf_leaf_70_clk`` to
  ``clkbuf_leaf_76_clk``, 31 to 37 loads, input slew 43 ps) at x 64 to 96 um, y 2 to 20 um, six levels deep
  behind ``clkbuf_3_2__f_clk`` (BUFx8 with one load, input slew 58 ps), ``clkbuf_leaf_20_clk`` and
  ``clkbuf_5_0__f_clk``; 16 behind the clock gate of ``u_config.u_gate_lines`` under ``clkbuf_leaf_33_clk``
  (BUFx4 with 8 loads, 70 ps of cell delay at an input slew of 43 ps); nine behind the weight gates of layer 3
  and layer 1.

The latest and the earliest leaves lie at the same depth (138 of the earliest 231 registers are six levels
deep, like the latest). The difference is in the slow edges behind ``clkbuf_3_2__f_clk`` (58 ps at its input)
and ``clkbuf_leaf_33_clk`` (70 ps of cell delay), which the builder's model reads too fast, the cause that run
record 43 found in the grade.

What changes
~~~~~~~~~~~~

The stage (``eco/tree/tree.tcl`` with ``eco/tree/settings.tcl``, on release 1.4's ``6_2_final.odb`` and the
parasitics that sign-off extracts from its DEF) runs in five steps, and nothing else of release 1.4 may
change; the stage stops if a cell of release 1.4 moves, a cell other than fill under a hold buffer is removed,
or a wire of a net that it does not touch changes.

1. Tree. The timer balances the tree (the procedure of ``flow/clock_balance.tcl`` on the routed tree, at SS)
   with ladders of one master each, so the only change is flavour: the driver of a late branch goes from RVT
   to LVT, which has the same outline, pins and metal, so no cell moves, no wire changes and no fill is
   touched. A change is kept only if it narrows the spread (or keeps it and draws the registers outside a
   22 ps band closer), and if the worst setup slack at SS stays above -10 ps and the worst hold slack at FF and
   SS above 3 ps; the endpoints between these floors and the targets are mended in steps 2 and 4. The study
   gives 38.6 to 27.3 ps with 12 cells to LVT: ``clkbuf_3_0__f_clk`` to ``clkbuf_3_3__f_clk``,
   ``clkbuf_4_0__f_clk``, ``clkbuf_leaf_12_clk``, ``clkbuf_leaf_33_clk``, and the clock gates of
   ``u_config.g_l1_requant[2]``, ``[3]``, ``u_config.g_l2_requant[2]``, ``u_mac.g_col[2]``'s pipe and
   ``u_mac.g_col[4]``'s hold gate. Sizes are not used: with the grade's size ladders the study reaches 24.0 ps,
   but 14 of 24 cells change width and would move neighbours or need new fill, and the greedy search with sizes
   after flavour gains nothing over flavour alone.
2. Setup. Each endpoint under 5 ps at SS takes LVT on the cell of its worst path with the largest delay,
   again and again, until it has 5 ps; clock cells and registers keep theirs. The study has two endpoints,
   ``u_layer3.product_sum_q[27]`` at -4.1 ps and ``[29]`` at +2.8 ps, both captured behind
   ``clkbuf_4_0__f_clk``, whose full adders are RVT; about six cells.
3. Power (below). LVT logic cells whose outputs keep at least 100 ps of setup slack at SS in RVT take RVT.
4. Hold. Each endpoint under 6.5 ps at FF or SS, 0.5 ps above the 6 ps that the top needs, takes a BUFx2
   (RVT) in front of its data pin, on the nearest run of fill wide enough, within 12 um of the register. The
   fill of the run is taken off and the rest of the run filled again with RVT fill. The study has four
   endpoints: ``u_config.g_work[0].copy_n[70]`` (5.6 ps at FF), ``copy_n[313]`` (6.2), ``copy_n[238]`` (6.3) and
   ``u_config.g_l2_requant[7].word_q[8]``'s scan input (6.2); the first three are direct register-to-register
   paths from the staging words to the working copy, whose launch clocks the balance makes earlier, so no cell
   on them can be slowed instead. Delay cells are not used, as in every release of the 1.47 GHz grade.
5. Routing. The nets whose pins changed (each buffer's input net and its new output net, eight in the study)
   lose their wires and are routed again while every other wire stands as a fixed shape, the way release 1.3's
   ties and release 1.4's nets were routed; the router's checker, the wiring check and the antenna check then
   run on the whole block. Steps 1 to 3 touch no wire.

The final stage, GDS and views are those of release 1.0 (``flow/final.tcl``, ``flow/gds_merge.py``,
``flow/views.tcl``). Base layers change only in the Vt implant of the swapped cells and where the hold buffers
stand; metal changes only on the rerouted nets.

Hold, setup and the top
~~~~~~~~~~~~~~~~~~~~~~~

Sign-off must read at least 6 ps of hold at FF and SS in both modes, as for release 1.4 (+8.2 ps at FF,
+25.9 ps at SS), and setup of at least 0 at SS (release 1.4: +9.4 ps in ``func``, +141 ps in ``shift``). The study
times both with the flow's constraints on release 1.4's extracted parasitics: before the change 9.43 ps setup
and 8.20 ps hold at FF, the figures that sign-off gave, on internal paths. Port paths are timed less closely,
since the stage reads the constraints once, before the balance, and so counts the port budgets from release
1.4's reference register, 6.5 ps later at SS and 2.5 ps later at FF than the register that sign-off picks on
release 1.5 (DR-40). Sign-off's own timing of the port paths decides. The rerouted nets are short, so the stage's own extraction times them; ``make tr_skew`` and
sign-off judge the result.

Power
~~~~~

Release 1.4 reads 95.284 mW against its 95.3 mW target. The flow's estimate at TT on the sustained workload with
the extracted parasitics (``make pr_estimate``) gives, by part, against release 1.4:

- the tree's 12 LVT cells: +5.8 uW (clock group, +5.3 uW internal, +0.5 uW switching, leakage +0.02 uW);
- the six path cells in LVT: under 0.5 uW (their data toggle rarely against the clock);
- four BUFx2 on configuration nets that change only on a host write: under 1 uW;
- logic cells from LVT to RVT with 100 ps of setup slack or more: -31.8 uW on 1,303 cells at 60 ps in the
  study, 24 nW a cell, mostly internal power; at 100 ps about 400 cells, -10 uW.

So the release should read about 95.28 mW, 20 uW under the target rather than 16 uW. Each recovered cell keeps
at least 100 ps of setup slack at SS, and none is on a hold-critical path (RVT only slows a path, which adds
hold slack). The estimate reads logic 3.8% under sign-off (run record 26: 35.8 against 37.2 mW) and the whole
block 21% under, mostly in the SRAMs, which these changes do not touch, so the deltas are taken as they stand;
the sign-off power run decides.

Spares, drop and the chip's tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No spare is taken or moved: the 644 spare cells that release 1.4 left in release 1.3's 47 groups stay, with a reach of 24.0 um for
every kind, the rule of release 1.3 (``make tr_spare_check``). The hold buffers stand on fill, not on spares,
since taking a spare would widen its kind's reach past 25 um. The grid and feeds are release 1.4's; the drop
target stays 1.4% (release 1.4: 1.272%), and a few uW less of logic power moves it by nothing that shows.

The chip balances its tree against the block's insertion delay at each corner and against the port
registers. The balance speeds up the late branches only, so the mean insertion at SS falls by about 2 ps and the
latest registers come about 10 ps earlier; at TT and FF the change is smaller, LVT gaining less at the faster
corners. The views give the figures (``make tr_compare_views``), and the integration notes the insertion at SS,
TT and FF before and after and the port-register skew.

Sign-off and goals
~~~~~~~~~~~~~~~~~~

``signoff/caiman_ddc_tree.toml`` includes the same locked limits, power settings and modes as release 1.4 and
keeps ports, pins, pin order, outline, logic and placement of release 1.4's final layout. Its goals, set before
the first sign-off run: ``clock_skew_ns`` at most 0.030, ``power_mw`` at most 95.3, ``ir_drop_pct`` at most 1.4,
and the plan's counts: ``cells_resized`` at most 460 (14 tree cells, 6 path cells and the 439 LVT cells with
100 ps or more that the study finds), ``cells_added`` at most 30 and ``cells_removed`` at most 24 (six hold
buffers at most, each with the fill of its run), ``cells_moved`` 0 and ``nets_rerouted`` at most 12. Each cell and
net is named in the stage's report (``reports/tree.rpt``) and in the run record. Sign-off does not count fill,
so the fill cells under the buffers need no entry under ``[frozen]`` (DR-38).

Release 1.5 must also pass the bench of release 1.4 on its netlist, equivalence with release 1.4's RTL, and
every own check of release 1.4 run on it (``make tr_*``). Should the tree miss 30 ps, or the power 95.3 mW,
three further attempts follow, each planned from what the one before showed; if they miss too, the best figures
stand in ``signoff/pending`` and release 1.4 stays the release for the chip.

Result
~~~~~~

The first attempt met every goal (runs 53 and 54, run record 53). Sign-off reads 27.4 ps of skew at SS
(21.6 ps at TT by the project's measure) with the port registers within 14.1 ps, setup +5.6 ps at SS in
``func`` and +114.2 ps in ``shift``, hold +6.8 ps at FF and +22.1 ps at SS, 95.288 mW at TT and a drop of
1.272%. The stage did what the study foretold in steps 1, 2 and 4: the same 12 tree cells, two full adders
instead of about six path cells, and the four hold buffers, each within 0.9 um of its register, with eight
nets routed again. Step 3 took 94 cells to RVT where the plan expected about 400, because a cell must keep
100 ps of slack after its own change, which the study had counted before it; the release still reads 12 uW
under the target, and sign-off's power rose by 3.7 uW, as the estimate gave. Sign-off counts 108 cells
resized, 4 added, none removed or moved and 8 nets rerouted, since it does not count fill.

Release 2.0
-----------

Release 2.0 is the 1.6 GHz grade of the slice: ``clk`` at 625 ps at SS (0.63 V, 100 C), 200 Mpixel/s at
C = 8. It has the function of release 1.4 (the flag mask and ``FLAGS_OFF``), the same bench and model, the same
die (203.472 x 127.170 um), pins and pin order, and it is laid out anew at 625 ps, so that the chip can take
either grade in the same place. Its limits are those of the 1.47 GHz grade but for the period of ``clk``. The
RTL is the frozen RTL with the patches of releases 1.1 and 1.4; the grade needs no patch of its own (below).
The flow is the stage scripts of release 1.0 with the grade's settings beside them (``grade/1600/settings.tcl``)
and the grade's constraints (``constraints/1600/``), with the spare groups of release 1.3's rule placed in the
clock tree stage, through fill, GDS and views. Releases 1.0 to 1.4 keep their settings, which the grade's file
only adds to, and rebuild to the same layouts.

Figures in this section name the run that gave them (the runs table and run record 26). SRAM timing and
power rest on the kit's abstract views, so figures that involve them are estimates.

Release 1.4 at 625 ps
~~~~~~~~~~~~~~~~~~~~~

The routed layout of release 1.4, timed at 625 ps with its own parasitics and no rebuild (``make
gr_timing_1_4``, router's timer, SS, 5% OCV, 20 ps uncertainty), misses on 2,009 endpoints, worst -48.3 ps.
Every unit with long arithmetic misses by 35 to 48 ps. The period loses 55 ps; sign-off read release 1.4 at
+9.4 ps, and the router's timer reads it up to 3 ps worse, so -45.6 ps is not quite the floor. The cells on the
worst paths are RVT and LVT only (release 1.4 has 0.1% SLVT); the RVT share runs from 29% (``u_layer1``) to all
of the path (``u_meas_delay``).

.. list-table::
   :header-rows: 1

   * - Unit
     - Group
     - Ends
     - Worst (ps)
     - Worst path
   * - ``u_mac``
     - register to register
     - 1,055
     - -45.0
     - product register through five full adders (``FAx1``), 9 LVT and 4 RVT cells
   * - ``u_mac``
     - SRAM to register
     - 3
     - -32.2
     - bank read data through three full adders to ``offset_q``
   * - ``u_scorer``
     - register to register
     - 197
     - -44.6
     - square pair register through five full adders
   * - ``u_layer1``
     - register to register
     - 163
     - -46.1
     - product tree (``MAJ``, ``NAND2``), 12 LVT and 5 RVT
   * - ``u_meas_delay``
     - register to register
     - 151
     - -36.9
     - queue register through ``AO32``, all RVT
   * - ``u_rq1``, ``u_rq2``, ``u_rq3``
     - register to register
     - 93, 64, 71
     - -44.7, -46.2, -45.5
     - carry-save reduction, three or four full adders
   * - ``u_seq``
     - register to register
     - 87
     - -35.8
     - last-line decode (``AND5``, ``AND3``)
   * - ``u_layer3``
     - register to register
     - 72
     - -48.3
     - product sum through three full adders
   * - ``u_config``
     - register to register
     - 24
     - -31.9
     - working-copy select to a clock gate's enable
   * - ``u_feat_buf``
     - register to SRAM, register to register
     - 17, 3
     - -24.5, -13.5
     - address register to the feature RAM's ``addr_in``
   * - ``u_cov_buf``
     - register to register
     - 8
     - -20.3
     - window register through ``AO21``
   * - ``u_config``
     - input to register
     - 1
     - -0.1
     - ``rst_n`` in test mode to a clock gate's enable

No port path and no crossing misses there. The fix for every group is the same in kind: the paths are short
in cells (9 to 17) and long in slow ones, so cell speed, not depth, sets them.

Port budgets at 625 ps
~~~~~~~~~~~~~~~~~~~~~~

The budgets are the same fractions of the period, counted from the mean clock arrival at the port registers
once the tree is built. What is left inside the block is the period less the budget and the 20 ps of setup
uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - At 625 ps
     - Left inside the block
   * - ``render_*`` in and out
     - 40%
     - 250 ps
     - 355 ps
   * - ``meas_*``, ``bus_in_*`` in
     - 50%
     - 312.5 ps
     - 292.5 ps
   * - ``score_*`` out
     - 45%
     - 281.25 ps
     - 323.75 ps
   * - ``bus_out_*`` out
     - 50%
     - 312.5 ps
     - 292.5 ps
   * - ``scan_in[0..14]``, ``scan_out[0..14]``, ``rst_n`` in ``func``
     - 20%
     - 125 ps
     - 480 ps
   * - ``ahb_*`` (``hclk``, 2.5 ns), ``scan_*[15]``, ``hresetn``
     - 1.0 ns; 20%
     - unchanged: 1,000 ps; 500 ps
     - unchanged
   * - every port in ``shift`` (10 ns)
     - as in ``func``
     - unchanged
     - unchanged

The crossings are bounded by the grade's core cycle in both modes: 625 ps for a synchronizer's first stage and
1,250 ps for held data (``core_cycle`` in the grade's mode files, as 680 ps in the 1.47 GHz grade's). The bound
from ``rst_n`` to ``render_ready`` is two periods of ``clk`` in the mode, 1,250 ps in ``func`` and 20,000 ps in
``shift``, counted from zero at the capture end while the launch counts from the reference register's clock
arrival, which leaves the path about 500 ps in ``func`` where the rule leaves 250 ps. Release 2.1 counts both
ends from that arrival (section "Releases 1.6 and 2.1"). The budgets of ``bus_in_*``, ``meas_*`` and ``bus_out_*`` are the tightest, 292.5 ps inside the block:
the through bus's stage-1 registers stand at the west edge next to their pins, the stage-2 registers at the east
edge next to theirs, and each path is a port buffer and one gate.

SRAM read and write paths
~~~~~~~~~~~~~~~~~~~~~~~~~

An SRAM read takes 218 ps from the clock in the kit's view, 239.8 ps with the 10% late derate that the
constraints give the typical-only views. A read path to a register then has 625 - 20 - 239.8 - 17 (the scan
flip-flop's setup at SS) = 348 ps for wire and logic, against 403 ps at 680 ps; the skew between the SRAM's
leaf and the register's comes off that too. The bank reads into the MAC columns (three full adders after the
read data) are the only SRAM read paths that missed in release 1.4 at 625 ps (-32.2 ps on 3 ends). A write or
address path has 625 - 20 - 50 (the view's setup) = 555 ps from the launching clock, less the flip-flop's
clock-to-output of about 90 ps; the feature RAM's address (-24.5 ps on 17 ends) is the only one that missed.
Both are fixed by cell speed, as the other groups are; no macro moves.

Fixes and their cost
~~~~~~~~~~~~~~~~~~~~

The options, in the order of their cost to the chip:

* SLVT within the 32% cap. SLVT cells have the LVT footprints and are faster than LVT and RVT at SS; on paths
  of 9 to 17 cells that are all LVT and RVT, the 35 to 48 ps that the groups lack is a few ps a cell. The grade lets
  repair pick SLVT after the tree and at global route, and after each repair the SLVT cells with setup slack to
  spare take their LVT twins again, from the most slack down, while every path through them keeps 15 ps
  (``recover_slvt`` in the flow, steps 80 to 25 ps), until SLVT is within 30% of the cells. The cells counted
  are every placed standard cell but taps and fill, as the flow's Vt check and the routed-stage gate count
  them; on the 47,961 logic cells of the grade's synthesis the share would read higher, and the cap is met on
  either count. Unrecovered, the repair took 21,476 of 57,352 cells to SLVT (37.4%, run 27), which breaks the
  cap; with the recovery, run 29 needed 7,328 SLVT cells of 58,023 (12.6%), and the grade's layout (run 40),
  whose last repair also gives SLVT to the paths that it leaves under its margin, had 8,566 of 58,332
  (14.7%; 17.9% of the 47,961 synthesized logic cells). With the estimates by the kit's rules the release
  layout (run 50) has 10,300 of 56,869 (18.1%).
* Sizing. Repair sizes cells on the failing paths as at 680 ps; utilization stays at 69%.
* Macro placement. The macros, the bank row and the through-bus band stay where release 1.4 has them, since
  no SRAM path lacks more than SLVT gives, and any move would change the floorplan that the pins of 1.4 are
  placed against.
* RTL retiming. Not needed, so no stage moves: the latency stays at 8,247 cycles on the sustained workload
  (8,254 from presentation), under the bound of 8,258, measured by the bench at ``+period_ns=0.625``. The
  pipeline from transfer to ``score_valid`` is 39 cycles against the rule of 40 in the latency budget, and the
  bound leaves 4 cycles from presentation, so at most one stage could have been added.

The 1.0 flow unchanged at 625 ps (run 26) already came within 4.0 ps on 6 endpoints with 1.1% SLVT and 4,381
hold buffers, because repair resizes far more at the tighter period; the SLVT plan gives the margin that
sign-off needs beyond the router's own timing. On the grade's layout (run 40, router's timer) the bank reads
into the MAC columns have +78.1 ps and the SRAM address paths +55.8 ps or more.

The plan did not foresee the through-bus inputs, which became the grade's tightest paths. Their stage-1
registers stand at the west edge, clocked about 30 ps before the mean arrival at SS and after it at FF, so
each input needs hold padding at FF, whose delay grows more than twice from FF to SS and takes the setup
window. The grade keeps 15 ps of port margin on minimum delays (25 ps on maximum delays, as before), takes the
delay cells of the kit for hold repair but gives a path that still misses setup buffers in their place, and
in the routed repair takes hold buffers off an input whose windows overlap, while hold at FF keeps the 10 ps
repair margin without the port margin. Run 40's through-bus inputs have +22.0 ps of setup at SS by the router.

Hold at FF
~~~~~~~~~~

SLVT cells are faster at FF too, so hold paths through them shrink. The grade keeps the repair margin of
10 ps. As sizes and margins derive it, the block needs 5 ps alone and the top reads hold 4 to 6 ps worse,
and sign-off must read at least 6 ps at the block so that the top keeps its margin. Hold repair runs after the
SLVT pick in every stage. Hold repair buffers the
short paths after the tree and at global route, as at 680 ps, and may take the kit's two smaller delay cells
(``HB1xp67``, ``HB2xp67``), as release 1.2 did, so that the through-bus inputs' padding leaves the west edge
room for the spares. Run 40 took 3,390 hold cells (217.8 um\ :sup:`2`) and run 50 2,704 (176.4 um\ :sup:`2`), against 3,688 buffers in release 1.0,
most of them on SRAM data inputs, which need 50 ps at every corner. The recovery to LVT only slows cells, so it
cannot break hold; the SLVT that the last repair adds comes ahead of its hold repair.

Clock tree
~~~~~~~~~~

The grade takes the tree of release 1.0, not that of release 1.2: leaves at the flow's slew on buffers up to
BUFx12f, which release 1.0 built to 22.8 ps of skew (run 7), within the specification's 30 ps target that
releases 1.2 to 1.4 miss with their slower leaves. Its faster leaves cost power, which the grade's power
goal carries. Skew is a goal of the grade's sign-off configuration (``clock_skew_ns`` at most 0.030, in
``signoff/caiman_ddc_1600.toml`` with the power and drop goals; the locked limits keep the 3% drop limit of
both grades).

Cause. In runs 39 and 40 the builder reported 14.2 and 15.7 ps, but sign-off read 32.2 and 36.8 ps. Run
record 43 measures the tree after every step with sign-off's own measure: of the 21.1 ps in run 40, 17.8 ps
lay between the builder's delay model and the timer on the tree as built, before anything else touched it;
the steps after the tree took 2.1 ps off (repair's sizes); the flow's estimate read the routed wires 5.5 ps
narrower than extraction did, about 1.1 ps of that the kit's via resistances. Routing bent no trunk: each
clock net stayed within 10% of its pins' span. The builder reads a branch behind a slow edge too fast: the
latest 231 registers sat on eleven BUFx8 leaves behind one BUFx12f that drives 18 loads, whose 66 ps edge
makes each leaf take 61 ps, against 39 ps behind a sharp edge. The strap of run 40 changed the placement, so
the builder built a different tree, not the same tree routed differently.

Fix. The grade's estimates foretell extraction by the kit's rules (``estimate_from_rules``), which put the
placed tree within a few ps of the routed one, and the tree is balanced by the timer
(``flow/clock_balance.tcl``): the highest cell of the tree, buffer or clock gate, whose registers all lie in
the later half of the spread takes a larger size or LVT, the one whose registers all lie in the earlier half a
smaller size or RVT, and a change stays only where it narrows the spread, or keeps it and draws the registers
outside a 12 ps band round the median closer. This runs twice on the placed tree, since legalizing the
resized cells moves some, and twice on the routed tree on extracted parasitics ahead of the last repair,
which routes only the changed nets again. In run 48 the tree read 33.2 ps as built, 16.5 ps balanced,
21.7 ps routed and 18.1 ps after the routed passes. The release layout (run 50) has the same placed tree; its
routed passes resized 15 cells, and sign-off read 17.5 ps at SS (16.0 ps at TT by the project's measure), with
18 cells of the tree on a size or flavour that the builder does not use (14 LVT, three BUFx10, one ICGx2) and
6.74 mW of clock power against 6.87 mW before. Of five attempts (runs 44 to 48), stronger cells for the builder
alone also met the target (25.2 ps), but by the builder's draw: other lists of cells read 22.6 to 26.0 ps
before routing.

Spares, grid and feeds
~~~~~~~~~~~~~~~~~~~~~~

The spare groups follow the rule of release 1.3 (about 1% of the logic cells, by registers per unit, a reach
of 25 um from every logic cell and register, twelve cells and two ties a group), by its plan. They are placed
once the clock tree stands and before hold repair, because on the routed layout the through-bus inputs' hold
buffers had filled the west end of the bus band (run 30), and the plan aims at 22 um so that the cells that
repair adds later stay within 25 um. Reach is judged also at free points every 2 um outside the macros'
keep-outs, since with the routed tree balanced the routed repair put hold buffers beside the coverage
buffer's SRAM where no cell stood when the groups were planned (run 49). Run 50 has 55 groups, 770 cells
(1.37% of the judged cells) and a reach of 20.6 um.

The power grid is that of release 1.0, with the rail ends west of weight bank 0 fed at the grid stage, so that
placement and routing take the feed as a fixed shape from the start. Release 1.4's single stack on the rail at
y = 19.98 um (run 29) was not enough in the grade: sign-off read 1.70% on VSS at the rail end at y = 30.78 um
(run 39), where the grade's repair puts more cells. The grade takes instead a VSS strap on M5 at x = 65.724 um
with the grid's own via stack onto each of the 60 VSS rails that end at the bank's halo and onto the six M6
stripes it crosses (``grade/1600/bank_edge_strap.tcl``), and sign-off reads 1.38% (run 40) and 1.42% (run 50,
whose worst point is at a clock buffer in the middle of the die).

Power and drop at 1.6 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~

Dynamic power scales with the clock, 680/625 = 1.088 times, and SLVT adds leakage. The flow's estimate at TT on
the sustained workload at 625 ps (``make gr_estimate``, run 29's routed layout) gives 41.7 mW of logic and
42.9 mW of SRAMs; the same estimate of release 1.4 at 680 ps gives 35.8 mW and 39.6 mW against sign-off's
37.2 mW and 58.1 mW. Scaled by those ratios the grade reads 43.3 mW of logic and 63.0 mW of SRAMs, 106.3 mW
in all. Leakage at TT rises from 1.95 to 2.01 mW: the SRAMs' 1.93 mW is most of it, and the logic's grows from
19 to 73 uW with the SLVT cells (at SS it is several times that, but sign-off reads power at TT). The power goal is 107.0 mW: the estimate and 0.7 mW for the spares and the error
of the scaling. All of it rests on the SRAM views, so it is an estimate.

The static drop of release 1.4 is 1.272% on VSS at 95.3 mW. The IR check charges each SRAM a fixed 1.2 mW, so
only the logic current grows with the grade, by 43.3 / 37.2 = 1.164, and the worst point is a standard-cell
rail end: about 1.272 x 1.164 = 1.48%, inside the block's 1.5% share with little to spare. The drop goal is the
share, 1.5%. Should sign-off read more than 1.45%, the rail ends beside the feed of release 1.4 take the same
stack. Run 39 read 1.70%, so they did (above).

Bench clock
~~~~~~~~~~~

The bench runs at ``+period_ns=0.625``. Its time precision is 1 ps, so the half period of 312.5 ps becomes
313 ps and ``clk`` runs at 626 ps in simulation (seen in the workload's port dump). Cycle counts, throughput
and latency are in cycles and do not change. ``hclk`` stays at 2,500 ps, so the ratio is 3.994 to 1 instead of
4 to 1 and the phase between the clocks walks by 4 ps every ``hclk`` cycle, which takes the crossings through
every phase in a run. The bench counts its figures in clock edges (transfers, scores and ``cycles`` are taken
at ``clk`` edges), so throughput and latency do not move: the workload at ``+period_ns=0.625`` reads 8.000 cycles
a pixel and 8,247 cycles, as at 680 ps. Only the windows that it allows a crossing in real time are counted in
its own ``clk_period`` (625 ps), so they end 0.16% early against the simulated clock, which makes those checks
slightly stricter. Every sign-off run of the bench, in RTL and on the netlist, runs at ``+period_ns=0.625``, as
the grade's design description requires; the bench is locked, so this is recorded rather than changed.

Releases 1.6 and 2.1
--------------------

Releases 1.5 and 2.0, the releases that the chip takes, share the RTL of release 1.4 and the shared
constraints, and three faults show there when ``rst_n`` meets traffic. Releases 1.6 and 2.1 mend them as one
change, laid out as an ECO on the routed and filled layouts of releases 1.5 and 2.0. The pins, the outline, the
placement of every cell of the release below, the locked limits and every target of the release below stay.
This section is the plan, set down before the first sign-off run from the RTL patch, the bench's new cases and
a study of the change on both layouts (``make rr_route rg_route``, whose timing report is described below).

The faults
~~~~~~~~~~

``render_ready`` after a short pulse. The port was gated by ``rst_n`` alone, so a pulse of ``rst_n`` that lies
between ``clk`` edges N and N+1 (5 to 200 ps) closed it only during the pulse. At edge N+1 a due pixel was
transferred while the reset synchronizer, cleared at the fall, already had the core's reset asserted from that
edge, and the pixel was lost. The gate now also takes the synchronizer's second stage, which ``rst_n`` clears
at once and which rises only at the release, so the port stays closed from the fall of ``rst_n`` until the core
is out of reset, however short the pulse. In test mode that stage is bypassed, as the domain reset is.

Bridge operations after a short core reset. The core side left its wait after reset two cycles after the
release, once its synchronized request read low, without knowing whether the ``hclk`` side had seen the reset
yet. The ``hclk`` side learns of a core reset only through the stretched level and its two-flop synchronizer,
so for two or three ``hclk`` cycles after the level rises it still starts operations. After a short reset the
core took such an operation and performed it, and the slave then answered ERROR once the level arrived: a
``FLAGS_OFF`` write left the bit set, and a swath request started a swath on the staging registers as the reset
left them. The ``hclk`` side now returns its view of the core reset, its synchronized level or its own reset,
held in a register, through a third two-flop synchronizer to ``clk``. After its reset the core takes no
operation until it has seen that view high and then low. The ``hclk`` side ends every operation as soon as it
sees the reset and starts none while it sees it, so every request raised before it saw the reset has fallen by
then, and a transfer answered ERROR because of a core reset acts before the reset or not at all. The ERROR
window after ``rst_n`` rises is unchanged (at most four ``hclk`` cycles), since the level and its synchronizer
are. The first operation after it, the ``SETS_IN_USE`` read, waits one ``hclk`` cycle and three ``clk`` cycles
more for the view to fall and cross, within the bound of 18 wait states that the interface gives.

The ``rst_n`` to ``render_ready`` bound. The constraints bounded the path at two periods of ``clk`` with
``-ignore_clock_latency``. The timer launches the ``rst_n`` input delay at the clock arrival of the register
that the port budgets count from, while the capture end of the bound counts from zero, so the path could take
two periods less that arrival and both port budgets: 1,360 - 375 - 136 - 272 = 577 ps at SS in release 1.0.
The rule leaves it one period less both budgets, since the renderer's first edge after ``rst_n`` arrives must
see ``render_ready`` low: 680 - 136 - 272 = 272 ps at 680 ps and 625 - 125 - 250 = 250 ps at 625 ps. With
``core_reset_repair`` set, as the mode files of releases 1.6 and 2.1 set it, the constraints add that register's
clock arrival to a bound of one period, so both ends count from the same point. The arrival is taken when the
constraints are read, so every session that reads them reads the wires' parasitics first, as sign-off does;
the routed gate and the hand-off constraints now do so too. The path as the repair changes it runs through the
synchronizer's clear, so preset and clear arcs are timed. The first stage's clear reaches only the second
stage's data pin, which the same port clears at once, so that arc is disabled. The mode files of releases 1.0
to 1.5 and 2.0 keep their bound.

The change on the layouts
~~~~~~~~~~~~~~~~~~~~~~~~~

The plans (``eco/reset_race/plan_1_6.txt`` and ``plan_2_1.txt``) name each new cell, net and pin, and
``eco/reset_race/eco.tcl`` carries them out on the final database of the release below:

- ``render_ready``: a NAND2 of the second stage's inverted output and the inverted ``test_mode`` gives
  the release, and a new AND2x6 beside the old gate takes the old gate's output and the release and drives the
  wire to the port buffer north. Both are SLVT, and the port buffer takes its SLVT twin, because the bound
  leaves the path 272 ps (250 ps) and the second stage's clear alone takes about 130 ps at SS. The second stage
  takes ``rst_n`` from the port buffer, ahead of the rebuffer.
- The bridge: the ``hclk`` register of the view with its NAND2, the synchronizer's two registers with their
  NOR2 reset gates, the flag that the view was seen high with its AOI21, and an inverter and a NAND2 that give
  the draining flag's next state the new term in place of the synchronized request.
- Scan: the ``hclk`` register joins chain 15 in front of the core-reset synchronizer, and the three ``clk``
  registers join three ``clk`` chains, so that the chains stay within one flop of each other: two chains that
  pass the bridge, and chain 0, which does not. The flag that joins chain 0 takes its scan input from the
  output of one of that chain's hold buffers, a net that only the scan path uses, because a long wire on a
  register's output (release 2.1: -0.4 ps on ``u_rq3.value[5]``) or on the chain's scan input port (-36 ps in
  ``func``) costs setup. A BUFx4 at each end drives the two scan wires of about 115 um, whose edges were too
  slow at the pins they reach (0.43 ns against 0.32 ns).

Each new cell takes the run of fill within 12 um of the instance that its plan line names with the fewest M1 and
M2 wires over it, and the rest of the run is filled again. The touched nets are routed with every other wire
held as a fixed shape, and the stage fails if any other cell moves or changes, any other wire changes, or the
router's checker finds a fault. ``eco/reset_race/timing.tcl`` then times the result with the constraints read
after the wires and fails if it costs setup or hold.

Targets
~~~~~~~

The targets of the release below stand, and sign-off holds them as goals: clock skew at most 30 ps, power
at most 95.3 mW (107.0 mW) and the drop at most 1.4% (1.5%). The counts are the plan's: fourteen cells added,
none removed or moved, one resized (the port buffer), 32 nets routed again. The first plan counted twelve cells
and 27 nets; the stitching that keeps the chains balanced adds two buffers and five nets, and the goals were
raised to them before the runs whose figures are recorded. The bench of release 1.4 with three new
cases (``reset_pulse_ready``, ``reset_flags_off`` and ``reset_request``) must pass on the RTL and both netlists,
and the new cases must fail on the RTL of releases 1.5 and 2.0 (``make rr_bench_on_1_5``).

Result
~~~~~~

Both releases met every target and goal at the first recorded sign-off run (runs 58 and 59; run record 56 gives
the earlier attempts). Release 1.6: the path from ``rst_n`` to ``render_ready`` +25.3 ps at SS against a bound of
1,052.1 ps (the launch register's arrival 372.1 ps), +98.6 ps at TT and +138.6 ps at FF; setup +5.6 ps, hold
+6.8 ps at FF, skew 27.4 ps, power 95.297 mW, drop 1.273%, as release 1.5 but for 9 uW of power. Release 2.1:
the path from ``rst_n`` to ``render_ready`` +10.4 ps at SS against 989.1 ps (arrival 364.1 ps), +79.4 ps at TT and +118.1 ps at FF, now the tightest setup path of the grade (``clk`` paths +16.5 ps as in release 2.0); hold +7.0 ps at FF, skew 17.5 ps, power 105.516 mW, drop 1.42%. The bench's chained run fails on the RTL of releases 1.5 and 2.0 at both periods and passes on the
repaired RTL and both netlists; equivalence is proved on both routed netlists, and every own check of the release
below passes on both layouts.
