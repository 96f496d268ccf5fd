CAIMAN-DDC design review
========================

The plan was reviewed against the requirements before design work started, by working concrete cases through it.
Each finding below was shown with a failing case and has been fixed in the plan, and so in the specification.
The last column names the testbench run or flow run that covers it and its latest result, with the commit of
that result in the run table (``runs/``). Findings DR-14 to DR-19 come from a second review of the plan.
Findings DR-20 to DR-27 come from the review of the plan of release 1.4, DR-28 to DR-37 from that of
release 2.0, the 1.6 GHz grade, DR-38 to DR-43 from that of release 1.5, the 1.47 GHz tree, and DR-44 to DR-47
from that of releases 1.6 and 2.1, the core reset repairs. DR-44 is the one finding that has no fix yet.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - A two-line flush is two slots short: with three lines, scores (510, 2) and (511, 2) need slots that never
       run, so they never leave or leave in the next swath on the wrong model set.
     - The flush runs 1026 slots with ``render_ready`` low, and both streams pause at least that long between
       swaths. Throughput is counted within a swath.
     - Bench runs ``extremes`` (three-line swaths back to back) and every run's check of 512 x H scores per swath within the bound: pass.
   * - DR-2
     - high
     - A model-set switch at swath start changes the bank address while the last flush slot still reads its
       channels, so pixel (509, H-1) mixes two sets.
     - Each layer-2 job carries its model set to the bank address, so the switch acts at the new swath's first
       layer-2 job.
     - Bench runs ``workload``, ``random`` and ``switch`` (last and first rows of back-to-back swaths on different sets, bit-exact): pass.
   * - DR-3
     - high
     - The set in use crossed to ``hclk`` on per-bit synchronizers, so a switch from 3 to 4 could read as 7, and a
       core reset returned the set in use to 0 while set 0 was being loaded.
     - An eight-bit busy mask on ``hclk``, set by the request and freed only by a bridge read of the core's sets
       in use. A pending request cannot be changed, and after a core reset no set is in use.
     - Bench runs ``switch`` (active, requested and idle set written during a switch: ERROR, ERROR, OKAY), ``core_reset`` and ``ahb``: pass.
   * - DR-4
     - high
     - Padding came from line-buffer contents, so rows 0 and 1 of the first swath after reset read uninitialized
       RAM, and the flush padded the bottom edge differently from the sides.
     - Zero padding on all four edges for every layer, forced at the window multiplexers from the counters; the
       reference model uses the same rule.
     - Bench run ``edges`` (full-scale coverage at the edges, weights on edge taps only): pass. Sign-off's gate-level runs of every bench run from three random starts and all ones, on the synthesized and the final netlist (run 3): pass. Four-state runs of ``workload``, ``extremes``, ``line_pause`` and ``core_reset``: pass.
   * - DR-5
     - high
     - A 32-bit carry-propagate add in the layer-2 accumulate loop needs about 695 ps in LVT at SS, which only
       SLVT closes.
     - The accumulator is kept in carry-save form, with one carry-propagate add on the way to the holding
       register. The first synthesis uses LVT and RVT at 680 ps.
     - Run 2: the accumulate loop (``u_mac``) at +32 ps placed with LVT and RVT only; run 5: SLVT 0.2% of cells and sign-off setup met; run 7 (release 1.0): SLVT 71 of 57,095 cells (0.1%), sign-off setup +13.5 ps: pass.
   * - DR-6
     - high
     - The kit charges 1.345 pJ on every macro clock edge, and with 1.2 mW a macro added the bank row reaches
       about 3 W/mm\ :sup:`2` and about 5% drop at a 50 um bump pitch.
     - The single-port RAM clocks and the banks' ``wclk`` are gated to access cycles, and the bank row gets
       denser straps and feed points at a stated bump pitch.
     - Run 5: static drop 1.14% on VDD and 1.39% on VSS with 1.2 mW a macro and feed points at a 50 um bump pitch, and the drop map in its record: pass. Run 7 (release 1.0), on the 1.6:1 die: 1.09% on VDD and 1.36% on VSS: pass. Run 3 had read 30.6% at bank 4, from missing M7-M8 vias over the banks.
   * - DR-7
     - medium
     - In R0 or MY the banks' and feature RAMs' read pins sit at the bottom, away from the MAC columns, so the read
       wires climb past the write wires in each channel.
     - Macros may also stand MX or R180; the banks are turned so that their read pins face the columns.
     - Floorplan checks in CI (``check_macros``: banks MX with their read pins up; ``check_pins``): pass. Runs 5 and 7 routed with no overflow over the real capacity.
   * - DR-8
     - medium
     - With a synchronous reset ``render_ready`` stays high for the rest of the cycle in which ``rst_n`` falls,
       and an asynchronous reset used synchronously tears state between flip-flops.
     - The reset synchronizer output is registered once more, ``render_ready`` is gated directly by the
       asynchronously asserted reset, the bridge's held fields have no reset, and the synchronized reset is ORed
       into every clock-gate enable.
     - Bench runs ``core_reset`` and ``fabric_reset`` (each reset alone, mid-traffic and mid-handshake, first-cycle access after release) and the four-state reset runs of the RTL and the final netlist: pass.
   * - DR-9
     - medium
     - The kit's single-port RAM models OR new data into the old word, one model is empty, and the register
       file's model has the wrong ports.
     - The project's own model of each macro, with the LEF's pins, a plain write and X on a read after an idle
       cycle, in every simulation and named for sign-off.
     - Every simulation uses the project's macro models; bench runs ``workload`` and ``line_pause`` rewrite the line buffers every line with bit-exact results: pass.
   * - DR-10
     - medium
     - A coefficient entry written as two AHB beats is torn for a few pixels, so a new *a* with an old *s* scores
       16 times too high.
     - The entry is written whole (with DR-17 the low half waits on the ``hclk`` side).
     - Bench runs ``coef_rewrite`` (forty rewrites while scores stream) and ``ahb``: pass.
   * - DR-11
     - medium
     - A stage that waits for the next slot holds a finished score when the render stream stalls, and the bound
       counted from presentation adds up to seven cycles.
     - Every job carries its own valid; stages after the MAC array never wait. The pipeline stays at 40 cycles
       or fewer.
     - Bench run ``workload`` (8247 cycles from transfer, 8254 from presentation, limit 8258) and ``line_pause``: pass.
   * - DR-12
     - medium
     - About 1,818 macro data inputs need about 50 ps of hold at FF, up to 9,000 buffers, which the estimate left
       out.
     - Macro clock pins on the register tree, one shared bank write bus, and 3,000 to 9,000 hold buffers in the
       area budget.
     - Run 5: 2,852 hold buffers, hold met in both modes at SS, TT and FF (worst +3.8 ps at FF on a bank read address). Run 7 (release 1.0), with a 10 ps hold margin in the flow: 3,688 hold buffers (289 um\ :sup:`2`), worst hold +9.5 ps at FF and +28.5 ps at SS in both modes: pass.
   * - DR-13
     - medium
     - The through bus takes 257 of about 437 M6 tracks over the bank row before the power stripes.
     - The band over the bank row is part of the floorplan and is measured.
     - Run 5: the bus's 256 data bits use 294 M6 tracks over the 28 um bank row, and all signal nets 354 of about 437 (``make bus_tracks``). Run 7 (release 1.0), with the bus pins facing across the die: 348 by the bus, 364 by all signal nets; 0 router violations, and no global-route overflow over the real capacity: pass.
   * - DR-14
     - high
     - A fabric reset alone cleared the busy mask while the core was reading a set, so the host's restart code
       could reload that set mid-swath, or, if the mask reset to busy, never free the others.
     - After ``hresetn`` the mask is all busy and not valid, and bank writes are refused until the bridge has
       read the core's sets in use, which the core keeps.
     - Bench run ``fabric_reset`` (mask not valid after ``hresetn``, the running set refused, the others loaded): pass.
   * - DR-15
     - high
     - AHB answers gated directly by the core reset could change just before an ``hclk`` edge, so master and slave
       could disagree on whether a transfer ended.
     - AHB outputs come from ``hclk`` registers only; the synchronized core-reset level gives a two-cycle ERROR.
     - Bench run ``core_reset`` (two-cycle ERROR, no answer change between ``hclk`` edges, checked in every run): pass.
   * - DR-16
     - high
     - One measured overrun dropped a pixel without counting it, so every later pixel paired with the wrong
       measurement, the swath's end waited for a pixel that never came, and later swaths stayed misaligned.
     - Dropped pixels are counted, pairing is by index, a render pixel whose measurement was dropped gets score
       65535 with its flag, and the swath ends on time.
     - Bench run ``overrun`` (drops at column 300, 510, a line's first and the swath's last pixel, three in a row; later pairing exact, swath ends on time): pass.
   * - DR-17
     - high
     - A core reset between the core's write of a coefficient entry and the ``hclk`` side's acknowledge cleared
       the waiting low half, so the repeated operation wrote a torn entry.
     - The low half waits on the ``hclk`` side with its entry number, and the whole entry crosses in one bridge
       operation; a high half with no matching low half is refused.
     - Bench runs ``core_reset`` and ``fabric_reset`` (resets between and during coefficient halves: old or new entry whole): pass.
   * - DR-18
     - high
     - Only the layer-2 weights switched with the swath; layer-1 and layer-3 weights and the scales were live, so a
       swath's last or first pixels used the other swath's values.
     - A request copies the staging registers into one of two working copies, and each job selects its own.
     - Bench runs ``random`` and ``switch`` (staging rewritten after each request, back-to-back swaths each on its own copy): pass.
   * - DR-19
     - medium
     - A pause after each line held the scores of columns 510 and 511 until the next line's pixels 0 and 1,
       about 1,000 cycles late.
     - A line-end job that finds no render transfer at a slot start runs in a slot of its own.
     - Bench run ``line_pause`` (1,000-cycle pause after every line; every score held to the bound from its completing slot): pass.

Release 1.4 plan
----------------

The plan of release 1.4 (the specification, section "Release 1.4", with ``eco/flags_off/plan.txt``) was reviewed
before its first layout run against the interface and nothing else, by working the boundary score, each reset
alone, a host written for release 1.3, every gate of the plan, the scan chain with its new member and the power
and drop margins through it. Every gate function matched the RTL's intent, and the boundary, the resets and the
chain worked as specified. The findings below were shown with a case and are fixed in the plan, the interface
or the RTL patch.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-20
     - medium
     - A host written for release 1.3 that writes all ones to every address, as in a register sweep, expects
       ERROR from ``CORE_STATUS``, but got OKAY and set ``FLAGS_OFF``, so no defect was flagged again until a
       core reset and nothing told the host. The interface claimed such a host sees release 1.3 exactly.
     - A write to ``CORE_STATUS`` with bit 11 set stays refused and changes nothing. The strobe takes one more
       NAND2 of group 2 (``spare_g02_nand1``) with the QN of ``held_data[11]``; the interface says what a 1.3
       host sees, and that a write with bits 10 and 11 clear is the one difference (OKAY for ERROR).
     - Equivalence of the routed netlist with the patched RTL (``make fo_equiv``: proved); bench runs
       ``flags_off_readback`` and ``host_1_3``.
   * - DR-21
     - medium
     - If the select net decoded only the word address, a coefficient write to 0x2108 with data bit 10 set, or
       a write of another operation kind, could load ``FLAGS_OFF``.
     - None needed: the select ``_05112_`` includes the register-operation term (kind and address bits 15 to
       10), and ``W`` includes ``write_valid``. The formal equivalence covers every operation kind and address,
       and sizes and alignment are refused on the ``hclk`` side before the bridge.
     - ``make fo_equiv`` (proved, every input free but ``scan_en`` and ``test_mode``); sign-off ``equiv``
       and ``rtl``, run 23: pass.
   * - DR-22
     - medium
     - A ``CORE_STATUS`` write waiting when ``rst_n`` falls: the interface said only that such a write may or
       may not take effect, and the reset row did not say the bit is 0 afterwards.
     - The bridge never starts an operation that was waiting across a core reset (it drains the request), so
       such a write acts before the reset or not at all, and the bit reads 0 after it. The reset table says so,
       and that after ``hresetn`` a read returns the kept bit.
     - Bench runs ``flags_off_core_reset`` and ``flags_off_first_access``.
   * - DR-23
     - medium
     - The table of new paths gave a setup slack of 700 ps on a 680 ps clock (that figure was the
       ``held_data`` path bounded at 1,360 ps), counted gates wrongly, left out the reset, read-back,
       ``scan_out[5]`` and shift-hold paths and gave hold at FF only.
     - The table gives each new path at SS and FF from the routed layout.
     - Run 23 (``slack``: pass in both modes at SS, TT and FF) and the stage's path report.
   * - DR-24
     - low
     - The power text left out the spare flip-flop's clock pin, tied in release 1.3 and toggling now, and read
       as if the flag gate saved load.
     - The text counts the clock pin and the flag gate, 3 to 5 uW against the 19 uW margin.
     - Run 23: 95.284 mW (+0.003 mW against release 1.3), goal 95.3: pass.
   * - DR-25
     - medium
     - The drop target did not say which supply, voltage, corner or workload it meant, and the plan held no
       feed geometry, although VSS changes.
     - The target is each supply alone within 1.5% of 0.7 V at TT on the sign-off workload, by the sign-off
       solver and by the finer rail model; the feed's shapes are in ``eco/flags_off/grid.tcl`` and the
       specification, and VSS is counted among the 32 changed nets.
     - Run 23: VSS 1.272%, goal 1.4: pass; ``make fo_rail_drop`` on run 23: 1.2666% within 1.5%.
   * - DR-26
     - low
     - The estimate for the 143 um leg of the buffer was about 100 ps; the wire alone is about 56 ps and the
       ``BUFx2`` driving it about 90 ps.
     - About 150 ps, with the routed slack beside it.
     - Run 23 and the stage's path report (139 ps of setup slack on that path at SS).
   * - DR-27
     - low
     - The plan counted eleven spares where its list held thirteen (fourteen after DR-20).
     - Fourteen, by group.
     - ``make fo_spare_check``: 14 spares taken.
   * - DR-28
     - high (found), medium (as shown)
     - Release 2.0: at ``+period_ns=0.625`` the bench's half period of 312.5 ps becomes 313 ps, so ``clk`` runs at
       626 ps while the bench counts in 625 ps. Were its figures times divided by ``clk_period``, latency would read
       8,247 x 626 / 625 = 8,260 and throughput 8.013, both over their bounds.
     - The figures are edge counts (transfers and scores are taken at ``clk`` edges), shown by the workload at
       0.625 giving 8.000 and 8,247 as at 680 ps. The specification's "Bench clock" states the 626 ps, the
       3.994:1 ratio to ``hclk`` and the 0.16% shorter crossing windows; the runs stay at 0.625 as the grade's
       description requires.
     - Run 41: bench 16 of 16 items at ``+period_ns=0.625`` (8.000 cycles a pixel, 8,247 cycles), gate simulation 24 of 24: pass.
   * - DR-29
     - medium
     - The plan said a stage added for a missing group had 11 cycles of room. From presentation the bound leaves
       4, and the latency budget's rule of 40 cycles from transfer against the 39 measured leaves one.
     - At most one stage, as the latency budget gives it. None was added.
     - Run 41: bench 16 of 16 items at ``+period_ns=0.625`` (8.000 cycles a pixel, 8,247 cycles), gate simulation 24 of 24: pass.
   * - DR-30
     - medium
     - The drop was scaled by total power (1.42%), but the IR check charges each SRAM a fixed 1.2 mW, so only the
       logic current grows (43.3 / 37.2): about 1.48% at a standard-cell rail end, 0.02 points under the share.
     - The plan scales by the logic power and feeds the rail ends beside the feed of release 1.4 should sign-off
       read over 1.45%.
     - Runs 39 and 40: sign-off read 1.70% on VSS (run 39), more than either estimate, and 1.38% with the strap over those rail ends (run 40, goal 1.5): pass.
   * - DR-31
     - medium
     - The bank read into the MAC columns needs about 11 ps from each of three full adders to close at 625 ps;
       the plan's "a few ps a cell" did not cover it and gave no slack for those ends.
     - The plan reports the grade's slack on the bank read and feature RAM address ends.
     - ``make gr_timing_1_4`` on run 40 (router): bank reads into the MAC columns +78.1 ps, SRAM addresses +55.8 ps or more; run 41 ``slack``: pass.
   * - DR-32
     - medium
     - The SLVT counting basis was not stated, and the run 27 figure implied another total than run 29's; a
       recovery to 30% of placed cells could break a 32% cap counted on logic cells.
     - The basis is every placed standard cell but taps and fill, as the flow's Vt check and the routed-stage gate
       count; the share is also given on the synthesized logic cells.
     - ``make gr_checks`` on run 40: 8,566 SLVT of 58,332 cells (14.7%; 17.9% of the logic cells): pass.
   * - DR-33
     - medium
     - The plan split the 10 ps repair margin as 6 ps for the top and the rest for flat timing, both for the top;
       by the specification's own figures the block needs 5 ps alone and the top reads 4 to 6 ps worse.
     - The text follows the derivation in sizes and margins; sign-off must read at least 6 ps at FF and SS.
     - Run 41: hold +7.4 ps at FF, +23.6 ps at SS: pass.
   * - DR-34
     - low
     - Release 1.4's misses at 625 ps added up to 2,008 in the table against 2,009 in the text, and three
       groups missed by more than the 45.6 ps that the period less 9.4 ps allows.
     - The table adds the one ``u_config`` input end; the text says the 9.4 ps is sign-off's and the router's
       timer reads up to 3 ps worse.
     - ``make gr_timing_1_4``: 2,009 ends, worst -48.3 ps.
   * - DR-35
     - low
     - The crossing bounds in ``shift`` were not stated; carried over from ``func``, the ``rst_n`` to
       ``render_ready`` bound would read -4,750 ps against the 10 ns budgets.
     - Crossings take the grade's core cycle in both modes; the reset to ``render_ready`` bound is two periods
       of ``clk`` in the mode (20,000 ps in ``shift``).
     - Run 41: ``slack`` and ``constrained`` in ``shift`` (setup +217.8 ps at SS): pass.
   * - DR-36
     - low
     - ``bus_out_*`` leaves the same 292.5 ps as the inputs named tightest, and was left out.
     - Named with ``bus_in_*`` and ``meas_*``.
     - Run 41 ``clocks``: port registers within 20.7 ps; through-bus inputs +22.0 ps by the router on run 40.
   * - DR-37
     - low
     - The skew, drop and power goals stood in no file that the plan named, and the interface gave ``clk`` at
       680 ps only.
     - The goals stand in ``signoff/caiman_ddc_1600.toml``; the interface gives 625 ps for the grade.
     - Run 41 ``goals``: power, drop, throughput, latency and die pass; clock skew open (36.8 ps, ``signoff/pending``).
   * - DR-38
     - high
     - The plan named the fill cells under the hold buffers in ``[frozen]``'s ``except``; sign-off compares netlist
       cells only, so the five names matched no change and the frozen check failed.
     - No entry for fill; the plan says why.
     - Run 54 ``frozen``: failed on the list; ``signoff run --only frozen`` without it: 6 of 6 pass.
   * - DR-39
     - medium
     - Power recovery keeps 94 of 436 candidates (-2.3 uW), not about 400 (-10 uW), since a cell must keep 100 ps
       after its own change; the plan's 20 uW margin is 12 uW, and the estimate's error was misquoted as 20% for
       logic (3.8%; 21% for the whole block).
     - The plan's power text and result give the 12 uW margin and the right ratios; 60 ps would recover about
       32 uW on 1,303 cells and is held back for a later change.
     - Run 54 ``power``: 95.288 mW against 95.3 mW, +3.7 uW on release 1.4 as the estimate gave: pass.
   * - DR-40
     - medium
     - The stage reads the constraints once, before the balance, so it counts port budgets from release 1.4's
       reference register, 6.5 ps later at SS and 2.5 ps later at FF than sign-off's on release 1.5: port hold at
       FF can read 2.5 ps worse at sign-off than in the stage, five times the 0.5 ps margin.
     - None in this release: the stage's worst paths were internal, and sign-off times the ports from its own
       reference. A later tree change reads the constraints again after the balance.
     - Run 54 ``slack``: setup +5.6 ps, hold +6.8 ps at FF, in both modes: pass.
   * - DR-41
     - low
     - The plan gave the mean insertion change alone (-2 ps at SS); the views' maximum insertion falls by 7.2 and
       8.6 ps (rise, fall) at SS while the minimum stays, and the hand-off reference register moves to one that
       arrives 12.2 ps earlier.
     - The integration notes give the Liberty minimum and maximum insertion at each corner and the new
       reference register.
     - ``make tr_compare_views``: largest clock insertion change 8.6 ps at SS; integration notes, release 1.5.
   * - DR-42
     - low
     - The count goals (30 added, 24 removed, 460 resized) lie far above what sign-off counts (4, 0, 108), so
       they would not catch an unplanned change.
     - None: goals stay as set before the first sign-off run. The stage stops on any cell or wire change that
       its steps did not make, and the record names every cell and net.
     - Run 54 ``goals`` and ``frozen``: 4, 0, 108, 0 and 8 nets: pass; the stage's report.
   * - DR-43
     - low
     - The plan put the spread down to the latest branches' extra buffer level; 138 of the earliest 231 registers
       are six levels deep, like the latest.
     - The plan names the slow edges behind ``clkbuf_3_2__f_clk`` and ``clkbuf_leaf_33_clk`` instead; the
       chosen cells do not change.
     - ``make skew`` on release 1.4: trace of the earliest and latest 2%.
   * - DR-44
     - low
     - Two core resets close together: after a long reset the core still sees the ``hclk`` side's view of it
       high when a second pulse of 40 ps to one cycle comes 3.8 to 7.3 ns after ``rst_n`` rose. The core takes
       that stale view as its own, and a ``SETS_IN_USE`` read that the ``hclk`` side started in the gap between
       the resets is performed after the second reset and then answered ERROR; its acknowledge can end the next
       read early, with an answer that the core gave after the reset. Seen 12 or 13 times in about 4,500 random
       resets by a probe bench at both periods; writes, reads and coefficient entries never.
     - None in these releases. The read is repeated, since ``need_read`` stays set, and its answer is one
       taken after the reset, so the busy mask stays right. A later change counts the view's samples only once
       it can belong to the latest reset, or sends a count of resets instead of a level.
     - Listed in the README's open items; no bench case yet.
   * - DR-45
     - medium
     - The plan named three bench cases that the bench did not yet hold, and the check that they fail on the
       releases below would have passed on "unknown test".
     - The cases are in the bench patch, chained behind the core reset run, since the sign-off bench takes
       twelve runs at most. ``make rr_bench_on_1_5`` wants each to fail on a check, never on an unknown test.
     - ``make rr_bench_on_1_5``: the chained run fails on the RTL of releases 1.5 and 2.0 at both periods, the
       others pass; sign-off ``bench`` of runs 58 and 59.
   * - DR-46
     - medium
     - The plans had changed since their last layout run: the stitching that keeps the chains balanced routes
       more nets than the 27 of the goals, and a long scan wire on a register's output cost 0.4 ps of setup on
       ``u_rq3.value[5]`` in release 2.1.
     - The flag that joins chain 0 takes its scan input behind one of that chain's hold buffers, with a BUFx4 at
       each end of its two long scan wires (run 57 found their edges too slow); the goals are 14 cells and 32
       nets, raised before the recorded runs, and both stages were run again.
     - ``make rr_route rg_route``; runs 58 and 59 ``frozen`` and ``goals``.
   * - DR-47
     - low
     - The flow's own sessions with several corners take one arrival for the ``rst_n`` to ``render_ready``
       bound, the slowest corner's, so their figures for that path at TT and FF are looser than the rule
       (+327 ps at FF in the stage's report against +135 ps by sign-off).
     - Stated in the constraints and the integration notes: sign-off times each corner in a session of its own,
       and the hand-off constraints carry the SS figure.
     - Runs 58 and 59 ``slack`` at each corner.