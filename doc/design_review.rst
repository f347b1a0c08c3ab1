Design review
=============

The review findings below were raised on the architecture plan, from the
requirements and the plan alone, before design work. Each is a case that
failed on the plan as it then stood, with the fix that the plan and the
specification now carry and the test or run that covers it. A second round
(S1 to S4) came from a later reading of the plan and the requirements. A
third round (T1 to T9) covers the error snapshot of release 1.1. Its cases
were worked from the snapshot's requirements and the changed specification,
against them and the RTL of 1.0.1, before the snapshot's RTL was written.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - With four multipliers, tones at frames 0 and 8 and an empty frame at 16: the early update's write-back clashed with the next tone's read on the single-port SRAM
     - The frame counter runs freely and marks every frame start; an update always runs in the frame after its tone's, so every access has a fixed frame offset
     - bench run ``test=frames`` (back-to-back tones, single empty frames, long gaps, coefficients checked through later outputs); the partition's assertion that the SRAM never gets two requests
   * - R2
     - serious
     - Symbols of one or two tones (5, 6, 5, 6): the repeated tone waited inside the top for its write-back, 30 cycles in all
     - The top holds a repeated index at the port, deciding from a registered copy of the waiting index
     - bench run ``test=short``, latency asserted on every tone, coefficients checked
   * - R3
     - serious
     - A ring reset alone after an odd number of accesses cleared the request toggle, and the core took it as a new write of 0
     - Each reset is synchronized into the other clock; both ends of each handshake clear while either reset is seen; error status while the core is in reset; resets last 120 ns or more
     - bench runs ``test=reset_core``, ``test=reset_ring``, ``test=reset_both`` (minimum length, every cycle of a transfer, access right after release)
   * - R4
     - serious
     - A sink at 5.1 ns reads 5.36 ns with the late derate, and an SRAM at 4.4 ns against its register at 5.1 ns reads 0.88 ns of skew
     - Both clock targets are read with the derates in; no planned SRAM skew
     - the insertion and skew script over both levels at the slow corner with derates
   * - R5
     - serious
     - Metal1, Metal5 and TopMetal2 are all horizontal, so the band's grid reached no cell rail
     - Vertical TopMetal1 straps in the band down to the rails, joined to Metal5 over the band SRAMs and to TopMetal2
     - the top's placed database in CI (supply check) and ``signoff run --early``; grid and IR in the first full pass
   * - R6
     - serious
     - With 6% more partition area the band fell to 100 um beside a band SRAM, and with four multipliers it could not hold one
     - The band never falls under 0.46 mm, and partition and die are solved together from the measured area
     - the outline derived at RTL freeze is fixed in the partition's configuration, and sign-off's die area goals of both levels hold it to the row; the CI floorplan check holds band height and channels
   * - R7
     - minor
     - With one multiplier a lane no cycle was left to form ``a * e``, and the next tone's normalization overwrote the one the update used
     - A shared error scaler per partition, and each tone's normalization kept with it until its update
     - the model's bit-exact check on every sample of every run, bench run ``test=workload`` at full rate
   * - R8
     - minor
     - The latency table ended at the output register, one edge before the demapper takes the samples
     - Latency counts to the edge at which the demapper takes the samples (17)
     - bench latency measurement on every tone, ``FIGURE latency_cycles`` of bench run ``test=workload``
   * - R9
     - minor
     - A mid-cycle core reset cut an SRAM write and dropped ``dmp_valid`` mid-cycle
     - The core reset is asserted only at a ``clk`` edge, so SRAM controls and port flops change just after an edge
     - bench run ``test=reset_core``: every coefficient checked afterwards, port signals checked against clock edges
   * - R10
     - minor
     - A step written at a frame boundary was used by the update of a tone accepted before it
     - Each lane captures step and pilot point at acceptance, with the tone
     - bench run ``test=live_regs``, tone by tone
   * - R11
     - minor
     - The plan's 52% and sign-off's utilisation_pct (SRAMs included, about 80%) differ
     - The plan names the cell-only figure as the target and records the other
     - the utilization check in CI's floorplan check
   * - R12
     - minor
     - The ring on Metal2 to Metal4 was blocked by the band SRAMs over 3.2 of 4.86 mm
     - The ring uses the bus layers, Metal5 over band SRAMs, TopMetal1 across
     - the bus plan and the top's routed database

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - ``rst_n`` falls 3 ns before an edge while a tone is offered: an asynchronous clear would take the input stage into reset while ``fft_ready`` is still high, and cut SRAM controls mid-cycle
     - The core reset is synchronized on assertion as well as release, so every register clears just after an edge and the paths from the reset registers are timed
     - bench runs ``test=reset_core`` and ``test=reset_both``, case with ``rst_n`` falling 3 ns before an edge
   * - S2
     - serious
     - A ring reset after an odd number of accesses clears the request toggle; with equal synchronizers the core can see the toggle before the reset and replay the last write
     - The toggles cross through three flops and the reset copy through two, so the reset is always seen first; it blocks new requests only
     - bench run ``test=reset_ring``, case with an odd number of accesses ending in a coefficient write
   * - S3
     - serious
     - Tone 5 is accepted, the port idles, and tone 5 is offered again just before the next frame start: accepted unchecked, its update is lost
     - ``fft_ready`` rises only when the registered copy holds a valid tone that passed the check; a later tone waits for the next frame start
     - bench run ``test=short``, case with the tone offered just before a frame start
   * - S4
     - minor
     - After a core reset alone, the steps and pilot points in force were not defined, and ring reads could differ from what the core used
     - A core reset sets the core's steps and pilot points to 0, and ring reads return the core's copies
     - bench runs ``test=reset_core`` (reads of 0 and tones checked after a core reset alone) and ``test=reset_ring`` (values kept after a ring reset alone)

Third round: error snapshot
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - serious
     - Armed, and a release takes effect at the return edge of a sync symbol's first tone: the tone's own move to capturing and the release both claim the state
     - The tone is judged, and written or not, in the state before the edge; the state after the edge is the one the request sets (arm, then release, then a clearing, before any tone's move in every state)
     - Not visible at the ports. Bench run ``test=snapshot`` tries every edge of the arm's window for the tones judged in it and fails if the outcome depends on the edge; ``test=snapshot_meet`` moves a clear-only write until its clearing starts at a sync symbol's first return edge, found from the words written; sign-off's equivalence carries the RTL's priority to the ECO netlist
   * - T2
     - serious
     - "The edge at which the core takes the write" and "the edge that starts a clearing" are one ``clk`` edge apart, and neither is visible at a port
     - One edge, the one that starts a clearing, and a port-level window for it: from the write packet's status byte entering node 0 to the fetch that answers ok
     - Bench runs ``test=snapshot`` and ``test=snapshot_meet``: every STATUS and ERRORS read is checked against the model over its own window
   * - T3
     - serious
     - A core reset in mid sync symbol, then an arm: the first tone after the reset (tone 500) starts a symbol, tones 500 to 1023 are captured and STATUS shows held while words 0 to 499 are older
     - The symbol that starts at the first tone after a core reset is never captured
     - Bench run ``test=snapshot_resets``; a copy of the RTL that captures it fails there (STATUS 2, expected 1)
   * - T4
     - serious
     - A write of 0x3, or a clear while capturing: the clearing zeroes captured words ahead of its pointer while STATUS still ends held
     - A clearing started while capturing returns the state to armed, and a sync symbol whose first tone is seen while clearing runs is not captured
     - Bench run ``test=snapshot_meet`` (clear while armed, capturing and held, writes of 0x3, 0x5, 0x6 and 0x7); copies of the RTL without either rule fail there
   * - T5
     - serious
     - The read time assumed a fetch right behind its read finds it finished; it always finds it busy, and the ring's node count did not appear
     - The derivation counts the read's completion (6 to 7 ``ring_clk`` cycles after its status byte) and the ring latency of 6 cycles through five registers: 21 to 28 cycles a word, 6.9 ms to 9.2 ms for the 8,192 words
     - Bench run ``test=ring``: ERRORS reads with the fetch 0 to 7 idle cycles behind, with the nodes idle and with sync tones written at full rate, where the fetch must return busy at 0 and ok from 5; every timed packet must come back after 6 cycles; runs of 24 words must take 21 cycles a word with 5 idle cycles and 28 when each packet waits for the reply before it
   * - T6
     - minor
     - The row "CONTROL write during clearing restarts it" contradicts "arm or release during clearing: clearing runs on"
     - The first row now reads "CONTROL write with bit 0 set"
     - Bench run ``test=snapshot_meet``: an arm and a release during clearing, which must end about 1,025 cycles after the first write
   * - T7
     - minor
     - "A symbol that starts after the arm" counted from acceptance in one place and from the return edge in another, 14 edges apart
     - A symbol counts as starting after an arm when its first tone is seen, at its return edge, after the arm takes effect
     - Bench runs ``test=snapshot`` and ``test=snapshot_meet``: the model judges every tone at its return edge
   * - T8
     - minor
     - A core reset between the packets of a read in held returns the state to off with no error status, and the words read then mix two symbols
     - The host reads STATUS once more after the last word; the words form one snapshot only if it still shows held and no fetch returned 0x03
     - Bench run ``test=snapshot_resets``: STATUS reads off after a core reset in each state, and sync symbols are written again
   * - T9
     - minor
     - Sync symbol 0 to 99 followed by sync symbol 200 to 299 counts as one symbol, and a sync symbol without tone 1023 shows capturing until the next tone
     - Both are stated as the rule: symbols of one kind sent back to back must not continue each other's rising indexes, and such a symbol ends when the next symbol's first tone is seen
     - Bench run ``test=snapshot`` (back-to-back sync symbols, symbols ending at tone 1023, a sync symbol followed by data, and sync symbols 0 to 99 then 200 to 299, which must both be written, show capturing, turn held at the next data tone and then stay unchanged)

