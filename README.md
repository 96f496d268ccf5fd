# CAIMAN-DDC

CAIMAN-DDC is one comparator slice of the image computer of a photomask inspection tool. It takes one 512-pixel
tile column of the rendered mask database, predicts the transmitted and reflected images with a three-layer
convolutional network (3x3 1-to-8, 3x3 8-to-8 on eight MAC columns, 1x1 8-to-2), and scores the measured images
against that prediction at one pixel every eight cycles. It is one hardened block, `caiman_ddc`, on ASAP7 with
fifteen SRAM macros, for sixteen abutted copies on the chip, in two speed grades of the same die
(203.472 x 127.170 um) and pins: 680 ps (1.47 GHz, releases 1.0 to 1.6) and 625 ps (1.6 GHz, releases 2.0 and
2.1) at the SS corner.

![Release 2.0, the 1.6 GHz grade: SRAMs at the edges, the bank row across the lower third, the MAC array above it (make gr_picture on run 50's layout, reduced to 32 colours)](runs/r43_layout_1600.png)

## Releases

| Release | Commit | Sign-off run | What it is |
|---|---|---|---|
| 2.1 | 30889e2 | run 59 (`--record`) and run 60 (`make signoff` with the release bars, clean checkout), SIGNOFF PASS | 2.0 with the core reset repairs as an ECO on its final layout: 14 cells on fill and the `render_ready` port buffer in SLVT |
| 1.6 | 30889e2 | run 58 (`--record`) and run 60, SIGNOFF PASS | 1.5 with the core reset repairs as an ECO on its final layout, as 2.1 on 2.0 |
| 2.0 | 7f68a16 | run 50 (`--record`) and run 51 (`--release`, clean checkout), SIGNOFF PASS with every goal met; run 52 (`make signoff`) judged it again | the 1.6 GHz grade: the function of 1.4 laid out anew at 625 ps in the outline and with the pins of 1.4, SLVT where the period needs it, its clock tree balanced by the timer, its own spare groups |
| 1.5 | decaf63 | run 54 (`--record`) and run 55 (`make signoff` with the release bars, clean checkout), SIGNOFF PASS | 1.4 with its clock tree balanced to 27.4 ps at SS as an ECO on its routed layout: 12 tree cells and 2 path cells to LVT, 94 logic cells to RVT, 4 hold buffers on fill |
| 1.4 | 65a9a0a | run 25, SIGNOFF PASS with the release bars | 1.3 with `FLAGS_OFF`, a control bit that turns every score flag off, and a VSS feed that brings the static drop to 1.27%, in metal and vias alone |
| 1.3 | 543decb | run 22, SIGNOFF PASS with the release bars | 1.2 with 47 groups of spare cells in its base layers, for fixes made in metal and vias alone |
| 1.2 | f55e690 | run 17, SIGNOFF PASS with the release bars | 1.1 at lower power: clock tree and hold repair built again on its placement, routing laid anew, cells with setup slack in RVT or smaller sizes |
| 1.1 | bc3b2ee | run 10, SIGNOFF PASS with the release bars | 1.0 with the flag mask of a region class, as an ECO of two cells on the routed 1.0 layout |
| 1.0 | 6e0a6fc | run 7, SIGNOFF PASS with the release bars | the slice, signed off at full size |

**Status: releases 1.6 and 2.1 are the releases for the chip.** They carry the core reset repairs of the
specification, section "Releases 1.6 and 2.1", as ECOs on the final layouts of releases 1.5 and 2.0:
`render_ready` stays low from the fall of `rst_n` until the core is out of reset, however short the pulse; a
transfer that the AHB side started before it saw a core reset, and then answered ERROR, no longer acts after
the reset; and the bound from `rst_n` to `render_ready` counts both ends from the same clock arrival, so
the path gets the 272 ps (250 ps) that the rule leaves, instead of 577 ps. Release 1.6 gave SIGNOFF PASS in
run 58 (`--record`) with every goal met: setup +5.6 ps and hold +6.8 ps at FF, as release 1.5, the path from
`rst_n` to `render_ready` +25.3 ps at SS, power 95.297 mW against 95.3 mW, skew 27.4 ps. Release 2.1 gave SIGNOFF PASS in run 59 with every goal met: the path from `rst_n` to `render_ready` +10.4 ps at SS, now its tightest path (`clk` paths +16.5 ps, as release 2.0), hold +7.0 ps at FF, skew 17.5 ps, power 105.516 mW, drop 1.42%.
Run 60 (`make signoff` with the release bars on a clean checkout of 30889e2) judged all nine releases: SIGNOFF PASS for each, every recorded figure equal, every own check passed. Later commits change documents only. Releases 1.0 to 1.5 and 2.0 stay as they were released, and `make signoff` rebuilds and judges
them with their own constraints; they keep the three faults, which the integration notes describe. One case of
the bridge repair stays open (two core resets within a few nanoseconds, design review DR-44, below). Nothing is
open in `signoff/pending`.

Release notes are in `doc/` (`release.rst` for 1.0, `release_1_1.rst` to `release_1_6.rst`, `release_2_0.rst`; release
1.6's covers 2.1 too),
with the targets tables of the earlier releases. The specification, interface, integration notes, design review
and testbench plan are there too, and the run records in `runs/`.

## Targets and results

### Releases 1.6 and 2.1

Figures from run 58 (release 1.6, `signoff run --record` on commit d9fe031's layout) and run 59 (release 2.1),
both with every goal met. Run 60 judged both again with the release bars, records equal. Goals stand in `signoff/caiman_ddc_reset_race.toml` and `_1600.toml`, set before their recorded
runs; the plan and its result are in the specification, section "Releases 1.6 and 2.1", and run record 56.
SRAM figures are estimates.

| Target | Limit | Release 1.6 | Release 2.1 | Source |
|---|---|---|---|---|
| Function | the repairs as the interface gives them | the chained run of three new cases passes on the RTL and both netlists, and fails on the RTL of releases 1.5 and 2.0 at both periods; the other runs pass | as 1.6, at `+period_ns=0.625` | sign-off bench, gatesim; `make rr_bench_on_1_5` |
| `rst_n` to `render_ready` at SS | the period less both port budgets (272 ps, 250 ps) | +25.3 ps (bound 1,052.1 ps) | +10.4 ps (bound 989.1 ps) | sign-off slack |
| Setup at SS, both modes | >= 0 | +5.6 ps (`func`), +114.2 ps (`shift`) | +10.4 ps (`func`, the `rst_n` path; +16.5 ps on `clk` paths), +219.4 ps (`shift`) | sign-off slack |
| Hold at FF and SS, both modes | >= 6 ps for the top | +6.8 ps (FF), +22.1 ps (SS) | +7.0 ps (FF), +26.5 ps (SS) | sign-off slack |
| Clock skew at SS (goal) | <= 30 ps | 27.4 ps; port registers 14.1 ps | 17.5 ps; port registers 8.8 ps | sign-off clocks |
| Power on the workload at TT (goal) | <= 95.3 mW; <= 107.0 mW | 95.297 mW; clock tree 5.41 mW | 105.516 mW; clock tree 6.74 mW | sign-off power |
| Static IR drop (goal) | <= 1.4%; <= 1.5% | 1.273% | 1.42% | sign-off ir |
| Cells added, removed, resized, moved; nets rerouted (goals) | 14, 0, 1, 0; 32 | 14, 0, 1, 0; 32 | 14, 0, 1, 0; 32 | sign-off frozen, goals |
| Ports, pins, pin order, outline, placement of the release below | unchanged | unchanged | unchanged | sign-off frozen |
| Fanout, SLVT share, clock-pin slew | <= 24; <= 32%; <= 60 ps | 12; 0.1%; 52.6 ps | 12; 18.1%; 35.0 ps | own checks, sign-off |
| Coverage; mutants, all and control | >= 90%; >= 85%, >= 70% | 99.8%, 99.4%; 96.7%, 95% | 99.8%, 99.4%; 96.7%, 95% | sign-off coverage, mutants |
| Equivalence, DRC, LVS, routing | proved; clean | proved; clean | proved; clean | sign-off; `make rr_equiv rg_equiv` |
| Views against the release below | die and pins equal, changes listed | equal but the listed changes of the constraints and the `render_ready`, `rst_n` and `hresetn` arcs | the same | `make rr_compare_views rg_compare_views`, view checks |
| Own checks of the release below | pass | pass | pass | `rr_*` and `rg_*` targets |

### Release 2.0

Figures from run 50 (`signoff run --record` on the layout of commit 97acc59), equal in run 51 (`--release` on
a clean checkout of 7f68a16). The goals stand in
`signoff/caiman_ddc_1600.toml`, set before the grade's first sign-off run, and the plan in the specification,
section "Release 2.0". SRAM timing and power rest on the kit's abstract views, so figures that involve them are
estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, 5% OCV, 20 ps uncertainty | 625 ps | setup +16.5 ps (`func`), +221.1 ps (`shift`) | sign-off slack |
| Hold at FF and SS, both modes | >= 6 ps for the top | +7.0 ps (FF), +26.4 ps (SS) | sign-off slack |
| Function at `+period_ns=0.625` | the bench of release 1.4 on the RTL and both netlists | 12 of 12 runs pass; gate simulation passes | sign-off bench, gatesim |
| Coverage, lines and branches; mutants, all and control | >= 90%; >= 85%, >= 70% | 99.8%, 99.4%; 96.7%, 95% | sign-off coverage, mutants |
| Throughput, latency | 8 cycles a pixel, <= 8258 cycles | 8.000, 8247 (8254 from presentation) | bench `workload` |
| Die, pins, pin order | those of release 1.4 | equal: die and all 701 pins of the LEF abstract | `make gr_compare_views`, `gr_checks` |
| SLVT share | <= 32% | 18.1% (10,300 of 56,869 placed cells) | `make gr_checks` |
| Window and weight register fanout | <= 24 | 12 | `make gr_checks` |
| Clock skew at SS (goal), the specification's tree target | <= 30 ps | 17.5 ps (16.0 ps at TT; run 40: 36.8 ps); port registers within 8.8 ps | sign-off clocks, goals; `make skew` |
| Clock-pin slew at TT | <= 60 ps | 35.0 ps | sign-off clocks |
| Power on the workload at TT (goal) | <= 107.0 mW | 105.50 mW, of which SRAMs 61.39 mW (estimate), clock tree 6.74 mW, leakage 2.03 mW | sign-off power |
| Static IR drop per rail (goal) | <= 1.5%, the block's share of 3% | 1.42% (9.96 mV, VSS), 1.31% (VDD) | sign-off ir |
| Spares | the rule of release 1.3, reach <= 25 um | 55 groups, 770 cells, reach 20.6 um | `make gr_spare_check` |
| DRC, LVS, routing, equivalence | clean; proved | clean; proved | sign-off; `make gr_equiv` |
| Views against release 1.4 | die, pins and arcs equal, port timing within the budgets | equal; view checks pass (1,388 arcs a corner within 5 ps of flat timing) | `make gr_compare_views`, `gr_view_checks` |
| Own scripts | pass | floorplan, pin, scan, fanout, keep-out, layer, macro, utilization and Vt checks, routed gates in both modes, scan shift through all 16 chains, four-state runs, SRAM enables and their mutants, spare check, view checks: all pass | `make gr_*` targets |

### Release 1.5

Figures from run 54 (`signoff run --record` on commit 15c4c39), equal in run 55 (`make signoff` with the release
bars on a clean checkout of decaf63). Goals stand in `signoff/caiman_ddc_tree.toml`, set before its first run;
the plan and result are in the specification, section "Release 1.5", and run record 53. SRAM figures are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock skew at SS (goal) | <= 30 ps | 27.4 ps (21.6 ps at TT; release 1.4: 38.6 ps); port registers within 14.1 ps | sign-off clocks, goals; `make tr_skew` |
| Setup at SS, both modes | >= 0 | +5.6 ps (`func`), +114.2 ps (`shift`) | sign-off slack |
| Hold at FF and SS, both modes | >= 6 ps for the top | +6.8 ps (FF), +22.1 ps (SS) | sign-off slack |
| Power on the workload at TT (goal) | <= 95.3 mW | 95.288 mW; clock tree 5.41 mW | sign-off power |
| Static IR drop (goal) | <= 1.4% | 1.272% (8.9 mV, VSS) | sign-off ir |
| Cells added, removed, resized, moved; nets rerouted (goals) | <= 30, 24, 460, 0; 12 | 4, 0, 108, 0; 8, each named in run record 53 | sign-off frozen, goals |
| Ports, pins, pin order, outline, logic, placement of 1.4 | unchanged | unchanged | sign-off frozen |
| Fanout, SLVT share, clock-pin slew | <= 24; <= 32%; <= 60 ps | 12; 0.1%; 52.6 ps | `make tr_checks`, sign-off |
| Spares | those of 1.4, reach <= 25 um | none taken; 24.0 um | `make tr_spare_check` |
| Function, equivalence | bench of 1.4; proved | pass; proved | sign-off bench, gatesim, equiv; `make tr_equiv` |
| Views against 1.4 | die, pins, arcs equal | equal; view checks pass (1,388 arcs within 5 ps) | `make tr_compare_views`, `tr_view_checks` |
| Own checks of 1.4 | pass | all pass | `make signoff` targets `tr_*` |

## Building and testing

The flow needs `FLOW_HOME` (the ASAP7 platform under `$FLOW_HOME/platforms/asap7`), `PDK_ROOT` and
`PYTHON_EXE` (a Python with the KLayout module). `build/` may be a link to a scratch disk; each stage saves its
database there and reruns only when the content of its inputs changes. The test command, which CI runs on a
clean checkout through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks of release 1.0, the 1.0 flow at
full size to GDS and views with the routed-stage gate (constraints, endpoints, macros, supplies, wiring, router
violations and slack against `signoff/pending`), the own checks and their self-tests on bad inputs, the SRAM
enable test, the pin table against `doc/pins.rst`, the early sign-off run and equivalence; then the flag mask ECO
(1.1) with its model test, layout, gates and equivalence, the layouts of 1.2, 1.3 and 1.4 through routing and
the ECO stages of 1.5 and 1.6, with their gates, equivalence and spare checks, beside the lock, design and bench
checks of their configurations. The 1.6 GHz grade's layout runs from the start beside all of that, through
detailed routing with its gates, equivalence and spare check; its lock, design and bench checks and its early
sign-off run follow, and last release 2.1's ECO stage on the grade's final layout with its gates and bench. From a clean clone with an empty `HOME`, `.ci/run` passed on 30889e2 (releases 1.6 and 2.1) in 29 min 11 s beside run 60. From a clean clone with an empty `HOME` and an empty build folder, `.ci/run` passed on decaf63 (release
1.5) in 26 min 1 s beside run 55; earlier on the release commit 7f68a16 in 23 min 28 s while run 51 (the grade's release run) shared the 15 cores; earlier it passed on
dc6bc2a in 16 min 49 s with the cores to itself, and on 6b5b0cb (the documents of release 2.0) in
17 min 46 s alone.

    make signoff

rebuilds all nine releases from a clean build folder and judges them: the 1.47 GHz layouts (1.0, then the ECOs
that build on it, up to 1.6) beside the grade's, then release 2.1 on the grade, then the nine whole sign-off runs
two at a time at six threads each, beside a third lane with every own check and simulation of each release. Add
`SIGNOFF_FLAGS=--release` for the release bars. Run 60 ran it whole with the release bars on a clean checkout of 30889e2 in 158 min 53 s (layouts 18 min 45 s): all nine releases gave SIGNOFF PASS with every recorded figure equal, and every own check passed. Run 55 ran it whole with the release bars on a clean checkout of decaf63 in 106 min 50 s (layouts 13 min 26 s): all seven releases gave SIGNOFF PASS with every recorded figure equal and every own check passed. Run 52 ran it with six releases on 7f68a16 in 85 min 13 s (layouts
11 min 42 s): all six releases gave SIGNOFF PASS with nothing open and every recorded figure equal, every own
check and simulation of the six releases passed, and every layout came out bit for bit as before.

| Target | What it does |
|---|---|
| `make views`, `eco_views`, `pr_views`, `sp_views`, `fo_views`, `tr_views`, `rr_views` | releases 1.0 to 1.6 to GDS and views, each in its own folder under `build/` |
| `make rg_views` | release 2.1 on the grade's final layout, in `build/caiman_ddc_reset_race_1600/` |
| `make rr_checks`, `rr_routed_check`, `rr_equiv`, `rr_tests`, `rr_view_checks`, `rr_compare_views`, `rr_spare_check` (and `rg_*` alike) | the own checks, routed gates, equivalence, simulations, views and spares of releases 1.6 and 2.1 |
| `make rr_picture` | floorplans of releases 1.6 and 2.1 with the added cells marked |
| `make rr_bench_on_1_5` | the bench of releases 1.6 and 2.1 on the RTL of 1.5 and 2.0, at both periods: the new cases must fail on a check |
| `make tr_study`, `tr_skew`, `tr_tree_picture` | release 1.5's plan study on release 1.4, its skew measure, and the picture of both trees |
| `make gr_views` | release 2.0 to GDS and views in `build/caiman_ddc_1600/`: synthesis at 625 ps, the 1.0 stage scripts with `grade/1600/settings.tcl` and `constraints/1600/` |
| `make gr_timing_1_4` | the routed layout of release 1.4 timed at 625 ps, by unit and path group |
| `make gr_checks`, `gr_routed_check`, `gr_equiv`, `gr_tests`, `gr_sram_enables_mutants` | the own checks, routed gates in both modes, equivalence, scan shift, four-state runs and SRAM enables (and their mutants) on the grade |
| `make gr_spare_check`, `gr_spare_check_selftest`, `gr_view_checks`, `gr_compare_views` | the grade's spares, views, and views against release 1.4 |
| `make gr_estimate`, `gr_picture`, `gr_pins` | power estimate at TT on the workload at 625 ps; the layout picture; the pin list of release 1.4 that the grade places |
| `make skew`, `skew_stages`, `tree_picture`, `skew_selftest` | the clock skew of a layout (`SKEW_OUT`) as sign-off measures it, with its branches and paths; the same after every step of a tree stage run with `TREE_SNAPSHOTS=1`; the tree's picture; the measure's self-test |
| `make checks`, `routed_check`, `equiv`, `view_checks`, `scan_sim`, `reset_x`, `bench_x`, `sram_enables` | the own checks and simulations of release 1.0; `eco_*`, `pr_*`, `sp_*` and `fo_*` targets run them on releases 1.1 to 1.4 |
| `make fo_mask_list`, `fo_rail_drop`, `fo_paths`, `fo_bench_on_1_3` | release 1.4's mask list, rail model, new paths and its bench on the 1.3 RTL |
| `make pr_estimate` | power estimate of any stage of the 1.47 GHz releases |

## Tools

The installed sign-off command `signoff` judges the design. Each release has its configuration in `signoff/`
(`caiman_ddc.toml` for 1.0, `caiman_ddc_flag_mask.toml`, `caiman_ddc_power_recovery.toml`,
`caiman_ddc_spares.toml`, `caiman_ddc_flags_off.toml`, `caiman_ddc_tree.toml`, `caiman_ddc_reset_race.toml` for 1.1
to 1.6, `caiman_ddc_1600.toml` and `caiman_ddc_reset_race_1600.toml` for 2.0 and 2.1), with the
locked limits of each grade (`caiman_ddc.limits.toml`, `caiman_ddc_1600.limits.toml`), the shared settings,
the modes of the 1.47 GHz grade, the feed points, and the open items in `signoff/pending` (empty). Synthesis,
place and route, simulation and equivalence run on the tools that `tools/README.rst` names with their versions;
everything that names them lives in `tools/`. KLayout merges the GDS and draws the pictures.

## Contents

| Folder | Contents |
|---|---|
| `rtl/`, `model/`, `tb/` | the frozen RTL with the SRAM models, the reference model and the testbench |
| `constraints/` | SDC of the modes `func` and `shift`; `constraints/1600/` those of the 1.6 GHz grade; `release_1_6/` and `release_2_1/` those of releases 1.6 and 2.1, with the core reset repairs |
| `flow/` | one Tcl script per layout stage, the clock tree balance, the clock skew measure and tree picture, the own checks in `flow/checks/`, the hand-off view checks in `flow/handoff/` |
| `eco/` | releases 1.1 (`flag_mask/`), 1.2 (`power_recovery/`), 1.3 (`spares/`), 1.4 (`flags_off/`), 1.5 (`tree/`), 1.6 and 2.1 (`reset_race/`) |
| `grade/1600/` | release 2.0: settings, design description, pin list of 1.4, spare placement, timing of 1.4 at 625 ps, make include |
| `tests/` | own simulations and the self-tests of the own checks |
| `tools/` | tool commands, synthesis script, equivalence job, hooks |
| `signoff/` | sign-off configurations, locked limits, feed points, open items |
| `doc/` | specification, interface, design review, testbench plan, integration notes, pin table, release notes |
| `runs/` | run table, run records, latency record, pictures and report excerpts |

## Open items

- Two core resets within a few nanoseconds can still let a `SETS_IN_USE` read act after the second one and
  be answered ERROR (design review, DR-44): the core takes the AHB side's view of the first reset for one of the
  second. The read is repeated and the busy mask stays right; writes, reads and coefficient entries were never
  seen to act so. No bench case covers it yet.
- Release 1.6 keeps 0.003 mW of power margin (95.297 mW against 95.3 mW) and 5.6 ps of setup, as release 1.5
  did (0.012 mW). Releases 1.0 to 1.5 and 2.0 keep the three faults that 1.6 and 2.1 repair, and releases 1.2
  to 1.4 the tree that misses the 30 ps target (38.6 ps at SS). The flow's own sessions with several corners
  judge the `rst_n` to `render_ready` bound by the slowest corner's arrival (DR-47); sign-off times each
  corner alone.
- Release 1.5's stage times port paths from release 1.4's budget reference (DR-40), and its count goals lie
  well above the counts (DR-42).
- Release 2.0 keeps 1.0 ps of hold at FF over the 6 ps that the top needs (+7.0 ps), and its drop 0.08 points
  under the 1.5% goal (1.42%).
- The through-bus inputs are the 1.6 GHz grade's tightest input paths (+29.4 ps of setup at SS by sign-off);
  the chip's tree must deliver `clk` to neighbouring slices with little skew (integration notes, section
  "Release 2.0").
- At `+period_ns=0.625` the bench's clock runs at 626 ps, since its half period rounds to 313 ps at 1 ps
  precision. Its figures are clock-edge counts and do not move; its crossing windows run 0.16% short (design
  review, DR-28).
- SRAM timing, power and drop rest on the kit's typical-only abstract views (estimates), and the GDS has empty
  cells where the SRAMs stand.
- The sign-off mutation check counts two survivors in every release, 2.0 included (`u_weights.valid_d[1]` and
  `u_feat_buf.write_now` stuck at 1); the own SRAM enable test kills both, on the grade's RTL too
  (`make gr_sram_enables_mutants`).
- Release 1.4 meets its power goal by 0.016 mW (1.5 by 0.012 mW); about 1,370 registers clocked with nothing to do are left for
  clock gating in the RTL.
- The tie nets of release 1.3 run beside clock wires at the kit's normal spacing in 65 places.
- Releases 1.6 and 2.1 have no full layout picture of their own: their layouts are those of 1.5 and 2.0 with
  fourteen cells more, which run record 56 lists and marks on the floorplan (`make rr_picture`).
- No locked limit was found to misstate the requirements.
