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
     - Metal2 6%, Metal3 23%, Metal4 26%, Metal5 43%, TopMetal1 3%
     - 1243814
     - 1063
     - 0
     - 4.320
     - 0.217
   * - normalization
     - 60
     - Metal2 4%, Metal3 19%, Metal4 30%, Metal5 44%, TopMetal1 3%
     - 60039
     - 51
     - 0
     - 5.229
     - 0.298
   * - return
     - 516
     - Metal2 3%, Metal3 15%, Metal4 24%, Metal5 54%, TopMetal1 3%
     - 420412
     - 277
     - 0
     - 6.657
     - 0.201
   * - ring
     - 72
     - Metal2 2%, Metal3 21%, Metal4 16%, Metal5 58%, TopMetal1 3%
     - 74833
     - 49
     - 0
     - 31.010
     - 0.554

Each partition abstract has 475 signal pins.
