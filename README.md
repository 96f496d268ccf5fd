# CAIMAN-DDC

CAIMAN-DDC is one comparator slice of the image computer of a photomask inspection tool. It takes one 512-pixel
tile column of the rendered mask database, predicts the transmitted and reflected images with a three-layer
convolutional network (3x3 1-to-8, 3x3 8-to-8 on eight MAC columns, 1x1 8-to-2), and scores the measured images
against that prediction at one pixel every eight cycles. It is built as one hardened block, `caiman_ddc`, on
ASAP7 at 680 ps (1.47 GHz) at the SS corner, with fifteen SRAM macros, for sixteen abutted copies on the chip.

![Placed and routed layout](runs/layout.png)

**Status: release 1.0.** The release commit is 6e0a6fc, tagged `v1.0`. Its whole sign-off run with the
release bars (`make signoff SIGNOFF_FLAGS=--release` from a clean checkout, run 7 in `runs/`) gave SIGNOFF PASS
with nothing open, in 16 min 33 s for the whole sequence, with every own script passing in the same sequence.
The die is 203.472 x 127.170 um at 1.6:1, and the RTL is frozen as of commit fad8035. The release note,
CAIMAN-DDC release 1.0, is in `doc/`; what is still open is listed at the end.

## Targets and results

Figures from run 7 (commit 6e0a6fc, `v1.0`), which are equal to those of run 6 (commit 801895b): the record
check compared all 19 recorded figures. SRAM timing and power rest on the kit's abstract views, so figures
that involve them are estimates.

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

## Building and testing

The test command, which CI runs on a clean checkout, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the flow at full size to GDS and
views with the routed-stage gate (unmatched constraints, unconstrained endpoints, illegal macros, unconnected
supplies, unrouted nets, router violations and negative slack that `signoff/pending` does not list), the
floorplan checks, the view checks, the SRAM enable test, every self-test of the own checks on bad inputs, the
pin table against the committed one, the early sign-off run on the placed design and the equivalence of the
routed netlist with the RTL, and fails if any of them fails. From a clean clone of commit 6e0a6fc with an empty `HOME` and
an empty build folder, `.ci/run` passed in 8 min 40 s.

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
| `make signoff` | a clean rebuild to GDS and views, every own script above, then the whole sign-off run |
| `make picture`, `make ir_maps`, `make clock_slews`, `make bus_tracks`, `make pin_table` | layout picture, drop maps, worst clock-pin slews, M6 tracks of the bus, generated pin table |

Each stage saves its database under `build/caiman_ddc/` and reruns only when the content of its inputs changes.
`build/` may be a link to a scratch disk.

## Tools

The flow needs the installed sign-off command `signoff`, which judges the design (configuration in
`signoff/caiman_ddc.toml`, locked limits in `signoff/caiman_ddc.limits.toml`, open items in `signoff/pending`,
empty at present). Synthesis, place and route, simulation and equivalence run on the tools that the tools notes in `tools/`
name with their versions; everything that names them lives in `tools/`. OpenROAD draws the layout picture and
KLayout merges the GDS. The ASAP7 kit comes from `$FLOW_HOME/platforms/asap7`.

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
| `signoff/` | sign-off configuration, locked limits, feed points, open items |
| `doc/` | specification, interface, design review, testbench plan, integration notes, pin table, release note |
| `runs/` | run table, run records, latency record, layout picture and report excerpts |

## Open items

- The sign-off mutation check still counts two survivors (`u_weights.valid_d[1]` and `u_feat_buf.write_now`
  stuck at 1). They change only when an SRAM is enabled, which no port shows and the sign-off bench may not
  look inside for; the own SRAM enable test kills both. The check passes with them.
- The through bus takes 348 M6 tracks over the bank row, all signal nets together 364 of about 437; the band
  fits, with less room than on the first outline, since the bus pins are now placed to face across the die.
- SRAM timing, power and drop rest on the kit's typical-only abstract views (estimates), and the GDS has empty
  cells where the SRAMs stand.
- No locked limit was found to misstate the requirements.
