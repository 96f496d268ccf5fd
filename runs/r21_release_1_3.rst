Runs 21 and 22: release 1.3
===========================

Run 21 is ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` on a clean checkout of commit d1020f9, with
an empty ``HOME`` and an empty build folder. It rebuilt releases 1.0, 1.1, 1.2 and 1.3 from the sources to GDS
and views, ran every own script of each (all passed, the spare check, its self-test on half the groups and its
cases among them) and then the whole sign-off run of each with the release bars, the newest first:

.. code-block:: text

   SIGNOFF FAIL caiman_ddc_spares (not signed off): 29 passed; failed: record; not applicable: antenna,
   rebuilt, levels, faults
           error run: runs/signoff.csv has no row for caiman_ddc_spares: run once with --record, and commit it
   PASS  record       20 of 20 items passed
   SIGNOFF PASS caiman_ddc_power_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed
   SIGNOFF PASS caiman_ddc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed
   SIGNOFF PASS caiman_ddc_flag_mask: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: failed: spares-sign-off

Release 1.3 passed every check and goal with the figures of runs 19 and 20; its only failure was the record,
because d1020f9 predates the rows that run 20 wrote. Release 1.2 passed with all 20 recorded figures equal,
after its stage scripts began to ask for the router's own options through the hooks (commits ce88c7a and
bf3fa90); the final DEFs of releases 1.0, 1.1 and 1.2 rebuilt after that change were also compared line by
line with those built before it, and are equal.

Run 22 is ``signoff run signoff/caiman_ddc_spares.toml -j 8 --release`` in the same checkout, moved to commit
543decb, which adds the recorded rows, documents, the picture target and CI's order and changes no input of the
layout: ``make sp_views`` there rebuilt nothing. It passed with nothing open, every recorded figure equal to
run 20's:

.. code-block:: text

   PASS  goals        9 of 9 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS caiman_ddc_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
