place-1: first placement of both levels
=======================================

Both levels were placed on the designed floorplan from the netlists of the
project's synthesis script (RTL of commit ee13e4f), with scan flops swapped
in after the floorplan and the chains stitched by location after a first
global placement.

=============== ============ ============ ================== ===============
Level           WNS ns       TNS ns       Utilization        Placer overflow
=============== ============ ============ ================== ===============
``xtc_part``    +0.663       0            48.3% (79.2% with  0.099
                                          SRAMs)
``xtc_top``     -0.398       -0.398       16.9% of band and  0.099
                                          channels
=============== ============ ============ ================== ===============

The top's one failing path ran from an error SRAM's read data through the
lane and partition multiplexer into the ring node's result register, which
is the path the plan forbids (read data is registered at the SRAM pins with
no logic in between). The RTL now registers each error SRAM's output at its
pins and selects the ring's word a cycle later (commit de85228).

The partition also went through a trial clock tree and routing: 0 router
violations, setup +1.11 ns at global route and hold +0.09 ns after repair,
but a clock skew of 1.34 ns after the tree against the 0.7 ns target. Global
routing of the top was over the adjusted capacity in the strips beside the
band SRAMs, all within the raw tracks. Both are for the next runs.
