Run 10: release 1.1, SIGNOFF PASS with the release bars for both releases
=========================================================================

Commit bc3b2ee, checked out clean with an empty build folder and an empty ``HOME``, built and judged by
``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release``. The sequence rebuilt release 1.0 to GDS and views,
then the ECO on its routed database, ran every own script of both and the whole sign-off run of each, one after
the other. It took 69 min 9 s, with a CI run on the same cores for its first 25 minutes.

Sign-off runs
-------------

.. code-block:: text

   signoff 1.6d: caiman_ddc (block, asap7)
   PASS  lock  2 of 2, ... PASS  mutants  2 of 2, PASS  goals  3 of 3, PASS  record  19 of 19
   SIGNOFF PASS caiman_ddc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff 1.6d: caiman_ddc_flag_mask (block, asap7)
   PASS  lock         1 of 1 items passed, 0 s
   PASS  placement    4 of 4 items passed, 50 s
   PASS  frozen       7 of 7 items passed, 278 s
   PASS  bench        16 of 16 items passed, 286 s
   PASS  equiv        6 of 6 items passed, 796 s
   PASS  routing      6 of 6 items passed, 807 s
   PASS  coverage     3 of 3 items passed, 814 s
   PASS  rtl          7 of 7 items passed, 976 s
   PASS  power        4 of 4 items passed, 1168 s
   PASS  ir           2 of 2 items passed, 1397 s
   PASS  gatesim      24 of 24 items passed, 1436 s
   PASS  drc          3 of 3 items passed, 1543 s
   PASS  mutants      2 of 2 items passed, 1615 s
     note: survivor 23 (all): ddc_weight_banks.sv:31: u_weights.valid_d[1] stuck at 1
     note: survivor 96 (control): ddc_feat_buffer.sv:156: u_feat_buf.write_now stuck at 1
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=47211 die_area_um2=25876 cell_area_um2=9395.9 power_mw=97.834
            setup_slack_ns=0.013514 hold_slack_ns=0.009467 ...
   SIGNOFF PASS caiman_ddc_flag_mask: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.0's figures equal those of runs 7 and 8, and the ECO's those of run 9: both record checks compared
19 figures and found them equal. Both final DEF files are byte for byte those of runs 8 and 9, and so is the
comparison of the views. The ECO's frozen figures were again 2 cells added, 0 removed, 0 moved, 0 resized and
8 nets rerouted.

Own scripts in the same sequence
--------------------------------

Every own script passed on both designs: the floorplan, pin, scan, fanout, keep-out, layer, macro, utilization,
Vt and feed-point checks, the routed gates in both modes, equivalence (proved), scan shift through all 16
chains, the four-state runs of RTL and netlist, the four-state bench runs, the SRAM enable test in all twelve
runs and the view checks. ``eco_compare_views`` found the pins, the die, the arcs and the constraints of release
1.1 equal to those of release 1.0, and its self-test saw it fail on a moved pin and a dropped arc.
