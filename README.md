# CAIMAN-DDC

CAIMAN-DDC is one comparator slice of the image computer of a photomask inspection tool. It takes one 512-pixel
tile column of the rendered mask database, predicts the transmitted and reflected images with a three-layer
convolutional network (3x3 1-to-8, 3x3 8-to-8 on eight MAC columns, 1x1 8-to-2), and scores the measured images
against that prediction at one pixel every eight cycles. It is built as one hardened block, `caiman_ddc`, on
ASAP7 at 680 ps (1.47 GHz) at the SS corner, with fifteen SRAM macros, for sixteen abutted copies on the chip.

![Floorplan of releases 1.3 and 1.4, which keep the same cells in the same places: SRAMs outlined, cells coloured by unit, spare groups in yellow, the through-bus band hatched](runs/floorplan.png)

## Releases

| Release | Commit | Sign-off run | What it is |
|---|---|---|---|
| 1.4 | 65a9a0a | run 25, SIGNOFF PASS with the release bars, nothing open, record 19 of 19 (run 23 first; run 24 recorded on e90e0d3) | 1.3 with `FLAGS_OFF`, a control bit that turns every score flag off, and a VSS feed that brings the static drop to 1.27%, in metal and vias alone |
| 1.3 | 543decb | run 22, SIGNOFF PASS with the release bars, nothing open (runs 19 and 20 first; run 21 rebuilt all four releases from a clean checkout of d1020f9) | 1.2 with 47 groups of spare cells in its base layers, for fixes made in metal and vias alone |
| 1.2 | f55e690 | run 17, SIGNOFF PASS with the release bars, nothing open (run 16 first, on a10b1b3) | 1.1 at lower power: clock tree and hold repair built again on its placement, routing laid anew, cells with setup slack in RVT or smaller sizes |
| 1.1 | bc3b2ee | run 10, SIGNOFF PASS with the release bars, nothing open (run 9 first, on 8498c5e; run 17 rebuilt it with the same figures) | 1.0 with the flag mask of a region class, as an ECO of two cells on the routed 1.0 layout |
| 1.0 | 6e0a6fc | run 7, SIGNOFF PASS with the release bars, nothing open (runs 8, 10 and 17 rebuilt it with the same figures) | the slice, signed off at full size |

**Status: release 1.4, signed off by run 25 (`signoff run --release` on a clean checkout of 65a9a0a: SIGNOFF PASS, nothing open).** Release 1.4 adds one control bit, `FLAGS_OFF` (bit 10 of `CORE_STATUS`), which
turns `score_flag` off for every score while the scores stream on, for calibration swaths and for a slice taken out
of service, and a VSS feed west of weight bank 0 that brings the static drop from 1.498% to 1.272%. Both are
made in metal and vias alone on the routed and filled layout of release 1.3, from 14 of its spare cells: every
cell and base layer of release 1.3 stays, and the fix needs 13 metal and via masks. A driver written for release
1.3 runs unchanged. The scripts live in `eco/flags_off/`. Releases 1.0 to 1.3 stay buildable and signed off by
`make signoff`. The die is 203.472 x 127.170 um at 1.6:1, and the RTL of release 1.0 is frozen as of commit
fad8035. The release notes for 1.0 to 1.4 are in `doc/`; what is still open is listed at the end.

## Targets and results

### Release 1.4

Figures from run 23 (commit 35241ac) and run 24 (a clean checkout of e90e0d3, with the bench of 1.4), which gave SIGNOFF PASS with every goal met and recorded the figures; run 24's layout figures equal run 23's, and run 25, with the release bars on 65a9a0a, gave SIGNOFF PASS with all 19 recorded figures equal. The targets stand in its sign-off configuration as goals,
set before its first run, and in the specification, section "Release 1.4". SRAM timing and power rest on the
kit's abstract views, so figures that involve them are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Function | `FLAGS_OFF` as the interface gives it; a 1.3 host sees 1.3 | bench: six new cases pass on the 1.4 RTL and netlists; the five `FLAGS_OFF` cases fail on the 1.3 RTL, the 1.3 host's sequence passes | sign-off bench, gatesim; `make fo_bench_on_1_3` |
| Cells added, removed, resized, moved | 0 | 0, 0, 0, 0 | sign-off frozen, goals |
| Base layers, placement, ports, pins, pin order, outline of 1.3 | unchanged | unchanged; 13 masks differ (M1 to M7, V1 to V6) | sign-off frozen; `make fo_mask_list` |
| Nets routed again | <= 32, the plan's 31 and VSS | 32, each named in run record 23; no other wire of 1.3 changed | sign-off goal; the stage compares every wire |
| Spares | the plan's 14; reach of those left <= 25 um | 14 taken; 24.0 um for every kind left | `make fo_spare_check` |
| Scan chains | within one of each other, longest kept | 13 of 770 and 2 of 769 on `clk`; chain 5 ends on the new register; scan shift passes through all 16 | `make fo_checks`, `fo_tests` |
| Power on the workload at TT | <= 95.3 mW | 95.284 mW (SRAMs estimate) | sign-off power, goal |
| Static IR drop per rail | each rail within the block's 1.5% share by sign-off and by the finer rail model; goal 1.4% | 1.272% (8.9 mV, VSS); finer model 1.267% | sign-off ir, goal; `make fo_rail_drop` |
| Setup at SS, both modes, 5% OCV | >= 0 | +9.4 ps (func), +141 ps (shift); new paths +46 ps or more | sign-off slack; `make fo_paths` |
| Hold at FF and SS, both modes | >= 6 ps for the top | +8.2 ps (FF), +25.9 ps (SS); new paths +44 ps or more | sign-off slack; `make fo_paths` |
| Clock skew at TT, tree target of the specification | <= 30 ps | **missed: 38.6 ps**, the tree of 1.2 with one sink more; port registers within 19.8 ps | sign-off clocks |
| Fanout, SLVT share, slew | <= 24; <= 32%; clock pins <= 60 ps | 12; 0.1%; 52.6 ps | `make fo_checks`, sign-off electrical, clocks |
| Throughput, latency | 8 cycles a pixel, <= 8258 cycles | 8.000, 8247 | bench `workload` |
| Views against 1.3 | pins, die, arcs and constraints equal | equal; largest Liberty change 94.6 ps on `scan_out[5]`, now driven by the new register; all others 1.5 ps or less | `make fo_compare_views`, `fo_view_checks` |
| DRC, LVS, routing, equivalence | clean; proved | clean; proved | sign-off; `make fo_equiv` |
| Own scripts of 1.3 | pass | floorplan, pin, scan, fanout, keep-out, layer, macro, utilization and Vt checks, routed gates, scan shift, four-state runs with the bit known after reset, SRAM enables, view checks, spare check: all pass | `make signoff` targets of 1.4 |

### Release 1.3

Figures from run 19 (commit 0a0e677), the first whole sign-off run of release 1.3, whose only failure was the
missing record; runs 20 and 22 gave the same figures and SIGNOFF PASS, run 22 with the release bars. The targets stand in its sign-off configuration as goals, set before its
first run. SRAM timing and power rest on the kit's abstract views, so figures that involve them are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Spare groups | about 1% of the logic cells, by registers per unit, none in a keep-out | 47 groups, 658 cells (1.17% of 56,252); 40 by registers, 7 for reach; 4 in the bus band's west end, where no place outside reaches | `make sp_spare_check`, `spares.rpt` |
| Reach D (specification, section "Release 1.3") | <= 25 um from every logic cell and register to a group | 24.0 um; the check fails with every other group taken out (53.0 um) | `make sp_spare_check`, `sp_spare_check_selftest` |
| Ties | <= 24 pins a tie, outputs open, clocks and scan pins tied | 15 pins at most; all outputs open; chains of 1.2 unchanged | `make sp_spare_check`, `sp_checks`, `sp_tests` |
| Cells added, removed, resized, moved | 658; 0; 0; 0 | 658; 0; 0; 0 | sign-off frozen, goals |
| Nets routed again | <= 94, the new tie nets | 94; no wire of release 1.2 changed | sign-off frozen, goal; the stage compares every wire |
| Ports, pins, pin order, outline, logic, placement, clock tree of 1.2 | unchanged (spares excepted) | unchanged | sign-off frozen |
| Power on the workload at TT | <= 95.3 mW | 95.281 mW (SRAMs 58.114 mW, estimate) | sign-off power, goal |
| Setup at SS, both modes, 5% OCV, 20 ps uncertainty | >= 0 | +9.4 ps (func), +141 ps (shift) | sign-off slack |
| Hold at FF and SS, both modes | >= 6 ps for the top | +8.2 ps (FF), +25.9 ps (SS) | sign-off slack |
| Clock-pin slew at TT | <= 60 ps | 52.6 ps | sign-off clocks |
| Clock skew at TT, tree target of the specification | <= 30 ps | **missed: 38.6 ps**, the tree of 1.2, kept; port registers within 19.7 ps | sign-off clocks |
| Fanout, SLVT share | <= 24; <= 32% | 12 (window and weight registers), 15 (ties); 0.1% | `make sp_checks`, sign-off electrical |
| Static IR drop per rail | <= 3%, within the block's 1.5% share | 1.498% (10.49 mV, VSS); see the integration notes for the chip's margin | sign-off ir |
| Throughput, latency | 8 cycles a pixel, <= 8258 cycles | 8.000, 8247 | bench `workload` |
| Port timing in the views | within the port budgets; views against 1.2 | view checks pass; pins, die, arcs and constraints equal; largest table change 1.31 ps | `make sp_view_checks`, `make sp_compare_views` |
| DRC, LVS, routing | clean | clean | sign-off drc, lvs, routing |
| Equivalence with the resynthesized patched RTL | proved | proved | sign-off equiv, `make sp_equiv` |
| Own scripts of 1.2 | pass | floorplan, pin, scan, fanout, keep-out, layer, macro, utilization and Vt checks, routed gates, scan shift through all 16 chains, four-state runs, SRAM enables, view checks: all pass | `make signoff` |

### Release 1.2

Figures from run 17 (commit f55e690), equal to those of run 16: the record check compared 20 figures. The targets stand in its sign-off configuration as goals, set before its first run. SRAM
timing and power rest on the kit's abstract views, so figures that involve them are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Power on the workload at TT | <= 95.3 mW (97.834 mW in 1.1) | 95.278 mW | sign-off power, goal |
| SRAM power (estimate) | within 0.1 mW of 1.1 (58.116 mW) | 58.114 mW | sign-off power, goal |
| Power outside the SRAMs | <= 37.2 mW (39.718 mW in 1.1) | 37.164 mW | sign-off power, goal |
| Logic, ports, pins, pin order, outline of 1.1 | unchanged | unchanged; 3,075 cells added, 3,920 removed (the old tree and hold buffers), 12,693 resized, 3,371 moved, 42,238 nets routed again | sign-off frozen |
| Equivalence with the resynthesized patched RTL | proved | proved | sign-off equiv, `make pr_equiv` |
| Setup at SS, both modes, 5% OCV, 20 ps uncertainty | >= 0 | +9.4 ps (func), +142 ps (shift) | sign-off slack |
| Hold at FF and SS, both modes | >= 6 ps for the top | +8.2 ps (FF), +25.8 ps (SS) | sign-off slack |
| Clock-pin slew at TT | <= 60 ps | 52.6 ps | sign-off clocks |
| Clock skew at TT, tree target of the specification | <= 30 ps | **missed: 38.6 ps** (22.8 ps in 1.1); the slower leaves of the power recovery spread the arrivals. Setup and hold are met at both corners with OCV, and the port registers lie within 19.7 ps | sign-off clocks |
| Window and weight register fanout after placement | <= 24 | 12 | `make pr_checks` |
| SLVT share | <= 32% | 0.1% (69 cells) | routed-stage gate |
| Static IR drop per rail | <= 3% | 1.50% (10.5 mV), within the block's 1.5% share | sign-off ir |
| Throughput, latency | 8 cycles a pixel, <= 8258 cycles | 8.000, 8247 | bench `workload` |
| Port timing in the views | within the port budgets | view checks pass; constraints equal but for the budgets' reference register | `make pr_view_checks`, `make pr_compare_views` |
| DRC, LVS, routing | clean | clean | sign-off drc, lvs, routing |
| Own scripts of 1.1 | pass | floorplan, pin, scan, fanout, keep-out, layer, macro, utilization and Vt checks, routed gates, scan shift through all 16 chains, four-state runs, SRAM enables, view checks, views against 1.1: all pass | `make signoff` |

### Release 1.1

Figures from run 10 (commit bc3b2ee), equal to those of run 9: the record check compared 19 figures. The
ECO's own targets stand in its sign-off configuration as goals, set before its first run. SRAM timing and power rest on the kit's abstract views, so figures that
involve them are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Cells added by the ECO | 2 (mask register, NAND2) | 2 | sign-off frozen, goal |
| Cells removed, cells moved | 0 | 0, 0 | sign-off frozen, goals |
| Nets routed again | 8 (6 changed, 2 new) | 8 | sign-off frozen, goal |
| Pins, pin order, outline, placement, clock tree of 1.0 | unchanged (the new sink listed) | unchanged | sign-off frozen |
| Setup at SS, hold at SS and FF, both modes | >= 0; hold >= 6 ps for the top | +13.5 ps; +9.5 ps (FF), +28.5 ps (SS) | sign-off slack |
| Equivalence, ECO netlist against the resynthesized patched RTL | proved | proved | sign-off equiv, `make eco_equiv` |
| Scores against the patched model, mask cases included | bit-exact | 12 of 12 runs pass; 6 fail on the 1.0 RTL | sign-off bench, gatesim |
| Coverage of the patched RTL, lines and branches | >= 90% | 99.8%, 99.4% | sign-off coverage |
| Mutants caught, all and control | >= 85%, >= 70% | 96.7%, 95% (the two survivors of 1.0) | sign-off mutants |
| Throughput, latency | 8 cycles a pixel, <= 8258 cycles | 8.000, 8247 | bench `workload` |
| Views against release 1.0 | pins, arcs and constraints equal | equal; tables within 0.03 ps | `make eco_compare_views` |
| Own scripts on the ECO layout | pass | floorplan, pin, scan, fanout and Vt checks, routed gates, scan shift through all 16 chains, four-state runs, SRAM enables, view checks: all pass | `make signoff` |
| Power on the workload at TT | | 97.8 mW (SRAMs an estimate) | sign-off power |

### Release 1.0

Figures from run 7 (commit 6e0a6fc), which are equal to those of runs 6, 8 and 10: the record check compared
all 19 recorded figures each time.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, 5% OCV, 20 ps uncertainty | 680 ps | setup slack +13.5 ps (func), +198 ps (shift) | sign-off slack |
| Hold at SS and FF, both modes, 8 ps uncertainty | >= 0 (block keeps >= 6 ps for the top) | +9.5 ps (FF), +28.5 ps (SS) | sign-off slack |
| Throughput | 8 cycles a pixel | 8.000 | bench `workload` |
| Latency, transfer to score | <= 8258 cycles | 8247 (8254 from presentation) | bench `workload`, latency record in `runs/` |
| Scores against the reference model | bit-exact | 12 of 12 runs pass, also at gate level from random and all-ones starts | sign-off bench, gatesim |
| Die | 1.6:1, long side west to east, <= 25,910 um2 | 203.472 x 127.170 um, 1.6000, 25,876 um2 | sign-off goals, `check_outline` |
| Through-bus pins | bit i faces bit i across the die | 257 of 257 pairs | `check_pins`, `view_checks` |
| Static IR drop per rail, 1.2 mW per SRAM | <= 3% | 1.09% VDD, 1.36% VSS (9.5 mV) | sign-off ir |
| Clock-pin slew at TT | <= 60 ps | 27.4 ps (55.0 ps in run 5) | sign-off clocks |
| Clock skew, tree target 30 ps | | 22.8 ps | sign-off clocks |
| SLVT share | <= 32% | 0.1% (71 cells) | routed-stage gate |
| Window and weight register fanout after placement | <= 24 | 12 | `check_fanout` |
| Cells at C = 8 | no logic added to reach a size | 47,342 synthesized logic cells, 57,110 placed, 3,688 hold buffers | synthesis, 5_4_eco report |
| Equivalence, routed netlist against RTL | proved | proved | sign-off equiv, `make equiv` |
| Coverage, lines and branches | >= 90% | 99.8%, 99.4% | sign-off coverage |
| Mutants caught, all and control | >= 85%, >= 70% | 96.7%, 95% | sign-off mutants |
| SRAM enables against the specification | every cycle | 12 of 12 runs pass; both sign-off survivors killed | `make sram_enables`, `sram_enables_mutants` |
| Views as the chip reads them | Liberty within 5 ps of flat timing | 1,388 arcs a corner, worst 2.0 ps | `make view_checks` |
| DRC, LVS, routing | clean | clean (0 router violations) | sign-off drc, lvs, routing |
| Power on the workload at TT | | 97.8 mW, of which SRAMs 58.1 mW (estimate) | sign-off power |

The cell count lies well under the first estimate of 82,000 because each full adder of the multipliers and
carry-save trees maps to one cell; C = 8 is the largest allowed value and no logic is added to reach a size.
The documents quote logic cells. The same netlist has 47,391 instances on the synthesis summary's `cells` line
(the 15 SRAMs included) and 47,376 standard cells in sign-off's `synth_cells` (the 16 buffers and 18 tie cells
included); sign-off's `logic_cells` is 47,342 (runs 7 and 8). The resynthesized netlist of release 1.1, which
serves only as the reference of its equivalence check, has 47,177 logic cells.

## Building and testing

The test command, which CI runs on a clean checkout, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the flow at full size to GDS and
views with the routed-stage gate (unmatched constraints, unconstrained endpoints, illegal macros, unconnected
supplies, unrouted nets, router violations and negative slack that `signoff/pending` does not list), the
floorplan checks, the view checks, the SRAM enable test, every self-test of the own checks on bad inputs, the
pin table against the committed one, the early sign-off run on the placed design and the equivalence of the
routed netlist with the RTL. For release 1.1 it then runs the model test on the patched sources with its
self-test, builds the ECO through routing with its routed-stage gate, proves the ECO netlist equal to the
patched RTL, and runs the lock, design, bench, coverage and mutant checks on the patched sources. Releases 1.2
and 1.3 share those sources; CI builds the layout of 1.2 through routing with its routed-stage gate and
equivalence, and then the spares of 1.3 on it with their routed-stage gate, equivalence, spare check, the
check's self-test on a layout with half the groups and its small cases, and then the metal-only fix of 1.4 on
that layout with its routed-stage gate, equivalence, spare check and its self-test, all beside those checks,
and then runs the lock, design and bench checks of the three configurations. It fails if any of them fails. The flow to views runs beside the first sign-off checks, and the layouts of 1.2
and 1.3 beside the ECO's checks, From a clean clone with an empty `HOME` and an empty build folder, `.ci/run` passed on commit 66dc7e4, with
five releases, in 27 min 12 s with the cores to itself, and on e90e0d3 in 43 min 13 s while a whole sign-off
run at eight threads shared the 15 cores (33 min 11 s on a0fee33 with four releases and the same kind of
sharing). Release 1.4 adds its bench checks to the foreground and its layout, which starts from the final stage
of 1.3, to the background chain.

| Target | What it does |
|---|---|
| `make synth` | synthesis at 680 ps, LVT and RVT |
| `make place` | floorplan, macros, pins, power grid, scan swap, placement and scan stitching |
| `make cts`, `make route`, `make final` | clock tree, routing, hold repair and ECO on the routed layout, fill and GDS |
| `make views` | hand-off views: GDS, LEF, Liberty and SPEF per corner, netlist, constraints per mode, clock insertion |
| `make checks`, `make check_selftest` | own checks of the floorplan, pins, scan and placement, and each on a bad database |
| `make view_checks`, `make view_checks_selftest` | the views read as the chip reads them, and each check on a bad view |
| `make equiv` | equivalence of the routed netlist with the RTL |
| `make scan_sim`, `make reset_x`, `make reset_x_netlist`, `make bench_x` | scan shift through all 16 chains, four-state runs |
| `make sram_enables`, `make sram_enables_mutants` | SRAM enables against the specification, and on mutated copies |
| `make eco_src`, `make eco_synth` | release 1.1: the patched copy of RTL, model and bench under `build/`, and its synthesis (the equivalence reference) |
| `make eco_route`, `make eco_views` | the ECO on the routed 1.0 database, then fill, GDS and views in `build/caiman_ddc_flag_mask/` |
| `make eco_checks`, `make eco_routed_check`, `make eco_equiv`, `make eco_tests`, `make eco_view_checks` | the own scripts of release 1.0 on the ECO layout, netlist and patched sources |
| `make eco_compare_views`, `make eco_compare_views_selftest` | the views of 1.1 against those of 1.0, and the comparison on a bad copy |
| `make model_test`, `make eco_model_test` | the reference model's own test on 1.0 and on the patched copy, each with a self-test on a broken model |
| `make pr_route`, `make pr_views` | release 1.2: clock tree and hold repair on the 1.1 placement, routing, recovery, fill, GDS and views in `build/caiman_ddc_power_recovery/` |
| `make pr_checks`, `make pr_routed_check`, `make pr_equiv`, `make pr_tests`, `make pr_view_checks` | the own scripts on the layout, netlist and sources of release 1.2 |
| `make pr_compare_views` | the views of 1.2 against those of 1.1 |
| `make pr_estimate` | power estimate at TT on the workload's activity, for any stage (`ESTIMATE_BUILD`, `ESTIMATE_STAGE`); `eco/power_recovery/breakdown.py` splits it by group and unit |
| `make sp_route`, `make sp_views` | release 1.3: the spare plan and stage on the routed 1.2 database, fill, GDS and views in `build/caiman_ddc_spares/` |
| `make sp_checks`, `make sp_routed_check`, `make sp_equiv`, `make sp_tests`, `make sp_view_checks` | the own scripts on the layout, netlist and sources of release 1.3 |
| `make sp_compare_views` | the views of 1.3 against those of 1.2 |
| `make sp_spare_check`, `make sp_spare_check_selftest`, `make sp_spare_check_cases` | reach, group size, ties and open outputs of the spares; the check on a layout with every other group taken out, and on small cases |
| `make fo_src`, `make fo_synth` | release 1.4: the copy with the patches of 1.1 and 1.4, and its synthesis (the equivalence reference) |
| `make fo_route`, `make fo_views` | the metal-only fix and the VSS feed on the final 1.3 database, then final, GDS and views in `build/caiman_ddc_flags_off/` |
| `make fo_checks`, `make fo_routed_check`, `make fo_equiv`, `make fo_tests`, `make fo_view_checks`, `make fo_compare_views` | the own scripts on the layout, netlist and sources of release 1.4, and its views against 1.3 |
| `make fo_paths` | the worst path through each new net, setup and hold at SS and FF |
| `make fo_spare_check`, `make fo_spare_check_selftest` | the spares taken and the reach of those left, and the check without the plan, which must fail |
| `make fo_mask_list`, `make fo_mask_list_selftest` | the masks that differ between the GDS of 1.3 and 1.4 (fails on a base layer), and on bad inputs |
| `make fo_rail_drop`, `make fo_rail_drop_selftest` | the finer rail model on the last sign-off run of 1.4, and on hand cases |
| `make fo_bench_on_1_3`, `make fo_model_test`, `make fo_model_test_selftest` | the 1.4 bench on the RTL of 1.3, and the model's own test |
| `make signoff` | a clean rebuild of the five releases to GDS and views, every own script above on each, then the whole sign-off run of each |
| `make floorplan_picture`, `make pr_floorplan_picture`, `make sp_floorplan_picture` | the floorplan picture of the README (release 1.3's now) |
| `make picture`, `make ir_maps`, `make clock_slews`, `make bus_tracks`, `make pin_table` | layout picture, drop maps, worst clock-pin slews, M6 tracks of the bus, generated pin table |

Each stage saves its database under `build/caiman_ddc/` (release 1.1 under `build/caiman_ddc_flag_mask/`, 1.2
under `build/caiman_ddc_power_recovery/`, 1.3 under `build/caiman_ddc_spares/`, 1.4 under
`build/caiman_ddc_flags_off/`) and
reruns only when the content of its inputs changes.
`build/` may be a link to a scratch disk.

## Tools

The flow needs the installed sign-off command `signoff`, which judges the design (configurations in
`signoff/caiman_ddc.toml` for release 1.0, `signoff/caiman_ddc_flag_mask.toml` for release 1.1 and
`signoff/caiman_ddc_power_recovery.toml` for release 1.2, `signoff/caiman_ddc_spares.toml` for release
1.3 and `signoff/caiman_ddc_flags_off.toml` for release 1.4, with their
shared settings in `signoff/caiman_ddc.common.toml`, locked limits in `signoff/caiman_ddc.limits.toml`, open
items in `signoff/pending`, empty at present). Synthesis, place and route, simulation and equivalence run on the tools that the tools notes in `tools/`
name with their versions; everything that names them lives in `tools/`. KLayout draws the floorplan picture and
merges the GDS. The ASAP7 kit comes from `$FLOW_HOME/platforms/asap7`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the SRAM simulation models |
| `model/` | bit-exact reference model |
| `tb/` | self-checking top-level testbench |
| `tests/` | own simulations (scan shift, four-state runs, SRAM enables) and the self-tests of the own checks |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | one Tcl script per layout stage, `flow/checks/` and the hand-off view checks in `flow/handoff/` |
| `tools/` | tool commands, synthesis script, equivalence job |
| `eco/` | release 1.1 (`flag_mask/`: patches, the patched design's description, the ECO script), release 1.2 (`power_recovery/`: clock tree, recovery and power estimate scripts) and release 1.3 (`spares/`: plan, stage, settings, spare check) and release 1.4 (`flags_off/`: patches, plan, stage, VSS feed, mask list, rail model), with their make targets |
| `signoff/` | sign-off configuration, locked limits, feed points, open items |
| `doc/` | specification, interface, design review, testbench plan, integration notes, pin table, release notes |
| `runs/` | run table, run records, latency record, layout picture and report excerpts |

## Open items

- The clock tree of release 1.2, which releases 1.3 and 1.4 keep, misses the specification's skew target of
  30 ps: 38.6 ps at TT (22.8 ps in 1.1). The slower leaves of the power recovery spread the arrivals; setup and hold
  are met at both corners with OCV, and the port registers lie within 19.7 ps, so it costs no timing.
- The static drop of releases 1.2 and 1.3, 1.498% on VSS, sits 0.002 points inside the block's 1.5% share,
  and a finer model of its rail end reads about 1.56% (record 18), so the chip should take 1.6% for those
  releases. Release 1.4 feeds that rail end and reads 1.272% (finer model 1.267%); the other rail ends west of
  the bank row past the strap at x = 62.4 um read up to 1.27% and are not fed.
- The tie nets of release 1.3 run beside clock wires at the kit's normal spacing in 65 places, where the clock
  nets' own rule asks for twice that; the ties are constant, so this adds a little capacitance and no noise.

- The sign-off mutation check still counts two survivors (`u_weights.valid_d[1]` and `u_feat_buf.write_now`
  stuck at 1). They change only when an SRAM is enabled, which no port shows and the sign-off bench may not
  look inside for; the own SRAM enable test kills both. The check passes with them.
- The through bus takes 348 M6 tracks over the bank row, all signal nets together 364 of about 437; the band
  fits, with less room than on the first outline, since the bus pins are now placed to face across the die.
- SRAM timing, power and drop rest on the kit's typical-only abstract views (estimates), and the GDS has empty
  cells where the SRAMs stand.
- No mutant that the sign-off bars count fell in the flag mask's logic in either draw tried (seeds 1 and 2), so
  no mutant shows that the bench catches a fault of the mask; six bench runs fail on the release 1.0 RTL, which
  ignores the bit.
- The mask register joins the nearest flop of the shortest core chains (35 um away), not the nearest flop of
  any chain (0.4 um away, in a chain one longer), so that the chain lengths stay within one and the longest
  chain keeps its length.
- Release 1.2 meets its power goal by 0.02 mW (95.278 mW against 95.3), release 1.3 by 0.019 mW and release 1.4
  by 0.016 mW (95.284 mW); a further metal-only fix has about that much to spend. The registers' clock pins draw most
  of the remaining power outside the SRAMs; about 1,370 registers are clocked in most cycles with nothing to do
  (2.4 mW on the workload, run 11), which only clock gating in the RTL can recover, in a later release.
- Release 1.2's power figures rest on the bench's workload; the SRAM share is an estimate from the abstract
  views, as in every release.
- Release 1.4's goal on rerouted nets was first set to the plan's 31 signal nets; run 23 counted 32, since
  sign-off also counts VSS, which the feed changes. The plan and the goal now count 32 (run record 23).
- The sign-off bench takes twelve runs at most, and release 1.3 had twelve, so the six new cases of release 1.4
  run after the `ahb` and `line_pause` runs in their simulations, each from a fresh reset, and alone in
  `make fo_bench_on_1_3`.
- `make signoff` now rebuilds and judges five releases, but it has not yet been run whole with release 1.4 in
  it (about four hours); run 21 ran it with four. Every target that it adds for 1.4 passed on the layout that
  run 25 signed off, and run 25 itself is the whole sign-off run of 1.4.
- No locked limit was found to misstate the requirements.
