eco-2: the ECO with only its changed nets routed again
======================================================

Run eco-1 signed off release 1.1's ECO top except for one goal: the
detailed router had given new wires to 143 nets of 1.0.1 beside the 179
whose pins the ECO changes, which the rule for the ECO (only the changed
nets routed again) does not allow. This run routes the changed nets with
every other net held, and signs off the result.

How the ECO routes now
----------------------

``flow/scripts/eco_snapshot.tcl`` does the edits as before: the snapshot
module's 83 cells, 26 hand gates and registers at node 0, one buffer that
splits a full enable net and four clock leaf buffers, 114 new cells, and
the same splices. It then writes the patched DEF, with the wires of the 179
changed nets removed, and a list of those nets, and runs two scratch
sessions of the router:

- ``flow/scripts/eco_route_held.tcl`` reads the patched DEF, makes each of
  the other 13,820 routed nets a special net whose special wiring is the
  same rectangles and vias (308,264 shapes), and routes only the 179 nets.
  The detailed router treats special wiring as fixed, so nothing else moves.
- ``scripts/def_splice.py`` copies the changed nets' statements from that
  session's DEF into the patched DEF, and every other line unchanged; it
  stops on a changed net left unrouted, on one still routed in the patched
  DEF, and on a component added on no changed net (``make splice-case``
  runs it on small DEFs, one good and those three bad, in CI).
- ``flow/scripts/eco_route_load.tcl`` reads the spliced DEF, checks that
  every net is routed and that none breaks an antenna rule, puts the fill
  cells back, connects the supplies by the top grid's own rules and writes
  the database for the finishing stage.

Held wires over a free site can shut a new cell's pins in. The first trial
stopped in the router with ``[ERROR DRT-0073] No access point for
u_registers.eco_status_2/B1 (sg13g2_a21o_1). 12 pins have none``. The
placement now indexes the Metal1 and Metal2 wiring near the new cells
(63,751 shapes), and a new cell that lands with a pin under another net's
wire is kept out of that site by a placeholder while the detailed placer
tries again; it took six rounds and 27 placeholders. Sixteen new cells
stand more than 12 rows (45 um) from the mean of their anchors (eco-1: 14),
the farthest 110 um (eco-1: 104).

.. code-block:: text

   [INFO FLW-0157] ECO: 63751 wire shapes on Metal1 and Metal2 near the new cells
   [INFO FLW-0158] ECO: placement took 6 rounds and 27 placeholders to keep pins clear of wires
   [INFO FLW-0153] ECO: 16 registers join the chain after u_frame_counter.frame_pos\[3\], before u_frame_counter.frame_pos\[0\]$_DFF_PP0_
   [INFO FLW-0154] ECO: 179 nets to route again, 114 new cells
   [INFO FLW-0162] ECO: 13820 nets held as special wiring (308264 shapes), 179 to route
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 1 antenna violations.
   [INFO DRT-0199]   Number of violations = 0.
   antenna guard: no net breaks an antenna rule after routing
   def_splice: 179 nets, 0 components, 0 vias from .../6_0_eco_routed.def
   antenna guard: no net breaks an antenna rule after routing

The ECO stage, from 1.0.1's database to the finished GDS with metal fill,
takes about a minute on 8 threads. Its GDS
(``f6a4a7831c6bafed505f575bf15bf1bfbb88a1863e0c08e1c899664cc8d9c573``)
came out the same in the working tree, in the clean clone of this run and
in the clean build below.

A compare of the NETS sections of 1.0.1's and the ECO's DEF finds 114 new
nets, 65 of 1.0.1's whose pins changed and no other net whose wiring
differs; the supply nets' wiring is the same too. Sign-off counts 180
rerouted nets. The same compare on eco-1's layout found 321 against
sign-off's 322, so sign-off counts one net more than that compare in both
runs, and we have not found which. ``signoff/xtc_top_snapshot.toml`` sets
the ceiling at 180 with that reason.

Built from a clean checkout
---------------------------

In a clean clone of ``b3cc76c`` with an empty build folder, the steps that
``make signoff`` runs before sign-off (the partition's netlist,
``pnr-part-abstract``, the top's netlist, ``pnr-top-finish`` and
``pnr-top-eco``) took five minutes and gave the same three GDS files:

.. code-block:: text

   2d3007fe1f5a4010628e4b94079e7fa48e638162d7baf425fd0bf46a9a6e98ba  build/pnr/xtc_part/results/ihp-sg13g2/xtc_part/base/6_final.gds
   4c99d9b16ce3c43889e5117662458d493ca0f6dd20fe475184b2e3bbabb8ca9b  build/pnr/xtc_top/results/ihp-sg13g2/xtc_top/base/6_final.gds
   f6a4a7831c6bafed505f575bf15bf1bfbb88a1863e0c08e1c899664cc8d9c573  build/pnr/xtc_top/results/ihp-sg13g2/xtc_top/eco/6_final.gds

The partition's is release 1.0.1's, 1.0.1's top is release 1.0.1's, and
the ECO top's is the one signed off below.

Sign-off
--------

In a clean clone of ``ddd1456``, on a copy of the working tree's layouts
(make found every stage up to date, and the three GDS files are those
above), ``signoff run signoff/xtc_top_snapshot.toml --record -j 8`` ran on
the ECO top from 02:33 to 05:39 UTC, with the partition's sign-off of
signoff-7 (the same GDS and RTL) in ``build/so_part`` as its macro report.
Beside it, ``signoff run signoff/xtc_part.toml --release -j 5`` applied the
release bars to the partition. Both passed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 28 s
   PASS  frozen       7 of 7 items passed, 411 s
   PASS  slack        45 of 45 items passed, 408 s
   PASS  lvs          11 of 11 items passed, 2919 s
   PASS  drc          3 of 3 items passed, 11093 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=2.4771e+05 ... power_mw=57.44 period_ns=11.428 setup_slack_ns=1.2544 hold_slack_ns=0.054384 ...
   SIGNOFF PASS xtc_top_snapshot: 31 passed; not applicable: rebuilt, faults, record

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS xtc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

The goals read ``cells_moved`` 0, ``cells_removed`` 0, ``cells_resized`` 0,
``cells_added`` 114 (at most 114) and ``nets_rerouted`` 180 (at most 180).
The worst setup path is still the new one from ``acc_addr[0]`` into bit 2
of node 0's result register, +1.254 ns at the slow corner (eco-1: +1.260).
Hold is 1.0.1's port path from ``fft_data[163]``, +0.054 ns at the fast
corner (eco-1: +0.058). IR drop: VDD 2.11 mV (0.18%), VSS 2.01 mV (0.17%).

The release bars of the ECO top did not run: sign-off takes them in a run
of their own, after the recorded one, and a top run takes about three
hours.

Own checks
----------

``make checks`` on sign-off's netlists and parasitics of this run, in the
same clone, started while the top's DRC ran:

.. code-block:: text

   ok    setup_func_slow              worst 0.668 ns, total 0.000 ns
   ok    hold_func_fast               worst 0.075 ns, total 0.000 ns
   ok    clk_insertion            latest late 3.361 ns at u_part0/u_coef_memory.read_word[161]$_DFF_P_/CLK (limit 5.1)
   ok    clk_spread               0.612 ns, from earliest early 2.749 ns at u_output_buffer.write_index[0]$_DFFE_PP0P_/CLK (limit 0.7)
   ok    ring_clk_insertion       latest late 2.375 ns at u_part2/u_ring_node.ring_out_frame$_DFF_PN0_/CLK (limit 5.1)
   ok    ring_clk_spread          0.269 ns, from earliest early 2.106 ns at u_part1/u_ring_node.held_addr[11]$_DFFE_PP_/CLK (limit 0.7)
   ok    scan_chain_0  2044 flops in top, from scan_in[0] to scan_out[0]
   SCAN SHIFT PASS
   FOUR-STATE PASS
   antenna check of xtc_top: 28 rules, 0 markers
   current density of VDD, VSS: 314639 segments, worst 10.3% of the limit (VSS Metal1), 0 over the limit   (xtc_part)
   current density of VDD, VSS: 319492 segments, worst 9.5% of the limit (VSS Metal1), 0 over the limit    (xtc_top)
   11 passed, 0 failed

The bus plan rewrote ``doc/bus_plan_table.rst`` from this layout. Its
normalization bus came back to 1.0.1's wire length (60,562 um), which
eco-1's router had changed; the broadcast bus gains the snapshot's taps on
``bc_data[288]`` to ``bc_data[298]``.

Hand-off, view check and chip trial
-----------------------------------

In the same clone after sign-off, ``make handoff`` wrote 32 files from the
ECO top and the partition's run (manifest at ``ddd1456``, marked dirty by
the record and the bus plan table), ``make view-check`` found no optimistic
figure at either corner, and ``make chip-trial`` routed the abstract as in
eco-1:

.. code-block:: text

   0 figures where the view is optimistic
   0 figures where the view is optimistic
   ok    chip_trial: 603 nets routed, 90779 um of wire, 0 violations, 0 opens, 9 antenna violations, 0.5 s, peak 182 MB

Fill bound
----------

``make fill-bound`` at 1.2 and 1.5 times every capacitance, on this run's
netlists and parasitics, misses as in eco-1, on the same path
(``acc_addr[0]`` to ``result_data[2]``):

.. code-block:: text

   == fill bound x1.2
   FAIL  setup_func_slow              worst -0.085 ns, total -0.085 ns
   == fill bound x1.5
   FAIL  setup_func_slow              worst -2.099 ns, total -27.768 ns

Routing only the changed nets leaves that path as it was; the fix that
runs/eco-1 plans (the snapshot's logic kept at the input stage, the state
buffered towards node 0 and the new gates sized) is not made.

Before and after
----------------

================================= ======================= ======================= =======================
Figure                            1.0.1 (signoff-6/7)     1.1 ECO (eco-1)         1.1 ECO (eco-2)
================================= ======================= ======================= =======================
Cells added, removed, moved       n/a                     114, 0, 0               114, 0, 0
Cells resized                     n/a                     0                       0
Nets routed again (sign-off)      n/a                     322                     180
Nets routed again (DEF compare)   n/a                     321 (179 changed)       179 (179 changed)
Cell area, top                    245,764 um2             247,716 um2             247,711 um2
Setup, top, slow corner           +1.532 ns               +1.260 ns               +1.254 ns
Hold, top, fast corner            +0.057 ns               +0.058 ns               +0.054 ns
Flat setup / hold                 +0.668 / +0.075 ns      +0.668 / +0.075 ns      +0.668 / +0.075 ns
Power, top workload               57.327 mW               57.428 mW               57.440 mW
IR drop, top VDD                  2.07 mV (0.17%)         2.10 mV (0.18%)         2.11 mV (0.18%)
``clk`` insertion / spread        3.343 / 0.597 ns        3.348 / 0.601 ns        3.361 / 0.612 ns
``ring_clk`` insertion / spread   2.363 / 0.263 ns        2.363 / 0.262 ns        2.375 / 0.269 ns
Scan chain 0 / others             2,028 / unchanged       2,044 / unchanged       2,044 / unchanged
Fill bound x1.2 / x1.5            +0.324 / -0.362 ns      -0.080 / -2.090 ns      -0.085 / -2.099 ns
Top sign-off time                 n/a                     3 h 38 min              3 h 06 min
================================= ======================= ======================= =======================

The clock figures moved by 12 ps or less; this run did not trace where.
