Run 5: whole sign-off from a clean checkout, SIGNOFF PASS
=========================================================

Commit f13fa5c, checked out clean, built by ``make views picture`` and the project's own scripts, then
``signoff run signoff/caiman_ddc.toml -j 8 --record`` (19 min 44 s for the whole sequence). The RTL is that of
commit fad8035. The checkout stood apart from the locked limits' folder, so the lock check read N/A there;
``signoff lock`` in the project passes.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
     note: survivor 23 (all): rtl/ddc_weight_banks.sv:31: u_weights.valid_d[1] stuck at 1
     note: survivor 96 (control): rtl/ddc_feat_buffer.sv:156: u_feat_buf.write_now stuck at 1 ...
   SIGNOFF PASS caiman_ddc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Against run 3, the changes were the neutral sign-off aim and the SLVT step of the flow (run 4), the bank grid's
M7-M8 vias and the reset bounds (commit ccfce51). The own scripts all passed in the same sequence: floorplan
checks, the routed-stage gate (func SS setup +8.5 ps, FF hold +5.5 ps in the router), equivalence of the final
netlist with the RTL (proved), the scan shift through all 16 chains, and both four-state reset runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3
     - Run 5
   * - Setup slack, func SS (registers)
     - -91 ps
     - +13.8 ps (``u_layer1.product_q`` to ``out_acc``)
   * - Setup slack, shift SS
     - -1.73 ns (reset bound)
     - +190 ps
   * - Hold slack, worst (FF)
     - +7.6 ps
     - +3.8 ps (bank 4 read address)
   * - Static drop VDD / VSS
     - 30.6% / 28.5%
     - 1.14% / 1.39% (9.8 mV)
   * - Hold buffers
     - 6,255
     - 2,852
   * - Placed cells, utilization
     - 60,025, 69.8%
     - 59,059, 69.5%
   * - SLVT cells
     - 0
     - 122 (0.2%)
   * - Clock latency, skew, slew (TT)
     - 344 ps, 26 ps, 43.6 ps
     - 323 ps, 29 ps, 55.0 ps (limit 60)
   * - Power on the workload (TT)
     - 97.3 mW
     - 100.0 mW, of which SRAMs 58.1 mW (estimate)
   * - Mutants caught, all and control
     - 90%, 95%
     - 96.7%, 95%
   * - Coverage, lines and branches
     - 99.8%, 99.4%
     - 99.8%, 99.4%

The drop map of VDD (``r05_ir_VDD.png``, drawn by ``make ir_maps`` from the run's voltage table) peaks at 8 mV
over the MAC columns, where the clock leaves and the densest logic sit. The bank row, which run 3 showed at
214 mV, is no longer visible on it.

The through bus's 256 data bits take 294 M6 tracks over the 28 um bank row (``make bus_tracks`` on the routed
DEF), and all signal nets together 354 of about 437. Some bits change track over the row, which is why the bus
takes more tracks than it has bits.

Two mutants survive. ``valid_d[1]`` stuck at 1 only makes the banks read at idle addresses, and
``write_now`` stuck at 1 only opens a feature RAM's clock gate for idle reads; neither can reach an output, and
the check's proof did not finish on a design of this size. The timing of every path that touches an SRAM rests
on the kit's typical-only abstract views with a 10% derate, and the SRAM power is Liberty's plus 1.2 mW a
macro, so those figures are estimates. The clock slew at TT, 55 ps against a limit of 60, leaves the least
margin of the clock figures.

Not run here: the early run and the CI target, which run on every landing.
