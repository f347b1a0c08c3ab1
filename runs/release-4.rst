release-4: release 1.1, release bars of the ECO top
===================================================

Release 1.1 is commit ``46d5aec``. Its layouts are those of run
:doc:`eco-2`, whose recorded sign-off of the ECO top passed in a clean
clone of ``ddd1456``. The commits from ``ddd1456`` to ``46d5aec`` add the
DEF splice's test case, the tools notes, eco-2's record in
``runs/signoff.csv``, the bus plan table and picture that eco-2 rewrote,
and documents. No input of a layout or of sign-off changed.

In eco-2's clone, checked out at ``46d5aec`` with a clean tree, the release
bars ran on the ECO top from 06:20 to 07:24 UTC, on the same files:

.. code-block:: text

   f6a4a7831c6bafed505f575bf15bf1bfbb88a1863e0c08e1c899664cc8d9c573  build/pnr/xtc_top/results/ihp-sg13g2/xtc_top/eco/6_final.gds
   2d3007fe1f5a4010628e4b94079e7fa48e638162d7baf425fd0bf46a9a6e98ba  build/pnr/xtc_part/results/ihp-sg13g2/xtc_part/base/6_final.gds

.. code-block:: text

   signoff run signoff/xtc_top_snapshot.toml --release -j 8 --out build/so_top_snapshot_release
   PASS  bench        16 of 16 items passed, 284 s
   PASS  equiv        6 of 6 items passed, 290 s
   PASS  slack        45 of 45 items passed, 314 s
   PASS  frozen       7 of 7 items passed, 401 s
   PASS  gatesim      24 of 24 items passed, 401 s
   PASS  ir           2 of 2 items passed, 2433 s
   PASS  lvs          11 of 11 items passed, 3158 s
   PASS  drc          3 of 3 items passed, 3864 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=2.4771e+05 ... power_mw=57.44 period_ns=11.428 setup_slack_ns=1.2544 hold_slack_ns=0.054384 ...
   SIGNOFF PASS xtc_top_snapshot: 32 passed; not applicable: rebuilt, faults

Every recorded figure came out equal to eco-2's record. The partition's
release bars had passed in eco-2, on the same partition GDS, and ``make
handoff``, ``make view-check`` and ``make chip-trial`` had passed on these
layouts there. A release leaves out the kit's extra DRC rules, which passed
in eco-2's recorded run.

What release 1.1 leaves open is listed in the README: above all the fill
bound, where the ECO's STATUS read path misses at 1.2 and 1.5 times the
capacitance (eco-2), and ``make signoff`` not yet run end to end as one
command for 1.1.
