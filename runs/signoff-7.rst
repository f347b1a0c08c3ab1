signoff-7: make signoff from a clean checkout of f6fa05c, release 1.0.1
=======================================================================

``make signoff PNR_CORES=8`` ran in a fresh clone of commit ``f6fa05c``
(release 1.0.1) with an empty home folder and ``build/`` linked to an
empty folder under ``/var/cache``. It ran without ``--record``, so sign-off
compared every figure with the record that :doc:`signoff-6` had written
and ``f6fa05c`` commits. It shared the machine with the release runs of
:doc:`release-3` and the density run of :doc:`density-3`. Its make shell
was stopped from 15:36 to 15:52 so that its top's sign-off could not start
beside the top's release run, since two top runs don't fit in memory
together; the partition's sign-off kept running and ended at 16:16, after
the release run, so the stop delayed nothing. It started at 14:42.

The layout steps built both levels from the RTL in a few minutes, and
their GDS are signoff-6's:

.. code-block:: text

   2d3007fe1f5a4010628e4b94079e7fa48e638162d7baf425fd0bf46a9a6e98ba  xtc_part 6_final.gds
   4c99d9b16ce3c43889e5117662458d493ca0f6dd20fe475184b2e3bbabb8ca9b  xtc_top 6_final.gds

Sign-off
--------

.. code-block:: text

   PASS  slack        39 of 39 items passed, 197 s
   PASS  ir           2 of 2 items passed, 636 s
   PASS  lvs          10 of 10 items passed, 817 s
   PASS  drc          3 of 3 items passed, 4845 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=13.519 setup_slack_ns=0.66908 hold_slack_ns=0.075321
   SIGNOFF PASS xtc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 343 s
   PASS  slack        45 of 45 items passed, 370 s
   PASS  ir           2 of 2 items passed, 2782 s
   PASS  routing      6 of 6 items passed, 2851 s
   PASS  lvs          11 of 11 items passed, 3170 s
   PASS  drc          3 of 3 items passed, 11568 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=57.327 setup_slack_ns=1.5316 hold_slack_ns=0.057435
   SIGNOFF PASS xtc_top: 31 passed; not applicable: frozen, rebuilt, faults

Both levels passed with the record judged (17 of 17 figures each equal to
signoff-6's), which signoff-6, writing the record, could not judge.

Own checks
----------

``make checks`` ran on sign-off's netlists and parasitics and ended with 11
passed and 0 failed, with signoff-6's figures:

.. code-block:: text

   ok    setup_func_slow              worst 0.668 ns, total 0.000 ns
   ok    hold_func_fast               worst 0.075 ns, total 0.000 ns
   ok    clk_insertion            latest late 3.343 ns at u_part0/u_coef_memory.read_word[161]$_DFF_P_/CLK (limit 5.1)
   ok    clk_spread               0.597 ns, from earliest early 2.746 ns at u_output_buffer.write_index[0]$_DFFE_PP0P_/CLK (limit 0.7)
   ok    ring_clk_insertion       latest late 2.363 ns at u_part3/u_ring_node.ring_out_frame$_DFF_PN0_/CLK (limit 5.1)
   ok    ring_clk_spread          0.263 ns, from earliest early 2.100 ns at u_part0/u_ring_node.held_addr[11]$_DFFE_PP_/CLK (limit 0.7)
   SCAN SHIFT PASS
   antenna check of xtc_top: 28 rules, 0 markers
   current density of VDD, VSS: 314639 segments, worst 10.3% of the limit (VSS Metal1), 0 over the limit   (xtc_part)
   current density of VDD, VSS: 318812 segments, worst 9.0% of the limit (VSS Metal1), 0 over the limit    (xtc_top)
   current density case: the check failed on currents 20 times the partition's, as it must

The bus plan rewrote ``doc/bus_plan_table.rst`` unchanged, and the clone's
tree stayed clean. ``make signoff`` ended at 19:49 with status 0, 5 h 7 min
after it started; the top's DRC took 11,568 s.
