eco-1: the error snapshot carried onto 1.0.1's routed top
=========================================================

Release 1.1 adds the error snapshot of the specification (*Error snapshot*)
without building the top again. ``make pnr-top-eco`` copies release
1.0.1's routed top (``base/6_final.odb``, GDS ``4c99d9b1...``) into the top's
flow variant ``eco`` and runs ``flow/scripts/eco_snapshot.tcl`` on it. The
snapshot module is synthesized alone (83 cells, 14 registers) and its cells
come in under ``u_snapshot``. A list of 26 hand gates in the script decodes
CONTROL and STATUS at node 0, brings back node 0's write-data registers for
bits 1 and 2, which had no load in 1.0.1 and were swept by synthesis, and
makes the two splices:

- the error memories' write strobe, the one NAND3 that takes the sync bit,
  the last tone's valid flag and the frame position (``_04447_``), now
  passes a NAND2B with the snapshot's ``write_allowed`` before its load;
- bits 1 and 2 of the read data into node 0's result register (``_04290_``,
  ``_04314_``) pass an A21O that adds the state when STATUS is read.

The script finds every object by query from register names and the cell
functions around them, and stops if a query finds other than one object.

We ran it in a clean clone of ``28126e3`` on a copy of the layouts of
``main`` (the partition and 1.0.1's top, whose stamps matched, so make
built neither again), with ``signoff/xtc_top_snapshot.toml`` then run in
full with ``--record``. The ECO stage took a minute and a half, and its GDS
is the same as the one built in the working tree
(``5fc4f2114487686da927df0006d5e2834d3e31c5bd41e3149ba606da70e95d27``).

Placement, clock, scan and routing
----------------------------------

Each new cell starts at the mean of the cells that drive or load its old
signals and of the new cells it shares a net with, and the detailed placer
then moves it into free sites with every old cell locked. The band is full
around the snapshot's inputs, so 14 cells landed more than 12 rows away,
the farthest 104 um (``DPL-9537``). Every new pin joins the nearest copy of
its signal, through buffers and inverter pairs, that has a free load, so
that no net goes over the kit's fanout limit of 8. One enable of node 0's
write data had no copy with a free load; a new buffer took one load off the
nearest copy and drives it and the new pin.

The new registers join leaves of the ``clk`` tree. Leaves with a free load
within 60 um were too few, and a first ECO that took leaves up to 400 um
away left a clock slew of 199 ps at the typical corner (limit 150). Each
register beyond reach now gets a copy of the nearest leaf buffer on that
buffer's input, so it arrives with its neighbours: four such leaves, one of
which copies another new one.

.. code-block:: text

   [INFO FLW-0156] ECO: eco_clock_leaf_1, a sg13g2_buf_2 beside u_snapshot.state\[0\]$_DFFE_PP0P_, copies clkbuf_leaf_24_clk
   [INFO FLW-0156] ECO: eco_clock_leaf_2, a sg13g2_buf_4 beside u_snapshot.seen_tone\[0\]$_DFFE_PP0P_, copies clkbuf_leaf_16_clk
   [INFO FLW-0156] ECO: eco_clock_leaf_3, a sg13g2_buf_8 beside u_snapshot.seen_tone\[8\]$_DFFE_PP0P_, copies clkbuf_leaf_12_clk
   [INFO FLW-0156] ECO: eco_clock_leaf_4, a sg13g2_buf_8 beside u_snapshot.seen_valid$_DFFE_PP0P_, copies eco_clock_leaf_3
   [INFO FLW-0155] ECO: eco_copy_1 takes _10803_/B1 off net8297
   [INFO FLW-0153] ECO: 16 registers join the chain after u_frame_counter.frame_pos\[3\], before u_frame_counter.frame_pos\[0\]$_DFF_PP0_
   [INFO FLW-0154] ECO: 179 nets to route again, 114 new cells

The 16 new registers join scan chain 0 between two neighbouring registers
of ``clk``, in the order of a nearest-neighbour walk, so chain 0 grows from
2,028 to 2,044 flops. The script destroys the wires of the 179 nets whose
pins changed, routes them globally in incremental mode and then in detail;
the detailed router finished in 4 s with no violation and no antenna
violation. Fill cells go back into the rows, and the finishing stage adds
metal fill and writes the GDS as for the other levels.

A first ECO left the brackets of new names unescaped, unlike the names that
the netlist reader had given 1.0.1's cells, and sign-off's extraction then
found 55 nets with partial parasitics. The script now escapes them.

Sign-off
--------

``signoff run signoff/xtc_top_snapshot.toml -j 8 --record`` ran on the ECO
top from 21:52 to 01:30, with the partition's sign-off of signoff-7 (the
same GDS and RTL) in ``build/so_part`` as its macro report. The partition's
sign-off ran again beside it with ``--record`` (``-j 4``) and gave SIGNOFF
PASS with signoff-7's figures, so its record did not change. Every check
of the top passed but ``goals``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 454 s
   PASS  frozen       7 of 7 items passed, 662 s
   PASS  slack        45 of 45 items passed, 667 s
   PASS  gatesim      24 of 24 items passed, 1069 s
   PASS  clocks       16 of 16 items passed, 1083 s
   PASS  routing      6 of 6 items passed, 3604 s
   PASS  ir           2 of 2 items passed, 3628 s
   PASS  lvs          11 of 11 items passed, 3991 s
   PASS  drc          3 of 3 items passed, 13110 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  goals        6 of 8 items passed, 0 s
           fail cells_added: 114 (at most 110)
           fail nets_rerouted: 322 (at most 230)
   figures: ... power_mw=57.428 setup_slack_ns=1.2597 hold_slack_ns=0.058118
   SIGNOFF FAIL xtc_top_snapshot (not signed off): 30 passed; failed: goals; not applicable: rebuilt, faults, record

Both ceilings had been set from a trial ECO before the clock leaves came
in. The ceiling on added cells missed the four leaf buffers, and is now 114
with that reason. The ceiling on rerouted nets stood for the trial's 219:
the 180 changed nets and 39 neighbours. With the clock leaves and escaped
names the router moved 143 nets besides the 179 changed ones, which the
issue's rule (only the changed nets routed again) does not allow. Its
ceiling is now the 179 changed nets, and ``signoff/pending`` lists the
miss. A run of ``frozen`` and ``goals`` alone with the corrected
configuration, on the same layout, passed ``cells_added`` and failed only
``nets_rerouted`` as open:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 67 s
           fail nets_rerouted: 322 (at most 179) [open: the detailed router moved 143 nets beside the 179 ...]

The worst setup path is new: ``acc_addr[0]`` to bit 2 of node 0's result
register, +1.260 ns (see below). Hold is 1.0.1's port path, +0.058 ns.

Own checks
----------

``make checks`` on sign-off's netlists and parasitics:

.. code-block:: text

   ok    setup_func_slow              worst 0.668 ns, total 0.000 ns
   ok    hold_func_fast               worst 0.075 ns, total 0.000 ns
   ok    clk_insertion            latest late 3.348 ns at u_part0/u_coef_memory.read_word[161]$_DFF_P_/CLK (limit 5.1)
   ok    clk_spread               0.601 ns, from earliest early 2.746 ns at u_output_buffer.write_index[0]$_DFFE_PP0P_/CLK (limit 0.7)
   ok    ring_clk_insertion       latest late 2.363 ns at u_part3/u_ring_node.ring_out_frame$_DFF_PN0_/CLK (limit 5.1)
   ok    ring_clk_spread          0.262 ns, from earliest early 2.101 ns at u_registers.u_node.held_wdata[29]$_DFFE_PP_/CLK (limit 0.7)
   ok    scan_chain_0  2044 flops in top, from scan_in[0] to scan_out[0]
   SCAN SHIFT PASS
   FOUR-STATE PASS
   antenna check of xtc_top: 28 rules, 0 markers
   current density of VDD, VSS: 314639 segments, worst 10.3% of the limit (VSS Metal1), 0 over the limit   (xtc_part)
   current density of VDD, VSS: 319488 segments, worst 9.0% of the limit (VSS Metal1), 0 over the limit    (xtc_top)
   current density case: the check failed on currents 20 times the partition's, as it must
   11 passed, 0 failed

The four-state run used the patched RTL and the ECO netlist. The bus plan
rewrote ``doc/bus_plan_table.rst`` from the ECO top. The checks ended at
01:59.

Hand-off, view check and chip trial
-----------------------------------

In the same clone, ``make handoff`` wrote 32 files from the ECO top and the
partition's new sign-off run (manifest at ``28126e3``, marked dirty by the
two records), ``make view-check`` found 0 optimistic figures at the slow
and the fast corner, and ``make chip-trial`` routed the abstract with the
same result as 1.0.1:

.. code-block:: text

   0 figures where the view is optimistic
   0 figures where the view is optimistic
   ok    chip_trial: 603 nets routed, 90779 um of wire, 0 violations, 0 opens, 9 antenna violations, 0.7 s, peak 181 MB

Before and after
----------------

================================= ======================= =======================
Figure                            1.0.1 (signoff-6/7)     1.1 ECO (eco-1)
================================= ======================= =======================
Cells added, removed, moved       n/a                     114, 0, 0
Cells resized                     n/a                     0
Nets routed again                 n/a                     322 (179 changed)
Cell area, top                    245,764 um2             247,716 um2
Setup, top, slow corner           +1.532 ns               +1.260 ns
Hold, top, fast corner            +0.057 ns               +0.058 ns
Flat setup / hold                 +0.668 / +0.075 ns      +0.668 / +0.075 ns
Power, top workload               57.327 mW               57.428 mW
IR drop, top VDD                  2.07 mV (0.17%)         2.10 mV (0.18%)
``clk`` insertion / spread        3.343 / 0.597 ns        3.348 / 0.601 ns
``ring_clk`` insertion / spread   2.363 / 0.263 ns        2.363 / 0.262 ns
Scan chain 0 / others             2,028 / unchanged       2,044 / unchanged
Fill bound x1.2 / x1.5            +0.324 / -0.362 ns      -0.080 / -2.090 ns
================================= ======================= =======================

1.0.1 rebuilt from this tree
----------------------------

The ECO reads 1.0.1's routed top, which make still builds from the
unchanged RTL, constraints and scripts. In a clean clone of ``ed6c835`` on
the partition's build alone, ``make synth-top`` and ``make pnr-top-finish
PNR_CORES=8`` built the top from its RTL to GDS in under two minutes, and
its GDS is release 1.0.1's:

.. code-block:: text

   4c99d9b16ce3c43889e5117662458d493ca0f6dd20fe475184b2e3bbabb8ca9b  build/pnr/xtc_top/results/ihp-sg13g2/xtc_top/base/6_final.gds
   2d3007fe1f5a4010628e4b94079e7fa48e638162d7baf425fd0bf46a9a6e98ba  build/pnr/xtc_part/results/ihp-sg13g2/xtc_part/base/6_final.gds

Fill bound: the new STATUS read path
------------------------------------

Sign-off's extraction leaves fill out, so ``make fill-bound`` times both
levels flat again with every capacitance raised (run in the same clone on
eco-1's netlists and parasitics). Release 1.0.1 kept +0.324 ns at 1.2 times
the capacitance and missed by 0.362 ns at 1.5 times (release-3). The ECO top
misses at both:

.. code-block:: text

   == fill bound x1.2
   FAIL  setup_func_slow              worst -0.080 ns, total -0.080 ns
   ok    bc_setup_func_slow           2.585 ns, u_input_stage.bc_data[153]$_DFF_P_/Q to u_part1/tone_samples[153]$_DFF_P_/D
   == fill bound x1.5
   FAIL  setup_func_slow              worst -2.090 ns, total -23.156 ns
   ok    bc_setup_func_slow           0.925 ns, u_input_stage.bc_data[153]$_DFF_P_/Q to u_part1/tone_samples[153]$_DFF_P_/D

The path is the new one into bit 2 of node 0's result register, from
``acc_addr[0]`` through the four partitions' read-data selection. Its last
gate of 1.0.1, a NAND4 (``_09338_``), drove the result register's AOI22
beside it; the ECO placed the A21O that adds the state 440 um west, at the
mean of its loads and of the state registers, so the NAND4 now drives
119 fF with a slew of 2.17 ns. At nominal capacitance this path is the
top's worst, +1.260 ns, against +1.532 ns for 1.0.1's worst.

Two trials in a scratch build, not committed, show that placement alone
does not mend it. With the A21Os and the write-strobe gate held at their
splice points, the STATUS path left the worst paths, but the snapshot's comparator,
pulled east by the state registers, left the path from ``bc_data[288]``
through ``write_allowed`` and the strobe to ``clear_address[8]`` at
-0.261 ns at nominal capacitance; with only the A21Os held, that path was
at -0.371 ns. The next ECO keeps the snapshot's logic at the input stage,
buffers the state towards node 0, places the A21Os at the result register
and sizes the new gates on both paths, repairing only the changed nets.
