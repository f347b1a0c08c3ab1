density-3: sign-off's density rules on the top of release 1.0.1
===============================================================

``make signoff-density`` (``signoff/xtc_top_density.toml``, ``--only drc``,
6 threads) ran in the clean clone of ``f6fa05c`` of :doc:`release-3`, on
signoff-6's top GDS (``4c99d9b1...``), which holds the four partitions and
the fill of both levels. It ran from 16:16 to 19:04, beside the top's
sign-off of :doc:`signoff-7`. The layout differs from that of
:doc:`density-2` by the two error SRAMs moved 40 um in from the die's west
and east edges (:doc:`antenna-1`), the SRAM pin buffers (:doc:`slew-1`) and
the partition's held port nets.

From the density report of the kit's deck, as sign-off ran it:

.. code-block:: text

   Activ      Density % = 32.35%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 19.46%  [Min = 15.00%]
   Metal1     Density % = 36.33%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 36.03%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 37.29%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 42.50%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 40.21%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 35.00%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % = 36.25%  [Min = 25.00%,  Max = 70.00%]
   KLayout DRC run for density table completed in 2769.79 seconds

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 10075 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (2430.36, 1215.18) in xtc_top
   SIGNOFF FAIL xtc_top_density (not signed off): 0 passed; failed: drc

As in density-2, ``AFil.g`` (Activ's global minimum) is the only marker:
every 800 um window rule of Metal1 to Metal5 (``M1Fil.h`` to ``M5Fil.h``)
and every other global minimum passes. The figures moved by at most 0.35
points from density-2. Activ stays at 32.35%, for the reason that
density-2 gives, and is left to the chip's fill.
