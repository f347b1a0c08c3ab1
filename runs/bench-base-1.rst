bench-base-1: the testbench in tb/ in 1.0.1's nine runs, on eco-4's layouts
===========================================================================

``make eco-bench-base`` ran in a clean clone of ``011d4e9``, with the
build folder of run :doc:`eco-4`, at 05:04 UTC. Its ``tb/xtc_tb.sv`` is
the testbench as it stands (last changed in ``ce6f0f2``): every fetch's
data bytes checked, and stored errors at a core reset held to the
write-back rule, with ``test=reset_core`` and ``test=reset_both`` ending in
13 sync tones, each followed by a core reset placed around its error write.
The RTL is release 1.1.1's (the patches of ``eco/`` applied under
``build/eco/src``). Gate simulation took the ECO top's netlist that
sign-off exported from eco-4's routed DEF (GDS ``53eb53d4...``) and the
patched RTL synthesized in eco-4.

.. code-block:: text

   206dd9a440e5b9f23c2c023309bb2187574970647dbb1639636cb482e1970ba4  tb/xtc_tb.sv
   cc844b772b702a92ad6e54176f9a306f95d23539b095c5e5e29f99e5608f5ce1  tb/xtc_model.sv

.. code-block:: text

   signoff run signoff/xtc_top_snapshot.toml -D design_file=eco/design_1_0_1_bench.json --only lock,design,bench,gatesim \
     --out build/so_eco_bench_base
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        13 of 13 items passed, 17 s
   PASS  gatesim      18 of 18 items passed, 36 s
   figures: bench_symbol_cycles=14339 bench_latency_cycles=17
   SIGNOFF PARTIAL xtc_top_snapshot (not signed off): 4 passed; not run: coverage, mutants, ...

Each of the nine runs passed on the RTL and, in gate simulation, on the
synthesized and the final netlist from seeds 1, 2 and 3 and from all ones.
A partial run signs nothing off; the top's sign-off of record is eco-4's.
