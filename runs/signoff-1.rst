signoff-1: first full sign-off of both levels
=============================================

Both levels were signed off from the layouts of :doc:`route-1`, the
partition first, since the top reads its report.

Partition
---------

``signoff run signoff/xtc_part.toml --record`` ended in SIGNOFF PASS, with
28 checks passed. An earlier run of the same layout had failed only on the
unread ``test_mode`` input, which the partition declares for the plan's scan
interface but does not need, and on the missing row in ``runs/signoff.csv``.
The input is now allowed with its reason. Lines of the report:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed, 2916 s
   PASS  mutants      2 of 2 items passed
   figures: synth_cells=21365 cell_area_um2=3.8668e+05 power_mw=13.238
            setup_slack_ns=0.613 hold_slack_ns=0.057676 timed_endpoints=12036
   SIGNOFF PASS xtc_part: 28 passed; not applicable: frozen, rebuilt, levels,
            goals, faults, record

The DRC ran the kit's main and extra rules (49 minutes for the decks).
Density was not checked, and the rtl comparison rests 196 of its 8,982
compare points (the error scaler's factor register) on random cycles, as
the report notes.
