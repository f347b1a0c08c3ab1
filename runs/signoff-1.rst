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

Top
---

``signoff run signoff/xtc_top.toml --record`` read the partition's passing
report and ended in SIGNOFF PASS, with 30 checks passed, 91 minutes in all
(the DRC's extra rules took 81 of them). Lines of the report:

.. code-block:: text

   PASS  slack        setup +1.683 ns (slow), hold +0.025 ns (fast)
   PASS  electrical
   PASS  lvs          11 of 11 items passed, 1431 s
   PASS  drc          3 of 3 items passed, 5457 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS xtc_top: 30 passed; not applicable: frozen, rebuilt,
            faults, record

The kit's extra rules wrote 13 minimum-area markers (11 of M2.d, 2 of M3.d)
into their marker file, all on via stacks of the partitions' first cell row
about 2 um inside the band edges. The check counts them as markers of the
black-boxed partition alone, whose own DRC of the same GDS is clean, so they
are not violations of the top. An earlier run, stopped in its DRC, had
shown the same markers before it reached that step.

``utilisation_pct`` reads 243% in the partition, because its core is the
logic strip below the SRAM row and the figure counts the SRAMs over it; the
plan's utilization (49.9%) is the target, and this figure is recorded only.
