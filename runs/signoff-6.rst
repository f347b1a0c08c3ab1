signoff-6: make signoff from a clean checkout of 7e8bc6a
=========================================================

``make signoff PNR_CORES=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit ``7e8bc6a`` with an empty home folder, ``build/`` linked to an empty
folder under ``/var/cache``; for 25 minutes during the top's sign-off a
partition release run of the same partition layout shared the machine.
It synthesized both
levels, built them to GDS, signed off the partition and then the top, and
ran ``make checks`` on sign-off's netlists and parasitics. It started at
07:13 and ended at 12:14 with status 0: the layouts took a few minutes,
sign-off about 75 minutes for the partition and 3 h 13 min for the top, and the
own checks 30 minutes. The record it wrote is committed in
``f6fa05c``.

``7e8bc6a`` holds the fixes of :doc:`antenna-1` (error SRAMs 1 and 2 moved
40 um off the die's west and east edges, so that the port buffers legalize
beside their pins, and a route-stage guard that stops the flow on any
antenna violation) and of :doc:`slew-1` (SRAM inputs over their slew limit
buffered at the pin after routing, with a guard), and the top's IR run fed
at the ends of its 64 TopMetal2 straps (``signoff/xtc_top_power.toml``).

.. code-block:: text

   2d3007fe1f5a4010628e4b94079e7fa48e638162d7baf425fd0bf46a9a6e98ba  xtc_part 6_final.gds
   4c99d9b16ce3c43889e5117662458d493ca0f6dd20fe475184b2e3bbabb8ca9b  xtc_top 6_final.gds

The partition's GDS is the same file as that of ``3166a3f`` (the partition
was not touched); the top's is new.

Sign-off
--------

.. code-block:: text

   PASS  slack        39 of 39 items passed, 174 s
   PASS  ir           2 of 2 items passed, 716 s
   PASS  lvs          10 of 10 items passed, 880 s
   PASS  drc          3 of 3 items passed, 4424 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=13.519 period_ns=11.428 setup_slack_ns=0.66908 hold_slack_ns=0.075321
   SIGNOFF PASS xtc_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 308 s
   PASS  electrical   19 of 19 items passed, 322 s
   PASS  slack        45 of 45 items passed, 323 s
   PASS  ir           2 of 2 items passed, 2390 s
           note: static, with ideal supplies: VDD at the 64 points of power.sources;
                 VSS at the 64 points of power.sources
   PASS  routing      6 of 6 items passed, 3000 s
   PASS  lvs          11 of 11 items passed, 3446 s
   PASS  drc          3 of 3 items passed, 11594 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=7157 die_area_um2=1.1813e+07 cell_area_um2=2.4576e+05
            power_mw=57.327 setup_slack_ns=1.5316 hold_slack_ns=0.057435
   SIGNOFF PASS xtc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's IR items read ``drop/VDD 0.17267 % (at most 1.5), 2.07 mV at
clkbuf_2_0_0_clk (2234.16, 1046.55)`` and ``drop/VSS 0.16733 %, 2.01 mV at
u_part1 (3631.72, 1946.38)``, at the typical corner with the power of the
run ``test=workload``. The partition, still fed over its TopMetal1 pins,
read 0.048% (0.58 mV) on VSS and 0.497 mV on VDD. Most of each sign-off
run went to the kit's extra DRC rules.

Own checks
----------

``make checks`` ran on sign-off's netlists and parasitics and ended with 11
passed and 0 failed:

.. code-block:: text

   ok    setup_func_slow              worst 0.668 ns, total 0.000 ns
   ok    hold_func_fast               worst 0.075 ns, total 0.000 ns
   ok    setup_shift_slow             worst 4.079 ns, total 0.000 ns
   ok    clk_insertion            latest late 3.343 ns at u_part0/u_coef_memory.read_word[161]$_DFF_P_/CLK (limit 5.1)
   ok    clk_spread               0.597 ns, from earliest early 2.746 ns at u_output_buffer.write_index[0]$_DFFE_PP0P_/CLK (limit 0.7)
   ok    ring_clk_insertion       latest late 2.363 ns at u_part3/u_ring_node.ring_out_frame$_DFF_PN0_/CLK (limit 5.1)
   ok    ring_clk_spread          0.263 ns, from earliest early 2.100 ns at u_part0/u_ring_node.held_addr[11]$_DFFE_PP_/CLK (limit 0.7)
   antenna check of xtc_top: 28 rules, 0 markers
   current density of VDD, VSS: 314639 segments, worst 10.3% of the limit (VSS Metal1), 0 over the limit   (xtc_part)
   current density of VDD, VSS: 318812 segments, worst 9.0% of the limit (VSS Metal1), 0 over the limit    (xtc_top)
   current density case: the check failed on currents 20 times the partition's, as it must

Scan shift through all ten chains, both four-state runs, the floorplan
check and the bus plan passed; the bus plan rewrote
``doc/bus_plan_table.rst``, which ``f6fa05c`` commits. The worst share of the
current-density limit on the top's own supply layers is on TopVia2 next to
a strap end (6.9% on VDD, 0.69 mA a cut).

Against signoff-5
-----------------

The top's setup slack rose from +1.330 to +1.532 ns and its fast-corner
hold fell from +0.072 to +0.057 ns; flat hold across both levels rose from
+0.072 to +0.075 ns. Clock insertion grew from 3.302 to 3.343 ns and the
spread from 0.525 to 0.597 ns, against limits of 5.1 and 0.7 ns. The top's
worst IR drop went from 0.041% to 0.17%, since the feed is now at the strap
ends and no longer along the straps' whole length. :doc:`antenna-1` traces
the hold step of ``3166a3f`` (+0.026 ns) to the SRAM address path of error
SRAM 0, on which no held port net lies.
