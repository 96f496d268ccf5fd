Run 19: spare groups of release 1.3, and the trials before it
==============================================================

Run 19 is ``signoff run signoff/caiman_ddc_spares.toml -j 8`` on the layout that ``make sp_views`` built from
commit 0a0e677, the first whole sign-off run of release 1.3. Its goals stood in the configuration before it
started. The trials before it ran the spare stage alone on the routed database of release 1.2 and counted the
nets of release 1.2 whose wiring the router changed, by comparing each net of the routed DEF with the start.

Trials
------

The first stage placed the groups by register share and reach, each cell on the nearest free site, and let the
router lay the tie nets on the routed layout as the flag mask ECO of release 1.1 did. The router moved wires of
release 1.2 to make room, and sites chosen by distance alone led to many of them:

.. list-table::
   :header-rows: 1

   * - Trial
     - Sites
     - Groups, cells
     - Nets of 1.2 routed again
   * - 1
     - nearest free site, group radius 5 um, reach planned from the groups' intended centres
     - 55, 770
     - 132, clock leaf nets among them
   * - 2
     - reach from the placed groups' own centres; M2 and M3 wire over a site counts as distance
     - 44, 616
     - 72
   * - 3
     - as 2, with two free sites beside each spare
     - 43, 602
     - 51 (49 to 61 with three or four free sites, or other weights)
   * - 4
     - as 3; the wires of 1.2 held as fixed shapes while the ties are routed
     - 43, 602
     - 85 after the router's final pass
   * - 5
     - no M2 wire of 1.2 within 18 nm of a spare's own M2, a free M2 track over every pin that a tie reaches,
       group radius 8 um; wires held as in 4
     - 47, 658
     - 0

In trials 1 to 3 nearly every moved net lay within 1.5 um of a spare, most of them beside a spare flip-flop,
whose pins and obstructions take five of the six M2 tracks of its row, so a wire of release 1.2 over it had
to move. Holding the old wires as fixed shapes (trial 4) let the ties route with no violation, but the router's
check of the restored block then found 62 markers, 57 of them M2 shorts between old wires and the spare
flip-flops' own M2 or the tie vias beside their pins, and its final pass cleared them by moving 85 nets of
release 1.2. Trial 5 picks only sites where the spare's own M2 and the pins that a tie reaches are free, which
needs a wider search for the flip-flops, so the group radius grew from 5 to 8 um (the largest group spans 4.9
um). The check of the restored block then found no marker, and the stage compares every wire of release 1.2
with the start and stops if one changed. The tie routing takes under a minute.

The held routing warned that the spacing of the clock nets' non-default rule was not kept at 65 places beside
fixed wires. That rule doubles the clock nets' spacing to cut coupling; the tie nets are constant, so a tie
wire at normal spacing beside a clock wire adds capacitance but no noise, and it breaks no rule of the kit.

Run 19
------

.. code-block:: text

   PASS  frozen       8 of 8 items passed
           note: logic: frozen.except allows 94 changes
           note: clock_tree: frozen.except allows 94 changes
   PASS  goals        9 of 9 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for caiman_ddc_spares: run once with --record, and commit it
   figures: ... power_mw=95.281 period_ns=0.68 setup_slack_ns=0.009404 hold_slack_ns=0.0082 ...
   SIGNOFF FAIL caiman_ddc_spares (not signed off): 29 passed; failed: record; not applicable: antenna,
   rebuilt, levels, faults

Every check of the layout passed, and every goal: 658 cells added, none removed, resized or moved, 94 nets
routed (the tie nets), 95.281 mW. The only failure is the record check, which wants the figures of a run with
``--record`` in ``runs/signoff.csv`` before it can compare; run 20 recorded them. The structure check did not
report the spares' open outputs or constant nets, so the configuration lists none. Against release 1.2 (run
17):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 17)
     - Release 1.3 (run 19)
   * - Placed cells, cell area, utilization
     - 56,252; 9,164.5 um\ :sup:`2`; 67.80%
     - 56,910; 9,248.1 um\ :sup:`2`; 68.14%
   * - Power on the workload at TT; SRAMs (estimate); leakage
     - 95.278 mW; 58.114 mW; 1.95371 mW
     - 95.281 mW; 58.114 mW; 1.95378 mW
   * - Clock tree power; clock skew at SS; port-register skew; clock-pin slew
     - 5.4015 mW; 38.57 ps; 19.73 ps; 52.60 ps
     - 5.4019 mW; 38.58 ps; 19.73 ps; 52.62 ps
   * - Setup at SS, ``func`` and ``shift``
     - +9.399 ps, +141.6 ps
     - +9.404 ps, +141.2 ps
   * - Hold at FF and SS
     - +8.18 ps, +25.84 ps
     - +8.20 ps, +25.86 ps
   * - Static drop, worse rail (VSS)
     - 1.4980% (10.486 mV)
     - 1.4981% (10.487 mV)
   * - Signal wire; M2, M3, M4; vias
     - 405,513 um; 55,419, 97,348, 79,003 um; 556,119
     - 406,231 um; 55,731, 97,674, 79,083 um; 558,854
   * - Wire capacitance at SS
     - 62.56 pF
     - 62.71 pF

The 718 um of tie wire lies mostly on M2 and M3. Power rose by 0.002 mW, of which the spares' leakage is
under 0.0001 mW; the rest is the tie wires' coupling to switching neighbours. The drop did not move: the worst
point is the VSS rail piece of record 18, whose cells are those of release 1.2.

Own checks on the same layout: ``make sp_checks`` (after the scan check learned the spares), ``sp_routed_check``
(after the gate listed the spare clock pins), ``sp_equiv``, ``sp_view_checks``, ``sp_compare_views`` and
``sp_tests`` (after the scan bench learned the spares) pass, as do ``sp_spare_check`` with its self-test and
cases. Before those changes the scan check failed on the 94 spare flip-flops outside the chains (188
failures), the routed gate on their unclocked pins, and the scan bench on the count of scan flops; each change
keeps the old failure for any other flip-flop (the scan check still fails when only group 1's flip-flops are
named as spares: 184 failures).

Run 20
------

Run 20 is the same sign-off with ``--record`` on the same layout (the commits after 0a0e677 changed the own
checks and documents, not the layout), which wrote release 1.3's 17 main figures into ``runs/signoff.csv``:

.. code-block:: text

   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS caiman_ddc_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every figure equals run 19's.

