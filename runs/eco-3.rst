eco-3: the STATUS path kept at node 0, and make signoff end to end
==================================================================

Runs eco-1 and eco-2 left one weakness in the ECO top: with every
capacitance raised by a fifth, flat setup missed by 0.085 ns, and by
2.099 ns at one and a half times, on the new path from ``acc_addr[0]``
into node 0's result register (eco-2, ``make fill-bound``). Release 1.0.1
kept +0.324 ns and -0.362 ns there, on the partition's own paths. This run
changes the ECO so that its paths are no longer the worst, and takes the
result through ``make signoff`` from a clean checkout as one command.

Cause
-----

The ECO placed each new cell at the mean of its anchors and of the new
cells that it shares a net with. The two A21O gates that add the snapshot
state to STATUS bits 1 and 2 were pulled from node 0's result register
towards the snapshot's state registers, and landed 440 um west of the
NAND4 that delivers 1.0.1's read data. That NAND4 then drove 119 fF with a
slew of 2.17 ns (2.794 ns of delay at x1.2). The same pull dragged the
state registers, and with them the snapshot's comparator, away from the
input stage: the snapshot's 83 cells spread over 540 um, and the second
worst path, from ``bc_data[288]`` through the comparator and the new write
strobe gate to ``clear_address[8]``, missed by 0.968 ns at x1.5. Its
comparator was a ripple of nine AOI221 gates, because the snapshot was
synthesized alone with most of the cycle (input delay 1.0 ns, output delay
6.0 ns), where in the top its tone index arrives about 2.5 ns late and its
write enable still has 4 ns of 1.0.1's strobe and clearing logic behind it.

Fix
---

- ``flow/scripts/eco_snapshot.tcl`` keeps the two A21O gates at the mean
  of their anchors alone (the NAND4 and the result register's AOI22), and
  puts a ``sg13g2_buf_2`` on each state bit between the state register and
  its A21O, placed between the two. Neither the A21Os nor the buffers pull
  any other new cell, so the snapshot's logic stays beside the input stage.
- ``constraints/xtc_error_snapshot_func.sdc`` gives the snapshot's
  synthesis the part of the cycle it has in the top (input delay 2.5 ns,
  output delay 7.5 ns). The comparator comes out with eight levels in
  place of eleven, in 89 cells (83 before).
- ``signoff/xtc_top_snapshot.toml`` raises the ceilings to 122 cells added
  and 187 nets rerouted, with the reason.

The ECO now adds 122 cells and routes 186 nets again (122 new, 64 of
1.0.1's). The snapshot's cells lie within 380 um in x (540 before), five new
cells stand more than 45 um from their mean (16 in eco-2), and the
placement again took six rounds and 27 placeholders.

A trial in a scratch build, on sign-off's own extraction of the new layout
(``signoff run ... --only parasitics``) and ``make fill-bound``, gave:

.. code-block:: text

   x1.0   0.668 u_part0/u_coef_memory.g_bank[0].u_sram.u_macro -> u_part0/u_coef_memory.read_word[46]
   x1.2   0.324 u_part0/u_lane_a.coef_operand[29] -> u_part0/u_lane_a.g_cmac[0].u_cmac.result_re[32]
   x1.5  -0.362 u_part0/u_lane_a.first -> u_part0/u_lane_a.g_cmac[0].u_cmac.result_re[32]

   ECO paths, slow corner        x1.0     x1.5
   acc_addr[0] -> result_data[2] +3.524   +1.234   (eco-2: +1.254, -2.099)
   bc_data[288] -> clear_address +3.820   +1.956   (eco-2: +1.582, -0.968)

So at every factor the worst path is 1.0.1's again, with 1.0.1's slack.

make signoff from a clean checkout
----------------------------------

In a clean clone of ``d680622`` with an empty build folder, ``make
signoff`` ran as one command from 06:36 to 11:51 UTC (status 0): both levels
from their RTL to GDS, the partition's sign-off, the ECO top's sign-off
(both with ``--record``) and ``make checks``. The build steps took five
minutes and gave release 1.0.1's partition and top and the trial's ECO
top, byte for byte:

.. code-block:: text

   2d3007fe1f5a4010628e4b94079e7fa48e638162d7baf425fd0bf46a9a6e98ba  xtc_part base/6_final.gds
   4c99d9b16ce3c43889e5117662458d493ca0f6dd20fe475184b2e3bbabb8ca9b  xtc_top base/6_final.gds
   793328893ce56ba57dfc77c669f20ba85e8cff59841f6a197e244b4557eade35  xtc_top eco/6_final.gds

The partition's run took 76 minutes, most of it the DRC with the kit's
extra rules, beside the release bars of release 1.1 (:doc:`release-4`),
and recorded the same figures as signoff-6. So that two top runs would never
hold their 25 GB each at once, the recipe was held so that the top's run
could not start before those release bars ended (07:24); the partition's
run ended later anyway, and the top's ran from 07:58 to 11:17.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4529 s
   SIGNOFF PASS xtc_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS  equiv        6 of 6 items passed, 34 s
   PASS  bench        16 of 16 items passed, 354 s
   PASS  slack        45 of 45 items passed, 375 s
   PASS  frozen       7 of 7 items passed, 465 s
   PASS  ir           2 of 2 items passed, 2618 s
   PASS  lvs          11 of 11 items passed, 3649 s
   PASS  drc          3 of 3 items passed, 12024 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: ... cell_area_um2=2.4776e+05 ... power_mw=57.446 period_ns=11.428 setup_slack_ns=1.2952 hold_slack_ns=0.035678 ...
   SIGNOFF PASS xtc_top_snapshot: 31 passed; not applicable: rebuilt, faults, record

The goals read ``cells_moved``, ``cells_removed`` and ``cells_resized`` 0,
``cells_added`` 122 (at most 122) and ``nets_rerouted`` 187 (at most 187).
A compare of the two DEFs' NETS sections finds 186 (122 new, 64 with
changed pins, none with only new wiring), so sign-off again counts one net
more, as in eco-1 and eco-2. The top's worst setup path is now 1.0.1's own,
from SRAM 2's ``A_DOUT[9]`` to ``read_word[137]``, +1.295 ns (eco-2:
+1.254 ns on the STATUS path). IR drop: VDD 2.11 mV (0.18%), VSS 2.01 mV.

Hold came out thinner: +0.036 ns at the fast corner, from the partition's
``rt_data[114]`` into SRAM 2's ``A_DIN[50]`` (eco-2: +0.054 ns at the
``fft_data[163]`` port). The ECO hangs each new clock leaf on the input net
of the leaf it copies, and that net is then routed again. This time it was
``clknet_14_0__f_clk``, whose new route reaches SRAM 2's leaf buffer
(``clkbuf_leaf_9_clk``) 80 ps later, so SRAM 2 is clocked later and its
inputs from partition 2 lose that much hold margin. Flat timing shows the
same: hold at that pin +0.049 ns against +0.128 ns in eco-2, and the
``clk`` spread 0.673 ns against 0.612 (limit 0.7).

Own checks
----------

``make checks`` ran after the top's sign-off, on its netlists and
parasitics:

.. code-block:: text

   ok    setup_func_slow              worst 0.668 ns, total 0.000 ns
   ok    hold_func_fast               worst 0.049 ns, total 0.000 ns
   ok    clk_insertion            latest late 3.420 ns at u_error_memory.g_sram[2].u_sram.u_macro/A_CLK (limit 5.1)
   ok    clk_spread               0.673 ns, from earliest early 2.747 ns at u_output_buffer.write_index[0]$_DFFE_PP0P_/CLK (limit 0.7)
   ok    ring_clk_insertion       latest late 2.379 ns at u_part0/u_ring_node.ring_out_frame$_DFF_PN0_/CLK (limit 5.1)
   ok    ring_clk_spread          0.271 ns, from earliest early 2.108 ns at u_part1/u_ring_node.held_addr[11]$_DFFE_PP_/CLK (limit 0.7)
   ok    scan_chain_0  2044 flops in top, from scan_in[0] to scan_out[0]
   SCAN SHIFT PASS
   FOUR-STATE PASS
   ok    utilization            50.3 % of 774664 um2 free core (target 52 %)
   ok    channels               north 30.00, south 30.00 um (at most 30.0)
   antenna check of xtc_top: 28 rules, 0 markers
   current density of VDD, VSS: 314639 segments, worst 10.3% of the limit (VSS Metal1), 0 over the limit   (xtc_part)
   current density of VDD, VSS: 319621 segments, worst 9.1% of the limit (VSS Metal1), 0 over the limit    (xtc_top)
   11 passed, 0 failed

Fill bound
----------

``make fill-bound`` on this run's netlists and parasitics, at 1.2 and 1.5
times every capacitance, gives release 1.0.1's figures, on the partition's
paths:

.. code-block:: text

   == fill bound x1.2
   ok    setup_func_slow              worst 0.324 ns, total 0.000 ns
   ok    hold_func_fast               worst 0.077 ns, total 0.000 ns
   == fill bound x1.5
   FAIL  setup_func_slow              worst -0.362 ns, total -18.621 ns
   ok    hold_func_fast               worst 0.069 ns, total 0.000 ns

At 1.5 the check fails as it did for release 1.0.1 (release-3: -0.362 ns,
total -18.621 ns); that factor is a bound on the fill, not an estimate.

Hand-off, view check and chip trial
-----------------------------------

In the same clone after the top's sign-off, ``make handoff`` wrote 32
files (manifest at ``d680622``, marked dirty by the record and the bus plan
table), ``make view-check`` found no optimistic figure at either corner,
and ``make chip-trial`` routed the abstract as before:

.. code-block:: text

   manifest: 32 files, commit d680622 (dirty)
   0 figures where the view is optimistic
   0 figures where the view is optimistic
   ok    chip_trial: 603 nets routed, 90779 um of wire, 0 violations, 0 opens, 9 antenna violations, 0.6 s, peak 179 MB

Not run
-------

- The release bars of this layout: they take a run of their own after the
  record, about an hour, and the record came too late in this session.
- The kit's density rules on the ECO top (``make signoff-density``, now on
  ``signoff/xtc_top_snapshot_density.toml``): a first try stopped since its
  build folder lacked the partition's run, and the second was stopped after
  20 minutes, when its memory together with the top's sign-off came near
  the machine's 47 GB.

Before and after
----------------

================================= ======================= ======================= =======================
Figure                            1.0.1 (signoff-6/7)     1.1 ECO (eco-2)         ECO of ``d680622`` (eco-3)
================================= ======================= ======================= =======================
Cells added, removed, moved       n/a                     114, 0, 0               122, 0, 0
Cells resized                     n/a                     0                       0
Nets routed again (sign-off)      n/a                     180                     187
Nets routed again (DEF compare)   n/a                     179                     186
Cell area, top                    245,764 um2             247,711 um2             247,756 um2
Setup, top, slow corner           +1.532 ns               +1.254 ns               +1.295 ns
Hold, top, fast corner            +0.057 ns               +0.054 ns               +0.036 ns
Flat setup / hold                 +0.668 / +0.075 ns      +0.668 / +0.075 ns      +0.668 / +0.049 ns
Power, top workload               57.327 mW               57.440 mW               57.446 mW
IR drop, top VDD                  2.07 mV (0.17%)         2.11 mV (0.18%)         2.11 mV (0.18%)
``clk`` insertion / spread        3.343 / 0.597 ns        3.361 / 0.612 ns        3.420 / 0.673 ns
``ring_clk`` insertion / spread   2.363 / 0.263 ns        2.375 / 0.269 ns        2.379 / 0.271 ns
Scan chain 0 / others             2,028 / unchanged       2,044 / unchanged       2,044 / unchanged
Fill bound x1.2 / x1.5            +0.324 / -0.362 ns      -0.085 / -2.099 ns      +0.324 / -0.362 ns
Top sign-off time                 n/a                     3 h 06 min              3 h 19 min
================================= ======================= ======================= =======================

The fill bound is back to 1.0.1's, at the cost of 19 ps of top hold and
61 ps of ``clk`` spread, both through the clock net that the ECO routed
again. The next change hangs the new clock leaves where no leaf of an SRAM
shares the net, or holds that net's old route.
