eco-4: snapshot clear at a return edge, ring writes with four multipliers, frozen outline
=========================================================================================

This run takes three mends through ``make signoff`` from a clean checkout
with an empty build folder, as one command, and signs off both levels with
``--record``.

Faults and fixes
----------------

*Clear while armed at a return edge.* In the snapshot, a clear request
changed the state only while capturing. While armed, a tone that started a
sync symbol at the edge where a clear-only CONTROL write started its
clearing moved the state to capturing, since ``capture_starts`` still saw
``clearing`` low at that edge. The error memory wrote that tone and started
clearing from word 0, and the clearing later overwrote it. STATUS read 7
(held and clearing), then 6, tone 442's word read 0, and a later symbol was
never captured. ``eco/rtl.patch``
now gives a clear request the same place in every state: after arm and
release, ahead of any tone's move, and it returns capturing to armed and
keeps the other states. The patched bench's ``test=snapshot_meet`` moves
the write in 4 ns steps until the clearing starts at tone 442's return edge,
then requires STATUS armed and the next sync symbol captured whole. Before
the fix it failed (tone 443 written, STATUS 3, 96 words of the next symbol
at 0).

*Starved coefficient write with four multipliers.* With a frame of 8 the
only ring-write slot was SRAM offset 4, and with tones of one index every
third frame (the fastest the index check allows) that index is in flight at
every offset 4, so the write waited until the traffic ended (1,316 cycles
in the bench). ``rtl/xtc_part.sv`` now lets ring writes take SRAM offsets 0
and 1 when the frame is 8. They fall after one tone's write-back at offset 7
and before the next read of its index at offset 2. ``test=ring_starved``
requires the write within three frames plus the ring's transport (98
cycles with four multipliers, 116 with two). It measures 56 or 84 cycles at
both counts, and failed before the fix. The two-multiplier partition
synthesizes to the same netlist, byte for byte (SHA-256 ``e8687c72...``
before and after the change), so its layout is unchanged.

*Outline.* ``flow/scripts/part_outline.tcl`` took the partition's height from
the synthesized cell area at every run, and a netlist 0.7% smaller would
have lost a row. The partition's configuration now gives the core
(``PART_CORE_SIZE``, 2,413.44 x 967.68 um), the hook stops without it, and
the locked die area goals of both levels gained a lower bound.

A probe with four multipliers also found ``test=ring`` failing with seed
1: a coefficient read during traffic met a tone of its index between its
read and its write-back and returned the word before the update, which the
interface allows, but the bench had already dropped that tone's record. The
bench now keeps the records of tones accepted after a read was sent until
the read is checked, and ``make bench-cmul4`` runs ``test=ring`` too.

make signoff from a clean checkout
----------------------------------

In a clean clone of ``9b9c0ad`` with an empty build folder, ``make signoff
PNR_CORES=8`` started at 21:00:46 UTC. The build steps took three minutes
and gave release 1.0.1's partition and top again, byte for byte, and the
new ECO top:

.. code-block:: text

   2d3007fe1f5a4010628e4b94079e7fa48e638162d7baf425fd0bf46a9a6e98ba  xtc_part base/6_final.gds
   4c99d9b16ce3c43889e5117662458d493ca0f6dd20fe475184b2e3bbabb8ca9b  xtc_top base/6_final.gds
   53eb53d4f8ca88f2a4d642780ec0c7058e75228b1d48d033e819ac485db42111  xtc_top eco/6_final.gds

The ECO stage reported ``187 nets to route again, 124 new cells``; the
snapshot module now synthesizes to 91 cells (89 before). The partition's
sign-off ran from 21:04 to 21:54 and the ECO top's from 21:54 to 00:04:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2994 s
   figures: ... power_mw=13.519 period_ns=11.428 setup_slack_ns=0.66908 hold_slack_ns=0.075321 ...
   SIGNOFF PASS xtc_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS  bench        16 of 16 items passed, 188 s
   PASS  slack        45 of 45 items passed, 259 s
   PASS  frozen       7 of 7 items passed, 270 s
   PASS  ir           2 of 2 items passed, 1836 s
   PASS  lvs          11 of 11 items passed, 1998 s
   PASS  drc          3 of 3 items passed, 7805 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   figures: ... cell_area_um2=2.4778e+05 ... power_mw=57.441 period_ns=11.428 setup_slack_ns=1.3664 hold_slack_ns=0.055602 ...
   SIGNOFF PASS xtc_top_snapshot: 31 passed; not applicable: rebuilt, faults, record

Goals: die area 11,813,299 um2 within both new bounds (2,337,296 um2 for the
partition), ``cells_moved``, ``cells_removed`` and ``cells_resized`` 0,
``cells_added`` 124 and ``nets_rerouted`` 188. A compare of the two DEFs'
NETS sections finds 187 (124 new, 63 with changed pins, none with only new
wiring, SPECIALNETS identical), so sign-off again counts one net more. The
top's worst setup path is 1.0.1's, from SRAM 2's ``A_DOUT[9]`` to
``read_word[137]``, +1.366 ns, and its worst hold is at ``fft_data[163]``,
+0.056 ns at the fast corner. IR drop: VDD 2.11 mV (0.18%), VSS 2.01 mV.
Sign-off's rtl check notes that 31 of 9,153 compare points (in
``u_group_power``) rest on 20,000 random cycles, not on a full proof.

This time the ECO's reroute of the copied clock leaves' input nets left
SRAM 2's leaf where it was: flat hold at SRAM 2's ``A_DIN[50]`` is
+0.091 ns (eco-3: +0.049 ns) and the ``clk`` spread 0.608 ns (eco-3:
0.673 ns). Nothing in the flow chose this; the new cells moved the routes.

Own checks
----------

``make checks`` ran at the end of ``make signoff``, on sign-off's netlists
and parasitics, and the command ended at 00:27:42 UTC with status 0 (3 h 27
min in all, peak memory 35.6 GB):

.. code-block:: text

   ok    setup_func_slow              worst 0.668 ns, total 0.000 ns
   ok    hold_func_fast               worst 0.075 ns, total 0.000 ns
   ok    clk_insertion            latest late 3.355 ns at u_part0/u_coef_memory.read_word[165]$_DFF_P_/CLK (limit 5.1)
   ok    clk_spread               0.608 ns, from earliest early 2.747 ns at u_output_buffer.write_index[0]$_DFFE_PP0P_/CLK (limit 0.7)
   ok    ring_clk_insertion       latest late 2.376 ns at u_part2/u_ring_node.ring_out_frame$_DFF_PN0_/CLK (limit 5.1)
   ok    ring_clk_spread          0.267 ns, from earliest early 2.109 ns at u_part1/u_ring_node.held_addr[11]$_DFFE_PP_/CLK (limit 0.7)
   SCAN SHIFT PASS
   FOUR-STATE PASS
   ok    utilization            50.3 % of 774664 um2 free core (target 52 %)
   ok    channels               north 30.00, south 30.00 um (at most 30.0)
   antenna check of xtc_top: 28 rules, 0 markers
   current density of VDD, VSS: 314639 segments, worst 10.3% of the limit (VSS Metal1), 0 over the limit   (xtc_part)
   current density of VDD, VSS: 319539 segments, worst 9.1% of the limit (VSS Metal1), 0 over the limit    (xtc_top)
   11 passed, 0 failed

The same checks, run beside the top's sign-off once its netlist, parasitics
and IR results were written, gave the same lines.

Fill bound
----------

``make fill-bound`` on this run's netlists and parasitics gives release
1.0.1's figures, on the partition's paths:

.. code-block:: text

   == fill bound x1.2
   ok    setup_func_slow              worst 0.324 ns, total 0.000 ns
   ok    hold_func_fast               worst 0.086 ns, total 0.000 ns
   == fill bound x1.5
   FAIL  setup_func_slow              worst -0.362 ns, total -18.621 ns
   ok    hold_func_fast               worst 0.076 ns, total 0.000 ns

Hand-off, view check and chip trial
-----------------------------------

In the same clone after the top's sign-off, ``make handoff`` wrote 32
files (manifest at ``9b9c0ad``, marked dirty by the record and the bus plan
table), ``make view-check`` found no optimistic figure at either corner,
and ``make chip-trial`` routed the abstract as before:

.. code-block:: text

   manifest: 32 files, commit 9b9c0ad (dirty)
   0 figures where the view is optimistic
   0 figures where the view is optimistic
   ok    chip_trial: 603 nets routed, 90779 um of wire, 0 violations, 0 opens, 9 antenna violations, 0.3 s, peak 180 MB

Not run
-------

- The release bars of these layouts (``make release``).
- The kit's density rules on the ECO top (``make signoff-density``).

Before and after
----------------

================================= ======================= =======================
Figure                            eco-3 (``d680622``)     eco-4 (``9b9c0ad``)
================================= ======================= =======================
Snapshot cells                    89                      91
Cells added, removed, moved       122, 0, 0               124, 0, 0
Nets routed again (sign-off)      187                     188
Nets routed again (DEF compare)   186                     187
Top setup, slow                   +1.295 ns               +1.366 ns
Top hold, fast                    +0.036 ns               +0.056 ns
Flat setup, flat hold             +0.668, +0.049 ns       +0.668, +0.075 ns
``clk`` insertion, spread         3.420, 0.673 ns         3.355, 0.608 ns
Top power (workload)              57.446 mW               57.441 mW
Top cell area                     247,756 um2             247,776 um2
Partition GDS                     ``2d3007fe...``         ``2d3007fe...``
ECO top GDS                       ``79332889...``         ``53eb53d4...``
================================= ======================= =======================
