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
