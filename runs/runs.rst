CAIMAN-DDC runs
===============

One row for each run that decided something. Slack is at SS with 5% OCV and the specification's uncertainty,
in ps; "router" means the flow's own timing, "sign-off" the sign-off command's on the extracted layout.
Area is the core's, with the utilization of cells, taps and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - 1 (``r01_first_placement``)
     - 8486572
     - placement
     - -170 (router)
     - -126 ns
     - -3
     - not routed
     - not routed
     - 24,447 um\ :sup:`2`, 66%
   * - 2 (``r02_rtl_timing``)
     - 4da405b
     - placement
     - +10.8 (router)
     - 0
     - +15.9
     - not routed
     - not routed
     - 24,447 um\ :sup:`2`, 67%
   * - 3 (``r03_first_signoff``)
     - fad8035, flow d444d87
     - whole sign-off
     - -91 registers, -1,726 reset bounds (sign-off)
     - -2.34 ns registers
     - +7.6 (FF)
     - 12 edges over adjusted capacity, none over the real one
     - 0
     - 24,474 um\ :sup:`2`, 69.8%
   * - 4 (``r04_router_signoff_gap``)
     - fad8035, constraints ccfce51, flow of f13fa5c
     - routed, sign-off slack only
     - +11.2 (sign-off)
     - 0
     - +4.0 (FF)
     - none reported
     - 0
     - 24,474 um\ :sup:`2`, 68%
   * - 5 (``r05_release_signoff``)
     - f13fa5c, clean checkout
     - whole sign-off, SIGNOFF PASS
     - +13.8 (sign-off)
     - 0
     - +3.8 (FF)
     - 11 edges over adjusted capacity, none over the real one
     - 0
     - 24,494 um\ :sup:`2`, 69.5%
   * - 6 (``r06_closure_16to1``)
     - 801895b, clean checkout
     - whole sign-off, SIGNOFF PASS
     - +13.5 (sign-off)
     - 0
     - +9.5 (FF)
     - 2 edges over adjusted capacity, none over the real one
     - 0
     - 24,494 um\ :sup:`2`, 69%
   * - 7 (``r07_release``)
     - 6e0a6fc (release 1.0), clean checkout
     - whole sign-off with the release bars, SIGNOFF PASS
     - +13.5 (sign-off)
     - 0
     - +9.5 (FF)
     - 2 edges over adjusted capacity, none over the real one
     - 0
     - 24,494 um\ :sup:`2`, 69%

   * - 8 (``r08_release_1_0_rebuilt``)
     - 39d6cdd, new checkout
     - whole sign-off of release 1.0 with the release bars, SIGNOFF PASS
     - +13.5 (sign-off)
     - 0
     - +9.5 (FF)
     - as run 7
     - 0
     - 24,494 um\ :sup:`2`, 69%
   * - 9 (``r09_flag_mask_eco``)
     - 8498c5e, ECO on run 8
     - ECO routed, whole sign-off of release 1.1, SIGNOFF PASS
     - +13.5 (sign-off)
     - 0
     - +9.5 (FF)
     - incremental route of 8 nets, none reported
     - 0
     - 24,494 um\ :sup:`2`, 69%
   * - 10 (``r10_release_1_1``)
     - bc3b2ee, clean checkout
     - both releases rebuilt, whole sign-off of each with the release bars, SIGNOFF PASS
     - +13.5 (sign-off), both
     - 0
     - +9.5 (FF), both
     - as runs 8 and 9
     - 0
     - 24,494 um\ :sup:`2`, 69%
   * - 11 (``r11_power_breakdown``)
     - ab00b7c, on run 10
     - power estimate of release 1.1 and its breakdown, no layout change
     - +13.5 (sign-off, run 10)
     - 0
     - +9.5 (FF)
     - as run 10
     - 0
     - 24,494 um\ :sup:`2`, 69%
   * - 12 (``r12_power_tree_hold``)
     - 14d2580 with the first scripts of release 1.2
     - tree and hold repair again, routed; sign-off timing and power, 95.879 mW
     - +12.5 (sign-off)
     - 0
     - +7.8 (FF)
     - 0 after routing
     - 0
     - 24,494 um\ :sup:`2`, 68%
   * - 13 (``r13_power_trials``)
     - working trees up to a10b1b3
     - trial trees and recovery, routed, judged on the power estimate
     - see record
     - 
     - 
     - 
     - 
     - 
   * - 14 (``r14_power_signoff``)
     - d484e9f without its port buffer setting
     - whole sign-off, SIGNOFF FAIL (port skew 35.8 ps at SS, power 95.573 mW)
     - +15.9 (sign-off)
     - 0
     - +8.1 (FF)
     - 0
     - 0
     - 24,494 um\ :sup:`2`, 68%
   * - 15 (``r14_power_signoff``)
     - d484e9f with leaves at 86 ps
     - whole sign-off, SIGNOFF PASS, 95.275 mW, hold 4.8 ps at FF under the block's 6 ps
     - +10.0 (sign-off)
     - 0
     - +4.8 (FF)
     - 0
     - 0
     - 24,494 um\ :sup:`2`, 68%
   * - 16 (``r14_power_signoff``)
     - a10b1b3
     - whole sign-off of release 1.2 with ``--record``, SIGNOFF PASS, 95.278 mW
     - +9.4 (sign-off)
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 24,494 um\ :sup:`2`, 68%
   * - 17 (``r17_release_1_2``)
     - f55e690, clean checkout
     - three releases rebuilt, whole sign-off of each with the release bars, SIGNOFF PASS for all three; 1.2 at 95.278 mW
     - +9.4 (sign-off, 1.2)
     - 0
     - +8.2 (FF, 1.2)
     - as run 16
     - 0
     - 24,494 um\ :sup:`2`, 68%
   * - 18 (``r18_ir_drop_1_2``)
     - f55e690, run 17's outputs
     - no new run: the static drop of releases 1.1 and 1.2 read from run 17's sign-off outputs; the rise to
       1.498% lies in the solver's mesh of one VSS rail end, not in the current
     - as run 17
     - 0
     - as run 17
     - as run 17
     - 0
     - 24,494 um\ :sup:`2`, 68%
   * - spare trials 1 to 5 (``r19_spares``)
     - working tree before 0a0e677
     - the spare stage alone on the routed 1.2 database; nets of 1.2 routed again fell from 132 to 0
     - +6.7 (router, all trials)
     - 0
     - +9.7 (router)
     - 0
     - 0 (router)
     - 24,494 um\ :sup:`2`, 68%
   * - 19 (``r19_spares``)
     - 0a0e677
     - whole sign-off of release 1.3; every check and goal passed, the record missing
     - +9.4 (sign-off)
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 24,494 um\ :sup:`2`, 68%
   * - 20 (``r19_spares``)
     - c1adc4e, layout of d1020f9
     - whole sign-off of release 1.3 with ``--record``, SIGNOFF PASS, 95.281 mW, figures equal to run 19
     - +9.4 (sign-off)
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 24,494 um\ :sup:`2`, 68%
   * - 21 (``r21_release_1_3``)
     - d1020f9, clean checkout
     - four releases rebuilt, own scripts of each, whole sign-off of each with the release bars; 1.0, 1.1, 1.2
       SIGNOFF PASS, 1.3 all but the record that d1020f9 lacked
     - +9.4 (sign-off, 1.3)
     - 0
     - +8.2 (FF, 1.3)
     - 0
     - 0
     - 24,494 um\ :sup:`2`, 68%
   * - 22 (``r21_release_1_3``)
     - 543decb, the checkout of run 21
     - whole sign-off of release 1.3 with the release bars, SIGNOFF PASS, nothing open, record equal
     - +9.4 (sign-off)
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 24,494 um\ :sup:`2`, 68%
   * - 23 (``r23_flags_off``)
     - 35241ac
     - first whole sign-off of release 1.4: every layout check, power and drop passed; the bench of 1.3
       expected ERROR for a ``CORE_STATUS`` write, and the net goal counted 31 where VSS makes 32
     - +9.4 (sign-off)
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 24,494 um\ :sup:`2`, 68%
   * - 24 (``r23_flags_off``)
     - e90e0d3, clean checkout
     - whole sign-off of release 1.4 with ``--record``, SIGNOFF PASS, every goal met
     - +9.4 (sign-off)
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 24,494 um\ :sup:`2`, 68%
   * - 25 (``r23_flags_off``)
     - 65a9a0a, the checkout of run 24
     - whole sign-off of release 1.4 with the release bars, SIGNOFF PASS, nothing open, record equal
     - +9.4 (sign-off)
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 24,494 um\ :sup:`2`, 68%
   * - 26 (``r26_grade_1600``)
     - uncommitted, before 0d0beae
     - the 1.0 flow at 625 ps, routed
     - -4.0 (router)
     - -11 ps
     - not recorded
     - none reported
     - 0
     - 24,494 um\ :sup:`2`, 69%
   * - 27 (``r26_grade_1600``)
     - uncommitted, before 0d0beae
     - routed; SLVT 37.4%, over the cap
     - -10.7 (router, port paths padded)
     - -0.1 ns (padded)
     - +0.8 (padded)
     - none reported
     - 0
     - 24,494 um\ :sup:`2`, 69%
   * - 28 (``r26_grade_1600``)
     - uncommitted, before 0d0beae
     - routed, SLVT recovery
     - +3.4 (router)
     - 0
     - +10.1 (FF)
     - none reported
     - 0
     - 24,494 um\ :sup:`2`, 69%
   * - 29 (``r26_grade_1600``)
     - 0d0beae
     - first sign-off of the grade, stopped after power; pins not those of 1.4
     - +12.1 (sign-off)
     - 0
     - +7.9 (FF)
     - none reported
     - 0
     - 24,494 um\ :sup:`2`, 69%
   * - 30 (``r26_grade_1600``)
     - uncommitted, before 07a8209
     - routed; the spare plan found no site
     - -22 (router, ports padded)
     - n/a
     - +1.7 (padded)
     - none reported
     - 0
     - 24,494 um\ :sup:`2`, 69%
   * - 31 to 34 (``r26_grade_1600``)
     - 07a8209 and after
     - routed; through-bus inputs -7.5 to -2.6 ps; spares failed again in 34
     - -7.5 to -2.6 (router)
     - -0.3 ns at most
     - +10.1 (FF)
     - none reported
     - 0
     - 24,494 um\ :sup:`2`, 69%
   * - 35 (``r26_grade_1600``)
     - 8e02078
     - spares before hold repair; sign-off slack only
     - +2.5 (sign-off)
     - 0
     - +7.8 (FF)
     - none reported
     - 0
     - 24,494 um\ :sup:`2`, 69%
   * - 36 to 38 (``r26_grade_1600``)
     - uncommitted, after 8e02078
     - routed; reach, output buffers, an internal path and FF hold in turn
     - -0.7 to +15.9 (router)
     - -1 ps at most
     - +6.7 to +10.2 (FF)
     - none reported
     - 0
     - 24,494 um\ :sup:`2`, 69%
   * - 39 (``r26_grade_1600``)
     - acb39ea
     - whole sign-off: drop 1.70% and skew 32.2 ps missed their goals
     - +13.3 (sign-off)
     - 0
     - +7.9 (FF)
     - none reported
     - 0
     - 24,494 um\ :sup:`2`, 69.1%
   * - 40 (``r26_grade_1600``)
     - 1209149
     - routed with the VSS strap; sign-off drop 1.38%, skew 36.8 ps
     - +11.5 (router)
     - 0
     - +10.1 (FF)
     - none reported
     - 0
     - 24,494 um\ :sup:`2`, 68.8%
   * - 41 (``r26_grade_1600``)
     - 46f2dbc, the layout of run 40
     - whole sign-off with ``--record``, SIGNOFF OPEN (clock skew 36.8 ps)
     - +15.9 (sign-off)
     - 0
     - +7.4 (FF)
     - none reported
     - 0
     - 24,494 um\ :sup:`2`, 68.8%
   * - 42 (``r26_grade_1600``)
     - 46f2dbc, clean checkout
     - ``make signoff`` with the release bars, all six releases: 1.0 to 1.4 SIGNOFF PASS, 2.0 failed only on its open skew goal; 84 min 24 s
     - +15.9 (sign-off, 2.0)
     - 0
     - +7.4 (FF, 2.0)
     - none reported
     - 0
     - as runs 7 to 41
   * - 43 (``r43_clock_skew``)
     - 93e0467 with the tree stage's snapshots
     - run 40's tree stage rebuilt (``4_1_cts.odb`` byte for byte); the skew measured after every step: 33.5 ps
       as built, where the builder reported 15.7
     - as run 40
     - 
     - 
     - 
     - 
     - as run 40
   * - 44 (``r43_clock_skew``)
     - attempt A, scratch folder
     - routed; stronger cells for the tree builder (BUFx16f); skew 18.8 ps as built, 29.2 at global route,
       25.2 routed
     - -2.6 (router)
     - -3.2
     - +1.7 (router)
     - none reported
     - 0
     - 
   * - 45 (``r43_clock_skew``)
     - attempt B, scratch folder
     - routed; the tree balanced by the timer; 16.0 ps balanced, 25.9 at global route, 24.0 routed
     - -2.1 (router)
     - -5.2
     - +1.2 (router)
     - none reported
     - 0
     - 
   * - 46 (``r43_clock_skew``)
     - attempt C, scratch folder
     - routed; B with estimates by the kit's rules; 23.4 ps balanced, 23.6 at global route, 21.0 routed
     - +5.6 (router)
     - 0
     - +1.2 (router)
     - none reported
     - 0
     - 
   * - 47 (``r43_clock_skew``)
     - attempt D, scratch folder
     - routed; C with finer steps; 22.1 ps after legalizing, 21.6 at global route, 26.5 routed
     - +7.4 (router)
     - 0
     - +1.6 (router)
     - none reported
     - 0
     - 
   * - 48 (``r43_clock_skew``)
     - attempt E, scratch folder
     - routed; D with a second placed pass and two routed passes; 16.5 ps placed, 20.7 at global route,
       18.1 final
     - +1.7 (router)
     - 0
     - +3.5 (router)
     - none reported
     - 0
     - 
   * - 49 (``r43_clock_skew``)
     - 3e0ff3e
     - attempt E in the grade's folder, whole sign-off with ``--record``: SIGNOFF PASS, skew 17.9 ps, but the
       own spare check failed (six hold buffers 25.2 to 25.8 um from a group); recorded rows taken back
     - +17.4 (sign-off)
     - 0
     - +7.8 (FF)
     - none reported
     - 0
     - 24,494 um\ :sup:`2`, 68.3%
   * - 49b (``r43_clock_skew``)
     - 3e0ff3e, spare plan to 20 um, scratch folder
     - the same six hold buffers 25.2 to 25.8 um from a group: no cell stood there when the groups were planned
     - 
     - 
     - 
     - none reported
     - 0
     - 
   * - 50 (``r43_clock_skew``)
     - 97acc59
     - the spare plan judges free points too; whole sign-off with ``--record``: SIGNOFF PASS, skew 17.5 ps,
       power 105.50 mW, drop 1.42%; every own check passes
     - +16.5 (sign-off)
     - 0
     - +7.0 (FF)
     - none reported
     - 0
     - 24,494 um\ :sup:`2`, 68.4%
   * - 51 (``r43_clock_skew``)
     - 7f68a16, clean checkout
     - the grade's release run: ``make gr_views`` (final DEF equal to run 50's), then ``signoff run --release``:
       SIGNOFF PASS, record 19 of 19 equal; ``.ci/run`` passed beside it in 23 min 28 s
     - +16.5 (sign-off)
     - 0
     - +7.0 (FF)
     - none reported
     - 0
     - as run 50
   * - 52 (``r43_clock_skew``)
     - 7f68a16, clean checkout
     - ``make signoff`` with the release bars, all six releases SIGNOFF PASS, every record equal, every own
       check passed; 85 min 13 s (layouts 11 min 42 s)
     - +16.5 (sign-off, 2.0)
     - 0
     - +7.0 (FF, 2.0)
     - none reported
     - 0
     - as runs 7 to 51
   * - 53 (``r53_tree_1_5``)
     - 11688ea
     - release 1.5's first sign-off run: the hold buffers' nets had the buffers' names, so every netlist check
       stopped; SIGNOFF FAIL, rows not kept
     - +5.6 (sign-off)
     - 0
     - +6.8 (FF)
     - none reported
     - 0
     - 24,494 um\ :sup:`2`, 68.1%
   * - 54 (``r53_tree_1_5``)
     - 15c4c39
     - ``signoff run --record``: every check and goal passed but ``frozen``'s stale fill list; skew 27.4 ps,
       power 95.288 mW, drop 1.272%; ``--only frozen`` without the list passed
     - +5.6 (sign-off)
     - 0
     - +6.8 (FF)
     - none reported
     - 0
     - 24,494 um\ :sup:`2`, 68.1%
   * - 55 (``r53_tree_1_5``)
     - decaf63, clean checkout
     - ``make signoff`` with the release bars, all seven releases SIGNOFF PASS (release 1.5's record 19 of 19
       equal), every own check passed; 106 min 50 s (layouts 13 min 26 s); ``.ci/run`` passed beside it in
       26 min 1 s
     - +5.6 (sign-off, 1.5)
     - 0
     - +6.8 (FF, 1.5)
     - none reported
     - 0
     - as run 54
   * - 56 (``r56_reset_race``)
     - working tree on e05f9d8
     - release 1.6's first sign-off run, with all three new ``clk`` registers in one chain: every check and goal
       passed but ``crossings`` (the new synchronizer unlisted), ``exceptions`` (the new bound's comment not right
       above it) and the missing record; power 95.297 mW
     - +5.6 (sign-off)
     - 0
     - +6.8 (FF)
     - none reported
     - 0
     - 24,494 um\ :sup:`2`, 68.2%
   * - 57 (``r56_reset_race``)
     - working tree on a22cc9b
     - release 1.6 with the chains balanced: ``electrical`` failed on the seen flag's scan wires to chain 0
       (0.43 ns edges against 0.32 ns); stopped, no rows
     - not reached
     - not reached
     - not reached
     - none reported
     - 0
     - 24,494 um\ :sup:`2`, 68.2%
   * - 58 (``r56_reset_race``)
     - 7dfaa62
     - ``signoff run --record`` of release 1.6: SIGNOFF PASS, every goal met; ``rst_n`` to ``render_ready``
       +25.3 ps at SS, skew 27.4 ps, power 95.297 mW, drop 1.273%, 14 cells added, 32 nets rerouted
     - +5.6 (sign-off)
     - 0
     - +6.8 (FF)
     - none reported
     - 0
     - 24,494 um\ :sup:`2`, 68.2%
   * - 59 (``r56_reset_race``)
     - 7dfaa62
     - ``signoff run --record`` of release 2.1: SIGNOFF PASS, every goal met; ``rst_n`` to ``render_ready``
       +10.4 ps at SS, skew 17.5 ps, power 105.516 mW, drop 1.42%, 14 cells added, 32 nets rerouted
     - +10.4 (sign-off, 2.1)
     - 0
     - +7.0 (FF)
     - none reported
     - 0
     - 24,494 um\ :sup:`2`, 68.4%
   * - 60 (``r56_reset_race``)
     - 30889e2, clean checkout
     - ``make signoff`` with the release bars, all nine releases SIGNOFF PASS (records of 1.6 and 2.1 19 of 19
       equal, every other release's equal too), every own check passed; 158 min 53 s (layouts 18 min 45 s);
       ``.ci/run`` passed beside it in 29 min 11 s
     - +5.6 (sign-off, 1.6)
     - 0
     - +6.8 (FF, 1.6)
     - none reported
     - 0
     - as runs 58 and 59

The latency on the sustained workload is recorded apart, in the latency record, from the bench run of run 6; run 7 gave the same
figures.
