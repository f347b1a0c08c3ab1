Runs
====

One row per run that decided something. Slack figures are at the slow corner
with the 5% derates and 0.35 ns of setup uncertainty unless the record says
otherwise. Area is the placed standard-cell area without fill. Each run has a
short record beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS ns
     - TNS ns
     - Hold ns
     - Overflow
     - DRC
     - Area um2
     - Record
   * - syn-1
     - 05ad43f
     - xtc_part
     - synthesis, ``NUM_CMUL`` 2 and 4
     - +0.05 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 310,017 (2)
     - :doc:`syn-1`
   * - place-1
     - ee13e4f
     - xtc_part
     - global and detailed placement
     - +0.663
     - 0
     - n/a
     - 0.099 (placer)
     - n/a
     - see record
     - :doc:`place-1`
   * - place-1
     - ee13e4f
     - xtc_top
     - global and detailed placement
     - -0.398
     - -0.398
     - n/a
     - 0.099 (placer)
     - n/a
     - see record
     - :doc:`place-1`
   * - cts-1
     - 1117600
     - both
     - clock trees
     - +0.727 (part), +0.659 (top)
     - 0
     - +0.100, +0.102
     - n/a
     - n/a
     - see record
     - :doc:`cts-1`
   * - route-1
     - 1117600
     - both
     - routed, GDS, views
     - +0.726 (part), +1.773 (top)
     - 0
     - +0.073, +0.039
     - 0 on real tracks
     - 0 router
     - 386,683 (part), 251,381 (top)
     - :doc:`route-1`
   * - signoff-1
     - 1117600
     - both
     - sign-off
     - +0.613 (part), +1.683 (top)
     - 0
     - +0.058, +0.025
     - n/a
     - 0 (both)
     - 386,683 (part)
     - :doc:`signoff-1`
   * - signoff-2
     - 360dbca
     - both
     - ``make signoff`` from a clean checkout
     - +0.613 (part), +1.683 (top)
     - 0
     - +0.058, +0.025
     - n/a
     - 0 (both)
     - 386,683 (part)
     - :doc:`signoff-2`
   * - density-1
     - 360dbca, 742275e
     - both
     - density rules, without and with metal fill
     - n/a
     - n/a
     - n/a
     - n/a
     - 20 band windows (top, filled)
     - n/a
     - :doc:`density-1`
   * - signoff-3
     - 742275e
     - both
     - ``make signoff`` with metal fill from a clean checkout
     - +0.613 (part), +1.683 (top)
     - 0
     - +0.058, +0.025
     - n/a
     - 0 (both)
     - 386,683 (part)
     - :doc:`signoff-3`
   * - portbuf-1
     - 4e91d5c, 4c20843
     - xtc_top
     - port buffers through placement, views changed in the fifth digit
     - +0.87 (global route)
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`portbuf-1`
   * - signoff-4
     - 10f5e9e
     - both
     - ``make signoff`` from a clean checkout; top's sign-off killed (memory)
     - +0.703 (part)
     - 0
     - +0.080 (part)
     - n/a
     - 0 (part)
     - 389,642 (part)
     - :doc:`signoff-4`
   * - density-2
     - 10f5e9e
     - xtc_top
     - sign-off's density rules with active and metal fill
     - n/a
     - n/a
     - n/a
     - n/a
     - AFil.g only; 0 windows under
     - n/a
     - :doc:`density-2`
   * - release-1
     - 14551d3
     - both
     - release bars from a clean checkout, hand-off, view check
     - +0.703 (part), +1.330 (top), +0.702 flat
     - 0
     - +0.080, +0.072, +0.072 flat
     - n/a
     - 0 (both)
     - 389,642 (part), 246,165 (top)
     - :doc:`release-1`
   * - signoff-5
     - 05ec2d8
     - both
     - ``make signoff`` from a clean checkout, nothing beside it
     - +0.703 (part), +1.330 (top), +0.702 flat
     - 0
     - +0.080, +0.072, +0.072 flat
     - n/a
     - 0 (both, extra rules included)
     - 389,642 (part), 246,165 (top)
     - :doc:`signoff-5`
   * - release-2
     - 4aeca5e
     - both
     - release 1.0: release bars, hand-off, view check, chip-level trial
     - +0.703 (part), +1.330 (top)
     - 0
     - +0.080, +0.072
     - 0 (chip trial)
     - 0 (both)
     - 389,642 (part), 246,165 (top)
     - :doc:`release-2`
   * - portnet-1
     - see record
     - both
     - the nets from the pins to the port buffers held through repair
     - +0.757 (part), +1.694 (top), flow's finish report
     - 0
     - +0.088, +0.048, flow's finish report
     - n/a
     - n/a
     - n/a
     - :doc:`portnet-1`
   * - antenna-1
     - 3166a3f and see record
     - xtc_top
     - the held port nets fail the antenna rule; SRAMs moved off the west and east edges
     - +1.604 before, +1.524 after (sign-off slack check)
     - 0
     - +0.026 before, +0.058 after
     - n/a
     - antenna: 125 nets before, 0 after
     - n/a
     - :doc:`antenna-1`
   * - slew-1
     - 65f2836 and see record
     - xtc_top
     - SRAM 3's read enable over its slew limit; SRAM inputs buffered at the pin
     - +1.524 before, +1.532 after (sign-off slack check)
     - 0
     - +0.058 before, +0.057 after
     - n/a
     - n/a
     - n/a
     - :doc:`slew-1`
   * - signoff-6
     - 7e8bc6a
     - both
     - ``make signoff`` from a clean checkout (``--record``)
     - +0.669 (part), +1.532 (top), +0.668 flat
     - 0
     - +0.075, +0.057, +0.075 flat
     - n/a
     - 0 (both, extra rules included)
     - 389,548 (part), 245,764 (top)
     - :doc:`signoff-6`
   * - release-3
     - f6fa05c
     - both
     - release 1.0.1: release bars, hand-off, view check, chip-level trial, fill bound
     - +0.669 (part), +1.532 (top)
     - 0
     - +0.075, +0.057
     - 0 (chip trial)
     - 0 (both)
     - 389,548 (part), 245,764 (top)
     - :doc:`release-3`
   * - density-3
     - f6fa05c
     - xtc_top
     - sign-off's density rules on the layouts of release 1.0.1
     - n/a
     - n/a
     - n/a
     - n/a
     - AFil.g only; 0 windows under
     - n/a
     - :doc:`density-3`
   * - signoff-7
     - f6fa05c
     - both
     - ``make signoff`` of release 1.0.1 from a clean checkout, record judged
     - +0.669 (part), +1.532 (top), +0.668 flat
     - 0
     - +0.075, +0.057, +0.075 flat
     - n/a
     - 0 (both, extra rules included)
     - 389,548 (part), 245,764 (top)
     - :doc:`signoff-7`
   * - eco-1
     - 28126e3
     - xtc_top
     - release 1.1: the snapshot ECO on 1.0.1's routed top, its full sign-off (goals failed, see record), own checks, hand-off, view check, chip trial, fill bound
     - +1.260 (top), +0.668 flat
     - 0
     - +0.058, +0.075 flat
     - 0 (chip trial)
     - 0 (extra rules included)
     - 247,716 (top)
     - :doc:`eco-1`
   * - eco-2
     - ddd1456
     - both
     - release 1.1: the ECO with only its changed nets routed again, the top's full sign-off (SIGNOFF PASS, recorded), the partition's release bars, own checks, hand-off, view check, chip trial, fill bound, clean rebuild of all three GDS
     - +1.254 (top), +0.668 flat
     - 0
     - +0.054, +0.075 flat
     - 0 (chip trial)
     - 0 (extra rules included)
     - 247,711 (top)
     - :doc:`eco-2`
   * - release-4
     - 46d5aec
     - xtc_top
     - release 1.1: release bars of the ECO top on eco-2's layouts
     - +1.254 (top)
     - 0
     - +0.054 (top)
     - n/a
     - 0
     - 247,711 (top)
     - :doc:`release-4`
   * - eco-3
     - d680622
     - both
     - ``make signoff`` end to end from a clean checkout: the ECO with the STATUS gates kept at node 0, both levels signed off with ``--record``, own checks, hand-off, view check, chip trial, fill bound
     - +0.669 (part), +1.295 (top), +0.668 flat
     - 0
     - +0.075, +0.036, +0.049 flat
     - 0 (chip trial)
     - 0 (both, extra rules included)
     - 389,548 (part), 247,756 (top)
     - :doc:`eco-3`
   * - eco-4
     - 9b9c0ad
     - both
     - ``make signoff`` end to end from a clean checkout: the snapshot's clear request ahead of a tone's move, ring writes with four multipliers, the frozen outline; both levels signed off with ``--record``, own checks, hand-off, view check, chip trial, fill bound
     - +0.669 (part), +1.366 (top), +0.668 flat
     - 0
     - +0.075, +0.056, +0.075 flat
     - 0 (chip trial)
     - 0 (both, extra rules included)
     - 389,548 (part), 247,776 (top)
     - :doc:`eco-4`
   * - release-5
     - 5e67186
     - both
     - release 1.1.1: release bars of both levels on eco-4's layouts
     - +0.669 (part), +1.366 (top)
     - 0
     - +0.075, +0.056
     - n/a
     - 0
     - 389,548 (part), 247,776 (top)
     - :doc:`release-5`
   * - density-4
     - 660b528
     - xtc_top
     - sign-off's density rules on the ECO top of release 1.1.1 (eco-4's layouts)
     - n/a
     - n/a
     - n/a
     - n/a
     - AFil.g only; 0 windows under
     - n/a
     - :doc:`density-4`
   * - bench-base-1
     - 011d4e9
     - xtc_top
     - ``make eco-bench-base``: the testbench in ``tb/`` as it stands, in 1.0.1's nine runs, on release 1.1.1's RTL and eco-4's ECO netlist
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`bench-base-1`
