# CAIMAN-DDC

CAIMAN-DDC is one comparator slice of the image computer of a photomask inspection tool. It takes one 512-pixel
tile column of the rendered mask database, predicts the transmitted and reflected images with a three-layer
convolutional network (3x3 1-to-8, 3x3 8-to-8 on eight MAC columns, 1x1 8-to-2), and scores the measured images
against that prediction at one pixel every eight cycles. It is built as one hardened level, `caiman_ddc`, on
ASAP7 at 680 ps (1.47 GHz) at the SS corner, with fifteen SRAM macros.

![Placed and routed layout](runs/layout.png)

**Status: signed off.** The whole sign-off run gave SIGNOFF PASS on commit f13fa5c from a clean checkout
(run 5 in `runs/`), with the project's own scripts passing in the same sequence. The RTL is frozen as of
commit fad8035, with a die of 202.392 x 127.980 um. Open: see the end of this page.

## Targets and results

Figures from run 5 (commit f13fa5c) unless the last column says otherwise. SRAM timing and power rest on
the kit's abstract views, so figures that involve them are estimates.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, 5% OCV, 20 ps uncertainty | 680 ps | setup slack +13.8 ps (func), +190 ps (shift) | sign-off slack |
| Hold at SS and FF, 8 ps uncertainty | >= 0 | +3.8 ps (FF), +20.9 ps (SS) | sign-off slack |
| Throughput | 8 cycles a pixel | 8.000 | bench `workload` |
| Latency, transfer to score | <= 8258 cycles | 8247 (8254 from presentation) | bench `workload` |
| Scores against the reference model | bit-exact | 12 of 12 runs pass, also at gate level from random and all-ones starts | sign-off bench, gatesim |
| Static IR drop per rail, 1.2 mW per SRAM | <= 3% | 1.14% VDD, 1.39% VSS | sign-off ir |
| SLVT share | <= 32% | 0.2% (122 of 59,059 cells) | routed-stage check |
| Window and weight register fanout after placement | <= 24 | 12 | `check_fanout` |
| Outline | 1.6:1, long side west to east | core 198.1 x 123.7 um | floorplan report |
| Cells | about 82,000 (estimate) | 47,342 synthesized logic cells, 59,059 placed | synthesis, sign-off |
| Equivalence, routed netlist against RTL | proved | proved | sign-off equiv, `make equiv` |
| Coverage, lines and branches | >= 90% | 99.8%, 99.4% | sign-off coverage |
| Mutants caught, all and control | >= 85%, >= 70% | 96.7%, 95% | sign-off mutants |
| DRC, LVS, routing | clean | clean (0 router violations) | sign-off drc, lvs, routing |
| Power on the workload at TT | | 100.0 mW, of which SRAMs 58.1 mW | sign-off power |

The cell count lies well under the planned 82,000 because each full adder of the multipliers and carry-save
trees maps to one cell; C = 8 is the largest allowed value and no logic is added to reach a size.

## Building and testing

The test command, which CI runs on a clean checkout, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the flow at full size through
detailed routing with the routed-stage gate (unmatched constraints, unconstrained endpoints, illegal macros,
unconnected supplies, unrouted nets, router violations and negative slack that `signoff/pending` does not
list), the floorplan checks, the early sign-off run on the placed design and the equivalence check of the routed
netlist against the RTL, and fails if any of them fails. It takes about 15 to 20 minutes on this machine.

| Target | What it does |
|---|---|
| `make synth` | synthesis at 680 ps, LVT and RVT |
| `make place` | floorplan, macros, pins, power grid, scan swap, placement and scan stitching |
| `make cts`, `make route`, `make final` | clock tree, routing, fill and GDS |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make checks` | own checks of the placed design against the floorplan and scan plan |
| `make equiv` | equivalence of the routed netlist with the RTL |
| `make scan_sim` | scan shift through all 16 chains of the final netlist |
| `make reset_x`, `make reset_x_netlist` | four-state runs through both resets, RTL and final netlist |
| `make bench_x` | four bench runs in four states |
| `make signoff` | a clean rebuild to GDS and views, every own script above, then the whole sign-off run |
| `make picture`, `make ir_maps` | the layout picture (`runs/layout.png` is a copy) and the drop maps of the last sign-off run |

Each stage saves its database under `build/caiman_ddc/` and reruns only when the content of its inputs changes.
`build/` may be a link to a scratch disk.

## Tools

The flow needs the installed sign-off command `signoff`, which judges the design (configuration in
`signoff/caiman_ddc.toml`, locked limits in `signoff/caiman_ddc.limits.toml`, open items in `signoff/pending`,
empty at present). Synthesis, place and route, simulation and equivalence run on the tools that `tools/README.rst`
names with their versions; everything that names them lives in `tools/`. OpenROAD draws the layout picture and
KLayout merges the GDS. The ASAP7 kit comes from `$FLOW_HOME/platforms/asap7`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the SRAM simulation models |
| `model/` | bit-exact reference model |
| `tb/` | self-checking top-level testbench |
| `tests/` | own simulations: scan shift, four-state runs |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | one Tcl script per layout stage, and `flow/checks/` |
| `tools/` | tool commands, synthesis script, equivalence job |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, testbench plan, integration notes |
| `runs/` | run table, run records, layout picture and report excerpts |

## Open items

- The two mutants that survive (`u_weights.valid_d[1]` and `u_feat_buf.write_now` stuck at 1) change only idle
  SRAM reads, which no output can see; the check's proof does not finish on a design of this size.
- The through bus uses 294 M6 tracks over the bank row, more than its 257 bits, because some bits change
  track over the row; all signal nets together use 354 of about 437, so the band has room but not much.
- The clock slew at TT is 55 ps against ASAP7's limit of 60 ps, the smallest margin of the clock figures.
- Hand-off Liberty views are written for each corner by `make views`; they are not compared with the layout by
  sign-off (no `[[rebuilt]]` entry), since no view is committed.
