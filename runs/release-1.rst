release-1: release bars on both levels, hand-off views and view check, clean checkout of 14551d3
=================================================================================================

Commit ``14551d3`` is ``10f5e9e`` with the figures of the new layouts in
``runs/signoff.csv``, since a release run compares its figures with the
committed record and can't write it. In a fresh clone of ``14551d3`` with
an empty home folder, the layouts were built with the same make targets as
``make signoff`` (8 threads); their final databases and GDS are the same
files as those of :doc:`signoff-4`. Then, one after the other:

.. code-block:: text

   signoff run signoff/xtc_part.toml --release -j 5 --out build/so_part
   PASS  lvs          10 of 10 items passed, 802 s
   PASS  drc          3 of 3 items passed, 939 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS xtc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/xtc_top.toml --release -j 6 --out build/so_top
   PASS  lvs          11 of 11 items passed, 2736 s
   PASS  drc          3 of 3 items passed, 3333 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: synth_cells=7193 die_area_um2=1.1813e+07 cell_area_um2=2.4617e+05
            power_mw=57.4 setup_slack_ns=1.3303 hold_slack_ns=0.072054
   SIGNOFF PASS xtc_top: 31 passed; not applicable: frozen, rebuilt, faults

A release of over 10,000 cells leaves out the kit's extra DRC rules. On
these layouts they ran in the partition's run of :doc:`signoff-4` (passed)
and in the top's density run of :doc:`density-2`.

The gate-level runs of sign-off's ``gatesim`` on the top's final netlist
print, for the sustained workload from three random starts and from all
ones, ``FIGURE latency_cycles 17`` (the worst tone of the run) and
``FIGURE symbol_cycles 14339``, as the RTL does.

Own checks on the release runs' netlists and parasitics
--------------------------------------------------------

``make checks`` with flat timing, clock insertion, clock arrival, scan
shift, layout targets and bus plan (6 passed, 0 failed). The bus plan table
in ``doc/bus_plan_table.rst`` was written by this run.

.. code-block:: text

   ok    setup_func_slow              worst 0.702 ns, total 0.000 ns
   ok    hold_func_fast               worst 0.072 ns, total 0.000 ns
   ok    setup_shift_slow             worst 3.455 ns, total 0.000 ns
   ok    bc_setup_func_slow           4.320 ns, u_input_stage.bc_data[175]$_DFF_P_/Q to u_part1/tone_samples[175]$_DFF_P_/D
   ok    clk_insertion            latest late 3.302 ns at u_part3/u_coef_memory.read_word[161]$_DFF_P_/CLK (limit 5.1)
   ok    clk_spread               0.525 ns, from earliest early 2.777 ns at u_output_buffer.dmp_data[229]$_DFF_P_/CLK (limit 0.7)
   ok    ring_clk_insertion       latest late 2.428 ns at u_part2/u_ring_node.ring_out_frame$_DFF_PN0_/CLK (limit 5.1)
   ok    ring_clk_spread          0.302 ns, from earliest early 2.126 ns at u_registers.u_node.fetch_read_data$_DFFE_PP0P_/CLK (limit 0.7)
   ok    utilization            50.3 % of 774664 um2 free core (target 52 %)

The antenna check was not run again here; :doc:`signoff-4` ran it on the
same top GDS (no marker).

Hand-off views
--------------

``make handoff`` wrote 32 views and ``manifest.json`` in 35 s
(``manifest: 32 files, commit 14551d3 (clean)``): GDS, LEF, Liberty at
three corners, netlists with and without supplies, SPEF at three corners
and SDC of both modes at three corners, for both levels. The top's GDS is
112.5 MB, the partition's 48.6 MB.

``make view-check``, the top's Liberty view against flat timing of both
levels, mode func (slack in ns, budgets counted from the clock pin on both
sides):

.. list-table::
   :header-rows: 1

   * - Corner
     - Ports
     - Setup view
     - Setup flat
     - Hold view
     - Hold flat
     - Note
   * - slow
     - ``fft_*``
     - 0.391
     - 0.399
     - -2.430
     - -2.425
     -
   * - slow
     - ``dmp_*``
     - -0.282
     - -0.275
     - -2.166
     - -2.161
     -
   * - slow
     - ``ring_*``
     - 7.557
     - 10.000
     - -0.876
     - -0.858
     - view also holds the reset bypass paths
   * - slow
     - ``scan_*``
     - -1.279
     - -1.265
     - -1.402
     - -1.458
     - hold optimistic by 56 ps
   * - fast
     - ``fft_*``
     - 3.395
     - 3.401
     - -1.044
     - -1.039
     -
   * - fast
     - ``dmp_*``
     - 3.223
     - 3.228
     - -0.888
     - -0.884
     -
   * - fast
     - ``ring_*``
     - 10.060
     - 10.880
     - -0.496
     - -0.483
     - view also holds the reset bypass paths
   * - fast
     - ``scan_*``
     - 2.812
     - 2.818
     - -0.700
     - -0.704
     - hold optimistic by 4 ps

The negative figures come from counting the budgets from the clock pin, not
from the mean register arrival; the difference between view and flat is
what counts. The cause of the scan ports' hold optimism was not found.

Fill bound
----------

``make fill-bound`` (flat timing with every capacitance of both levels
scaled) ran on this build with the Makefile of the next commit, which adds
the target:

.. list-table::
   :header-rows: 1

   * - Capacitance
     - Setup, slow
     - Hold, fast
     - Broadcast setup
     - Normalization setup
     - Returns setup
   * - as extracted
     - +0.702
     - +0.072
     - +4.320
     - +5.229
     - +6.657
   * - x 1.2
     - +0.403
     - +0.081
     - +3.335
     - +4.343
     - +5.998
   * - x 1.5
     - -0.694 (inside the partition)
     - +0.075
     - +1.857
     - +3.013
     - +5.025

Not done: ``make signoff`` in this clone (its sign-off runs were those of
:doc:`signoff-4`, whose top was killed), the extra DRC rules in the
release runs, and the partition's views in a chip-level router.
