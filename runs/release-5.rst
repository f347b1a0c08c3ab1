release-5: release 1.1.1, release bars of both levels on eco-4's layouts
========================================================================

Release 1.1.1 is commit ``5e67186``. Its layouts are those of run
:doc:`eco-4`, whose recorded sign-off of both levels passed in a clean
clone of ``9b9c0ad``. The commits from ``9b9c0ad`` to ``5e67186`` change
documents, eco-4's record in ``runs/signoff.csv`` and the bus plan table
and picture that eco-4 rewrote. No input of a layout or of sign-off
changed.

In eco-4's clone, checked out at ``5e67186`` with a clean tree, ``make
release`` ran the release bars of the partition (6 cores) beside those of
the ECO top (8 cores) from 00:31 to 01:12 UTC, on the same files:

.. code-block:: text

   53eb53d4f8ca88f2a4d642780ec0c7058e75228b1d48d033e819ac485db42111  build/pnr/xtc_top/results/ihp-sg13g2/xtc_top/eco/6_final.gds
   2d3007fe1f5a4010628e4b94079e7fa48e638162d7baf425fd0bf46a9a6e98ba  build/pnr/xtc_part/results/ihp-sg13g2/xtc_part/base/6_final.gds

.. code-block:: text

   signoff run signoff/xtc_part.toml --release -j 6 --out build/so_part_release
   PASS  drc          3 of 3 items passed, 685 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS xtc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/xtc_top_snapshot.toml --release -j 8 --out build/so_top_snapshot_release
   PASS  bench        16 of 16 items passed, 211 s
   PASS  slack        45 of 45 items passed, 301 s
   PASS  frozen       7 of 7 items passed, 322 s
   PASS  ir           2 of 2 items passed, 1788 s
   PASS  lvs          11 of 11 items passed, 1960 s
   PASS  drc          3 of 3 items passed, 2459 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=2.4778e+05 ... power_mw=57.441 period_ns=11.428 setup_slack_ns=1.3664 hold_slack_ns=0.055602 ...
   SIGNOFF PASS xtc_top_snapshot: 32 passed; not applicable: rebuilt, faults

Every recorded figure came out equal to eco-4's record. A release leaves out
the kit's extra DRC rules, which passed in eco-4's recorded runs. ``make
handoff``, ``make view-check`` and ``make chip-trial`` had passed on these
layouts in eco-4. The landing checks (``.ci/run``) passed on a clean
checkout of ``5e67186``, 10 of 10.

What release 1.1.1 leaves open is listed in the README, among it the
kit's density rules on the ECO top, which have not run.
