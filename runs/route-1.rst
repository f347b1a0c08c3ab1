route-1: routing of both levels
===============================

Both levels were routed from the netlists of commit 1117600 with the clock
trees of :doc:`cts-1`. Slack in ns at the slow corner (hold at the fast
corner), TNS 0 everywhere unless given.

============= ======================= ===================== ================ ===================
Level         Placed WNS / hold       After tree            Global route     Final, extracted
============= ======================= ===================== ================ ===================
``xtc_part``  +0.737 / -0.64          +0.727 / +0.100       +0.856 / +0.078  +0.726 / +0.073
``xtc_top``   -0.164 (TNS -0.42)      +0.659 / +0.102       +1.155 / +0.117  +1.773 / +0.039
              / -0.31
============= ======================= ===================== ================ ===================

Neither level had global-route overflow on real tracks (7 and 1,444 gcell
edges over the adjusted capacity, all within the raw tracks), and the router
finished with 0 violations and 0 antenna faults at both levels. The
partition's standard-cell area is 386,683 um2, 49.9% of its free core, and
the top's 251,381 um2 with 2,010 antenna diodes at the partition
boundaries.

Three faults decided the run:

- The top's first detailed route stopped with 1,897 pins of the partition
  without access (DRT-0073): the routed abstract of the partition covers its
  own pins with obstruction. A 5 um edge-detail abstract left two Metal4
  spacing faults. The fix cuts each signal pin out of the obstruction by the
  layer's spacing (``flow/scripts/pin_access.py``): 0 violations.
- Sign-off's capacitance check failed on long band nets left on
  ``sg13g2_buf_1`` at up to 351 fF against 300 fF. Extraction of the dense
  band read 0.20 to 0.24 fF/um on Metal3 and Metal5, where the estimates used
  0.18 and 0.086. With 0.22 fF/um in the top's estimates
  (``flow/scripts/top_rc.tcl``) all 19 nets pass. A wire-length bound of
  750 um made it worse (31 pins up to 410 fF, 2,231 more buffers) and was
  dropped.
- Partition scan chain 1 ended on the first stage of the core reset copy
  through an inverter, which sign-off's crossing check failed. The stitch
  now looks back through gates.
