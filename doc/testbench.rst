CAIMAN-DDC testbench plan
=========================

The testbench ``caiman_ddc_tb`` drives the slice at its ports from both clocks and checks every output in every
cycle. Scores are compared bit for bit with the reference model, which computes them from the configuration
that the bench wrote over AHB and from the two pixel streams. One run is chosen with ``+test=NAME``; twelve
runs cover the specification and the design review, and together they take about 12 seconds in Verilator
(0.4 to 1.7 seconds each, after a build of about 45 seconds on four threads).

The bench writes no files, overrides no parameter and reaches nothing inside ``dut``. Each run ends with
``BENCH PASS`` as its last line only when every check held, and otherwise with ``BENCH FAIL``.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``model/ddc_model.sv``
     - Reference model: requantizer, the three layers with zero padding, scorer
   * - ``model/ddc_model_test.sv``
     - Hand-worked cases for the model (top ``ddc_model_test``, prints ``MODEL PASS``)
   * - ``tb/ddc_bench_pkg.sv``
     - Register map, AHB transfer and swath records, coefficient history, stimulus and register images
   * - ``tb/caiman_ddc_tb.sv``
     - Clocks, drivers, monitors, the runs

The package files come first, in the order above. The utility routines in ``bench_lib`` are static class methods
because Verilator inlines every module task and function at each call, and the inlined runs made one
coroutine of about 120,000 lines that took ten minutes to compile.

Stimulus
--------

``clk`` runs at ``+period_ns`` (0.680 ns) and ``hclk`` at 2.5 ns with an unrelated phase. ``test_mode``,
``scan_en`` and ``scan_in`` stay 0.

The render driver presents pixels in raster order, one swath after the other, from the list of swaths whose
requests were answered OKAY. Depending on the run it presents ahead of ``render_ready``, leaves random gaps,
withdraws a pixel before its transfer, or pauses after each line. Coverage and region class of every pixel are
drawn when the swath is requested. Lines are random, block, sparse full-scale, full-scale or gradient.

The measured driver paces like a sensor: one pixel every eight cycles with late and early jitter, random pauses
and line pauses. It sends at most two pixels ahead of the render transfers, unless a run asks for an overrun
burst or a rare random burst. Measured values are the model's prediction plus noise (0 to 8), uniform random,
or the extreme corner T = 1023, R = 0.

The through bus gets a random word with random valid in every cycle, and a valid word in every cycle while the
core is in reset or leaving it.

The AHB master runs transfers back to back with the address phase of the next transfer in the data phase of the
current one. It handles wait states and both cycles of an ERROR. A second slave on the same bus takes transfers
with ``ahb_hsel`` low and inserts zero to three wait states, so the slice sees ``ahb_hready`` low with its own
address phase waiting.

Reference model and expected scores
-----------------------------------

At a request the bench copies its image of the staging registers, the bank words of the requested set and the
drawn coverage into a swath record, and the model predicts T and R for every pixel of that swath. A staging
write after the request changes only the bench image, so the swath keeps its working copy. Bank words are
taken into the image only when a bank write is answered OKAY.

Random models would give predictions that are mostly 0 or mostly saturated. The bench therefore chooses every
requantizer shift from the swath's own sums, layer by layer, so that about a tenth of the positive values
saturate. Each swath prints the share of predictions at 0 and at 1023.

Measured pixels are numbered from the core reset on. The monitor keeps the skid buffer as the interface document
gives it: at a render transfer the head pairs if its index equals the render pixel's, and a measured pixel that
arrives while two wait, after any transfer of that cycle, is dropped and counted. A score whose measured pixel
was dropped must be 65535 with flag 1.

Every coefficient entry has a history of changes. A change may be read from the address phase of its high half
on and must be read from its OKAY on. A score may have read its entry up to 60 cycles before it leaves, so each
score is compared with every entry that its read window allows. A high half that a reset cut short leaves
the old and the new entry both possible, until the first score that tells them apart settles it for all
later scores.

Checks
------

.. list-table::
   :header-rows: 1

   * - Output or event
     - Rule checked
   * - ``score_valid``
     - Scores in raster order, 512 x H per swath, swaths in request order, none extra
   * - ``score_value``, ``score_flag``
     - Equal to the model, and 0 in every cycle without ``score_valid``
   * - Score timing
     - No score before its last render pixel is taken; every score within 50 cycles of its completing slot
   * - ``render_ready``
     - Low in reset (also 1 ps after ``rst_n`` falls), during the flush, within eight cycles of a transfer,
       before the measured pixel of the same index, and with no swath requested
   * - Swath start
     - First transfer of a swath no earlier than 1027 slots after the previous swath's last transfer
   * - ``bus_out_*``
     - Each word exactly two cycles later, data held while not valid, nothing valid in reset
   * - AHB answer
     - ERROR in two cycles, OKAY with no wait when the slice has no transfer of its own, ready and OKAY during
       ``hresetn``, no change of ``ahb_hreadyout``, ``ahb_hresp`` or ``ahb_hrdata`` between ``hclk`` edges
   * - Register reads
     - Staging read-back, unused bits 0, ``SWATH_REQUEST``, ``CORE_STATUS``, ``SETS_IN_USE``,
       ``ERROR_STATUS``, ``HSTATUS``
   * - Busy mask
     - Bank writes and ``HSTATUS`` bits against the sets that requested or running swaths hold
   * - Core idle
     - ``HSTATUS`` bit 10 low from six ``hclk`` cycles after a request's OKAY to the end of the last flush, and
       high once the last score can have left (64 cycles after the completing slot of the last score) and six more ``hclk``
       cycles have passed. Either value is accepted near a reset and while a request is in flight
   * - Outputs in four states
     - No X or Z on core and AHB outputs once reset has acted

The latency bound of the specification counts from a render transfer to its score in a stream without stalls.
With stalls the bench checks the same bound from the slot that completes the score: the transfer of pixel
(x+2, y+2), the line-end slot one or two slots after pixel (511, y+2), or the flush slot that follows the
swath's last pixel by the same number of slots. That slot lies exactly 1026 slots after the score's own
pixel in a sustained stream, so the check is the 8258-cycle bound there and stays meaningful when the render
stream stalls.

A set is held from the OKAY of its request until the last flush slot can have read it, 1026 slots after the
swath's last pixel. It must be free within 200 ``hclk`` cycles after the swath's last score. Between those
times either answer is accepted and an OKAY write is taken into the image. After ``hresetn`` every bank
write is refused until ``HSTATUS`` shows the mask valid, and a mask that is not valid must read all busy.

After ``rst_n`` rises the core takes its first measured pixel and through-bus word at the fourth ``clk`` edge, as a
synchronizer of two stages whose output is registered once more gives it (CAIMAN-DDC interface, section
"Resets"). The bench finds that edge from the first word on the through bus, prints it and counts the measured
pixels from it, which were sent in the first cycles after the reset. It fails the run only if the edge is not the
second, third or fourth.

Runs
----

DR-1 to DR-19 are the findings of the CAIMAN-DDC design review. The bench runs all use H = 3 to 6.

.. list-table::
   :header-rows: 1
   :widths: 16 50 16

   * - Run
     - What it checks
     - Findings
   * - ``+test=workload``
     - Two back-to-back swaths of six lines on two sets, sustained streams presented seven cycles ahead.
       Prints the figures below and fails above 8.0 cycles a pixel or 8258 cycles of latency.
     - DR-2, DR-11
   * - ``+test=random +seed=1``
     - Three random swaths on three sets, with random stalls, withdrawals, jitter and pauses. Also rare
       random drops, staging rewrites after each request and coefficient rewrites. Twelve region classes.
     - DR-2, DR-18
   * - ``+test=random +seed=2``
     - As above with all 256 region classes and the whole coefficient table written
     - DR-2, DR-18
   * - ``+test=switch``
     - Back-to-back swaths on three sets. During the switch, writes to the active, requested and idle sets
       (ERROR, ERROR, OKAY), the idle set loaded, ``CORE_STATUS`` in the flush and ``SETS_IN_USE``. A request
       as soon as the second swath starts, new staging after each request, release of the first set.
     - DR-2, DR-3, DR-18
   * - ``+test=core_reset``
     - Core reset in mid-traffic while a bridge read waits, clk registers refused in reset and for at most
       four ``hclk`` cycles after it. Bank writes kept apart by the mask, staging back to reset values.
       Coefficient low half before a reset and high half after it (new entry), a reset while the high
       half waits (old or new entry). A request lost in a reset, a reset while a free set loads, a 0.15 ns
       reset glitch. Each release offers a measured pixel and a through-bus word in its first cycles.
     - DR-3, DR-8, DR-15, DR-17
   * - ``+test=fabric_reset``
     - Fabric reset while a staging write waits (landed whole or not at all) and while a set is read.
       A request offered during the reset is ignored. Bank writes from the first ``hclk`` cycle after it are
       refused until the mask is valid, the running set stays refused and the others are loaded.
       A low half is lost with a second reset. The core's swath and a back-to-back swath on a set
       loaded after the reset.
     - DR-8, DR-14, DR-17
   * - ``+test=ahb``
     - IDLE and BUSY, every bad size, unaligned, unmapped, write-only and read-only address, ``SWATH_LINES``
       under 3, high half without or with another low half, a replaced low half, a refused third request.
       Read-back with every bit written, pipelined mixes with the second slave, status registers while
       running, in the flush and idle.
     - DR-3, DR-10
   * - ``+test=extremes``
     - Smallest swaths (H = 3), back to back. Shift 0 and 31, scale 0, round half up, ReLU, saturation of
       every layer, the largest layer-2 sums (+127 and -128 on all 72 products), and the largest scorer sum
       with shifts 0, 20 and 31. Also a negative scorer sum and thresholds equal to the score. A third swath
       of four lines has seven layer-1 channels with odd shifts (3 to 15) that put features at 128 to 254 without saturating,
       layer-2 channels with scale 1 and shifts 0, 1 and 2 whose sums include weights of -1 to -11 on odd
       features, one channel with shift 5, and a layer-3 shift of 3 that puts R at 512 to 1022. T is the exact
       sum of three layer-2 channels, and entries with scorer shift 0 or 10 make one LSB of T or R change the
       score. The run fails if this swath has too few such values or any saturated feature.
     - DR-1
   * - ``+test=edges``
     - Full-scale coverage on the first and last two rows and columns. Layer-1 and layer-2 weights only on
       edge taps, one tap a channel, then random weights with the centre tap 0, in two back-to-back swaths.
     - DR-4
   * - ``+test=overrun``
     - Bursts that drop one measured pixel at column 300, at column 510, at the first pixel of a line and at the
       swath's last pixel, and three in a row. Checks 65535 with flag 1, later pairing, the swath end on time,
       ``ERROR_STATUS`` and its clear, and a clean next swath. ``HSTATUS`` is polled from 20 ``hclk`` cycles
       before the end of the last flush until the core-idle bit rises.
     - DR-16
   * - ``+test=coef_rewrite``
     - Forty rewrites of the four entries in use while scores stream. Each rewrite changes both halves, so a
       torn entry matches neither side.
     - DR-10
   * - ``+test=line_pause``
     - A pause of 1000 cycles after every line in both streams, then measured pixels up to 20 cycles late and
       render gaps up to 30 cycles. Every score is held to the bound from its completing slot.
     - DR-11, DR-19

DR-5, DR-6, DR-7, DR-12 and DR-13 concern timing, power, floorplan and routing and are covered by the layout
runs. The gate-level runs of the sign-off, from random and all-ones starts, cover the rest of DR-4 and DR-9.

Flag mask (release 1.1)
-----------------------

From release 1.1 bit [63] of a coefficient entry is the flag mask *m* of its region class (CAIMAN-DDC interface,
section "Coefficient table"). The model clears the flag of a score whose entry has *m* = 1, and leaves the score
itself alone. The bench checks every score against the model as before, so each case below is compared bit for
bit. The coefficient history already holds whole 64-bit entries, so the old-or-new check of a rewrite covers
the mask with the other fields. A dropped measured pixel must still leave as 65535 with flag 1, whatever the
mask of its class. The twelve runs stay as they are, and the new cases sit inside them.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Run
     - Mask cases added
     - The run fails unless
   * - ``+test=random`` (both seeds)
     - Every other class of the list is masked, so masked and unmasked classes alternate within each swath.
       The two classes rewritten in mid-stream swap their masks.
     - A masked score is above its threshold, and one swath has such a score and a flagged score
   * - ``+test=overrun``
     - Classes 1, 3, 5 and 7 are masked. The bursts that drop pixels 300, 1024 and 1535 run in masked class 5,
       those that drop pixels 510 and 1302 to 1304 in unmasked class 2.
     - Dropped pixels fall in both masked and unmasked classes, and a masked score is above its threshold
   * - ``+test=coef_rewrite``
     - Each of the forty rewrites flips the mask of its entry. Every fifth rewrite changes the mask alone,
       and the others change both halves as in release 1.0.
     - A score whose read window holds both masks is above the threshold of an entry that it matched, so its
       flag tells the two apart
   * - ``+test=core_reset``
     - Entries 5, 6 and 7 are written masked around the core resets, entry 7 by the high half that a reset
       meets. The last swath reads them after the resets, since the table is not reset.
     - A masked score is above its threshold
   * - ``+test=extremes``
     - Entry 3 (*c* = 8191, shift 0, threshold 0) is masked, so its positive sums saturate to 65535 with flag 0,
       unlike a dropped pixel
     - A masked score of 65535 occurs

The other runs write 0 to bit [63] and must behave exactly as in release 1.0. The workload run is unchanged
and prints the same figures. A score counts as masked above its threshold only when every entry that it
matched has the mask set and a threshold below the score. Each run prints these counts in two lines that begin
with ``flag mask:``.

The checks were seen to fail on bad inputs. On the release 1.0 RTL, which ignores bit [63], the runs
``random`` (both seeds), ``core_reset``, ``extremes``, ``overrun`` and ``coef_rewrite`` fail with lines such
as ``swath 0 score (25,0) class 11: got 1708/1, expected 1708/0``, and the other six pass. With the bench's
mask bit forced to 0 each count check above fails in its run. The model's own test holds hand-worked masked
cases, which fail on the release 1.0 model.

Together the twelve runs simulate for about 21 seconds in Verilator, one second more than in release 1.0.

Core reset races (releases 1.6 and 2.1)
---------------------------------------

Three runs check that ``rst_n`` meets traffic as the interface document gives it (sections "Render input",
"AHB-Lite slave" and "Resets"). They follow the core reset run in its simulation (``+test=core_reset
+then=reset_race``), each from a fresh reset of both domains, because the sign-off bench takes twelve runs at
most. The core monitor of every run also counts a render transfer while ``rst_n`` is low or before the core is
out of reset, and ``render_ready`` high at the first or second ``clk`` edge after ``rst_n`` rises, as errors.

- ``reset_pulse_ready`` keeps a swath streaming and, at a ``clk`` edge where a transfer is due at the next edge,
  pulses ``rst_n`` wholly between the two edges: 5, 33, 100 and 200 ps starting 100 ps after the edge, 33 ps at
  300 ps and 200 ps at 400 ps. No pixel may be taken until the core is out of reset. A swath with every score
  checked ends the run.
- ``reset_flags_off`` writes 0x400 to ``CORE_STATUS`` from an idle core so that the slave samples the address
  phase 0.31 to 4.69 ns after ``rst_n`` falls, with resets of one to five ``clk`` cycles, 20 tries. After the
  ERROR window the first read must be OKAY with bit 10 at 0 and no swath, and a swath with threshold 0 must
  give flagged scores. Ten more tries write ``SWATH_LINES`` and ``L2_REQUANT`` the same way, which must read
  their reset values after an ERROR.
- ``reset_request`` writes ``SWATH_REQUEST`` the same way over five reset widths and six address phases, 30
  tries, while the renderer holds ``render_valid`` high and the sensor has pixels waiting. After an ERROR no
  pixel may be taken for 300 cycles, and ``CORE_STATUS`` and ``SWATH_REQUEST`` must show no swath.

On the RTL of releases 1.5 and 2.0 the chained run fails at both periods (``make rr_bench_on_1_5``), first with
``render pixel taken 0.580 ns after rst_n fell, before the core is out of reset``, then in 6 of the 20
``FLAGS_OFF`` tries, 5 of the 10 staging tries and 12 of the 30 requests, and every other run passes. A write
answered OKAY would count as having acted; none was. A coefficient entry cannot be told apart after a reset,
since the table is not reset, and an ``ERROR_STATUS`` clear neither, since the reset clears it too.

Figures
-------

The workload run prints ``FIGURE cycles_per_pixel`` (cycles between the first and last transfer of a swath
over its pixels less one, the worst swath), ``FIGURE latency_cycles`` (most cycles from a render transfer to
the cycle its score leaves) and ``FIGURE latency_presented_cycles`` (the same from the first cycle the pixel was
presented). Every run prints ``FIGURE cycles``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - ``cycles_per_pixel``
     - 8.000
     - 8.0
   * - ``latency_cycles``
     - 8247
     - 8258
   * - ``latency_presented_cycles``
     - 8254
     - 8258

Running
-------

The sign-off command builds the bench with the design files and runs each entry of the design's bench list.
By hand, the same build is ``verilator --binary --timing`` with the macro models, the design files and the
bench files in that order, with the kit's clock-gate model first. Each run then starts with its plusargs and
``+period_ns=0.68``. The model's own test is built alone with ``--top-module ddc_model_test``. The simulator
runs the bench with ``--top caiman_ddc_tb`` and the same plusargs. In its four-state simulation the bench also
fails on any X that reaches a core output once reset has acted.

``make model_test`` runs the model's own test in the simulator on ``model/``, and ``make eco_model_test``
runs it on the patched copy that ``make eco_src`` writes. Each fails unless the run ends within two minutes
with ``MODEL PASS`` and no ``MODEL MISMATCH`` line. We look for that line because the test ends its run
cleanly even when cases fail. ``make eco_model_test_selftest`` copies the patched model, takes the mask out of
the line that computes the flag, so that it flags as release 1.0 did, and requires the test to fail on that
copy with its three masked cases. ``make model_test_selftest`` does the same on release 1.0, where the edit
lets a score equal to its threshold set the flag. CI runs all four.

SRAM enable test
----------------

The SRAM clocks and enables are gated to save power, so the cycles in which each macro is enabled are specified
behaviour (CAIMAN-DDC specification, section "Memory enables and clock gates"). No output of the slice shows
them, and the bench may not reach inside ``dut``, so an own test checks them apart from the bench. Its checkers
in ``tests/sram_enables/`` are bound into the design while the bench runs unchanged.

.. list-table::
   :header-rows: 1

   * - Checker
     - Bound to
     - Checks
   * - ``ram_probe``
     - ``ddc_sram_256x32``, ``ddc_sram_256x128``, ``ddc_sram_256x64``
     - ``ce_in`` and ``we_in`` in every ``clk`` cycle against the planned accesses, and an edge of the gated
       macro clock in exactly the enabled cycles
   * - ``bank_probe``
     - ``ddc_regfile_2clk``
     - ``ren_in`` in every ``clk`` cycle, ``wen_in`` with word and mask in every ``hclk`` cycle, and an edge
       of the gated write clock in exactly the write cycles
   * - ``slot_schedule``
     - ``ddc_sequencer``
     - Plans the accesses of every slot, checks that each render transfer opens a slot in the next cycle,
       and prints the report
   * - ``ahb_writes``
     - ``ddc_ahb_slave``
     - Plans a bank write for each bank write answered OKAY at the port, and allows one coefficient write
       for each high half sent through the bridge, which must have been written by its OKAY

``slot_schedule`` reads only the slot starts, their kind (render, flush or alone), the swath starts and the
requested line count. From these it follows the raster position and the waiting line-end jobs by the rules of the
specification, so it does not rely on the sequencer's own counters or jobs. The checks of each clock domain start
at the first edge of its reset. A core reset drops the accesses planned for later cycles, and a swath that it
cuts is left out of the counts.

Each run ends with one line per macro, giving its reads and writes, and a counts line, which compares the
enabled cycles of every finished swath with the figures per swath of the specification. A macro with no read
or no write in the run fails, and so does a run in which no swath finishes. Any FAIL ends the simulation with
an error. ``make sram_enables`` (with ``TEST_OUT`` for the output folder) runs all twelve bench runs with
``+period_ns=0.68`` in the simulator and requires 16 PASS lines and ``BENCH PASS`` from each. On the frozen
RTL every run passed, in 18 seconds for the twelve on four threads. The workload run, for example, counted
4098 reads and 4098 writes on ``u_cov_buf/u_ram``, 65,568 reads and 32 writes on each bank, and 6144 reads
and 8 writes on ``u_scorer/u_coef``, for two sustained swaths of six lines.

``make sram_enables_mutants`` copies the design into the output folder, applies one change to each copy, and runs
the test on it. It requires the test to pass on the unmutated design and to stop with FAIL lines on every copy.
The first two changes are the two survivors of the sign-off mutation check. Neither changes an output, so the
bench, which sees only the ports, cannot catch them. The others show each part of the test failing once. All
seven were caught in the workload run, the first of the list, and the whole target took 34 seconds.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - First failing lines
   * - ``u_weights.valid_d[1]`` stuck at 1
     - ``FAIL u_weights/u_bank0: 3859 cycles off the statement, first at 12.580 ns: enabled (write pin 0) in
       no stated cycle``, and the same for the other eight banks
   * - ``write_now`` stuck at 1 in the enable of ``u_feat_buf/u_ram1``
     - ``FAIL u_feat_buf/u_ram1: 37226 cycles off the statement, first at 2.380 ns: enable unknown``, then
       ``enabled (write pin 0) in no stated cycle`` at 2493.900 ns. The enable follows ``write_ram``, which
       has no reset.
   * - Clock gate model always open
     - ``1 clock edges with enable 0`` on every single-port RAM and ``1 write clock edges with write enable
       0`` on every bank
   * - Bank write half inverted in the AHB slave
     - ``bank write to word 0 half 0 written at word 0 mask ffffffff00000000`` on every bank
   * - Coefficient write address off by one entry
     - ``FAIL u_scorer/u_coef: 16 cycles off the statement, first at 792.540 ns: enabled (write pin 1) in no
       stated cycle``, then ``entry 0 answered OKAY but not written``
   * - Measured RAMs written only from row 2
     - ``not enabled for the planned WRITE`` on both RAMs, and ``FAIL counts: 4 figures off the statement,
       first: swath 0 (H = 6): u_meas_delay/u_ram0 512 WRITEs, stated 768``
   * - Flush one slot longer
     - ``FAIL slots: 2 slots off the schedule, first at 24772.060 ns: slot with no swath running``, with the
       extra bank, feature RAM and coefficient accesses of that slot
