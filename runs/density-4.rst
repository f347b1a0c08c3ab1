density-4: sign-off's density rules on the ECO top of release 1.1.1
===================================================================

``make signoff-density`` (``signoff/xtc_top_snapshot_density.toml``,
``--only drc``, 8 threads) ran on the layouts of :doc:`eco-4` in its build
folder, from a checkout of ``660b528``, whose sign-off configuration, RTL
and layout scripts are those of ``9b9c0ad``. The top's GDS
(``53eb53d4...``, the ECO top of release 1.1.1) holds the four partitions
and the fill of both levels. It ran from 02:04 to 04:04, 7,191 s for the
DRC, with 9.1 GB of memory at its peak.

From the density report of the kit's deck, as sign-off ran it:

.. code-block:: text

   Activ      Density % = 32.35%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 19.46%  [Min = 15.00%]
   Metal1     Density % = 36.33%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 36.05%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 37.28%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 42.51%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 40.21%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 35.01%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % = 36.25%  [Min = 25.00%,  Max = 70.00%]
   KLayout DRC run for density table completed in 1658.6 seconds

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 7191 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (2430.36, 1215.18) in xtc_top
   SIGNOFF FAIL xtc_top_snapshot_density (not signed off): 0 passed; failed: drc

As on the top of release 1.0.1 (:doc:`density-3`), ``AFil.g`` (Activ's
global minimum) is the only marker: every 800 um window rule of Metal1 to
Metal5 (``M1Fil.h`` to ``M5Fil.h``) and every other global minimum
passes. The ECO's 124 cells and 187 rerouted nets moved no figure by more
than 0.02 points. Activ stays at 32.35%, for the reason that
:doc:`density-2` gives, and is left to the chip's fill.
