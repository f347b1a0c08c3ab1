density-2: sign-off's density rules on the top with active and metal fill
==========================================================================

``make signoff-density`` (sign-off with ``decks.density = true``, from
``signoff/xtc_top_density.toml``, ``--only drc``) ran on the top's merged GDS
of a clean build of commit ``10f5e9e``, byte for byte the layout of
:doc:`signoff-4`. That GDS holds the four partitions' own fill as well as the
top's. The fill is the router's metal fill and then our own tiled fill
(``flow/scripts/layout_fill.py``) of Activ, Metal1 to TopMetal2, which adds
Activ outside every cell outline, metal in the SRAM keep-outs and across
the band, and Metal5 and TopMetal1 over the SRAMs.

From the density report of the kit's deck, as sign-off ran it:

.. code-block:: text

   Activ      Density % = 32.35%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 19.47%  [Min = 15.00%]
   Metal1     Density % = 36.32%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 36.01%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 37.31%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 42.31%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 40.56%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 34.79%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % = 36.25%  [Min = 25.00%,  Max = 70.00%]
   KLayout DRC run for density table completed in 2453.48 seconds

.. list-table:: The top against :doc:`density-1` (router's metal fill only)
   :header-rows: 1

   * - Layer
     - Minimum
     - density-1
     - density-2
   * - Activ
     - 35%
     - 30.62%
     - 32.35%
   * - Metal1
     - 35%
     - 32.72%
     - 36.32%
   * - Metal2
     - 35%
     - 32.02%
     - 36.01%
   * - Metal3
     - 35%
     - 34.59%
     - 37.31%
   * - Metal4
     - 35%
     - 38.84%
     - 42.31%
   * - Metal5
     - 35%
     - 37.56%
     - 40.56%
   * - TopMetal1
     - 25%
     - 34.40%
     - 34.79%
   * - TopMetal2
     - 25%
     - 36.10%
     - 36.25%
   * - Windows under 25% (Metal1 to Metal5)
     - 0
     - 20
     - 0

The only marker of the density rules is ``AFil.g``, Activ's global minimum:
every 800 um window rule (``M1Fil.h`` to ``M5Fil.h`` and the others) passes,
and Metal1 to Metal3 now pass their global minima. The run's DRC check fails on ``AFil.g`` alone: the kit's main
and extra rules pass on the same GDS, fill included.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 7627 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (2430.36, 1215.18) in xtc_top
   SIGNOFF FAIL xtc_top_density (not signed off): 0 passed; failed: drc

Why Activ stays under 35%: the rows are full of cells, and the cells that
fill their gaps carry no Activ. No device layer may go over a cell, so the
fill has room only in the SRAM and partition keep-outs and the die margins,
where it adds 7,571 shapes at the top and 2,774 in each partition (Activ
31.50% to 33.0% in the partition by our own measure). The global rule
counts over the whole chip, so the chip's fill must add what is missing,
about 2.7 points over this block's 11.8 mm2 (0.31 mm2 of Activ). The
density rules stay off in ``signoff/xtc_top.toml`` with that reason beside
them.

Sign-off's extraction reads the database, which holds no fill, so the timed
parasitics leave all fill out. ``make fill-bound`` bounds its effect:
with every capacitance raised by half, the band buses keep
+1.86 ns of setup or more and hold improves, but setup inside the partition
goes to -0.69 ns; with a fifth more it stays at +0.40 ns (:doc:`release-1`).

Not checked: the partition's GDS alone, whose TopMetal2 belongs to the top
(its density is judged within the top's GDS above).
