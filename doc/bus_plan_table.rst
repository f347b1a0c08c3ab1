.. Written by scripts/bus_plan.tcl (make bus-plan) from the routed top and the flat
   timing log; not edited by hand.

.. list-table::
   :header-rows: 1

   * - Bus
     - Partition pins
     - Layers (share of wire)
     - Wire um
     - Repeaters
     - Stations
     - Worst flat setup ns
     - Worst flat hold ns
   * - broadcast
     - 1204
     - Metal2 6%, Metal3 22%, Metal4 24%, Metal5 45%, TopMetal1 3%
     - 1286584
     - 1121
     - 0
     - 3.704
     - 0.262
   * - normalization
     - 60
     - Metal2 3%, Metal3 25%, Metal4 30%, Metal5 38%, TopMetal1 4%
     - 60562
     - 53
     - 0
     - 5.280
     - 0.365
   * - return
     - 516
     - Metal2 4%, Metal3 19%, Metal4 22%, Metal5 53%, TopMetal1 3%
     - 398530
     - 244
     - 0
     - 6.904
     - 0.091
   * - ring
     - 72
     - Metal2 2%, Metal3 27%, Metal4 17%, Metal5 52%, TopMetal1 2%
     - 74933
     - 50
     - 0
     - 31.170
     - 0.528

Each partition abstract has 475 signal pins.
