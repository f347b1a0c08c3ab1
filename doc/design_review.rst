Design review
=============

The architecture plan was reviewed before design work by reviewers who had
only the requirements and the plan. Each finding below is a case that failed
on the plan as it then stood, with the fix that the plan and the
specification now carry and the test or run that covers it. A second round
(S1 to S4) came from a later reading of the plan and the requirements.

First round
-----------

==== ========= ================================================ ====================================== ==========================================
ID   Severity  Failing case                                     Fix                                    Covered by
==== ========= ================================================ ====================================== ==========================================
R1   serious   With four multipliers, tones at frames 0 and 8   The frame counter runs freely and      bench run ``test=gaps`` (back-to-back
               and an empty frame at 16: the early update's     marks every frame start; an update     tones, single empty frames, long gaps,
               write-back clashed with the next tone's read     always runs in the frame after its     coefficients checked through later
               on the single-port SRAM                          tone's, so every access has a fixed    outputs); the partition's assertion that
                                                                frame offset                           the SRAM never gets two requests
R2   serious   Symbols of one or two tones (5, 6, 5, 6): the    The top holds a repeated index at the  bench run ``test=repeat``, latency
               repeated tone waited inside the top for its      port, deciding from a registered copy  asserted on every tone, coefficients
               write-back, 30 cycles in all                     of the waiting index                   checked
R3   serious   A ring reset alone after an odd number of        Each reset is synchronized into the    bench runs ``test=core_reset``,
               accesses cleared the request toggle, and the     other clock; both ends of each         ``test=ring_reset``, ``test=both_resets``
               core took it as a new write of 0                 handshake clear while either reset is  (minimum length, every cycle of a
                                                                seen; error status while the core is   transfer, access right after release)
                                                                in reset; resets last 120 ns or more
R4   serious   A sink at 5.1 ns reads 5.36 ns with the late     Both clock targets are read with the   the insertion and skew script over both
               derate, and an SRAM at 4.4 ns against its        derates in; no planned SRAM skew       levels at the slow corner with derates
               register at 5.1 ns reads 0.88 ns of skew
R5   serious   Metal1, Metal5 and TopMetal2 are all             Vertical TopMetal1 straps in the band  the top's placed database in CI (supply
               horizontal, so the band's grid reached no cell   down to the rails, joined to Metal5    check) and ``signoff run --early``; grid
               rail                                             over the band SRAMs and to TopMetal2   and IR in the first full pass
R6   serious   With 6% more partition area the band fell to     The band never falls under 0.46 mm,    the floorplan script derives the outline;
               100 um beside a band SRAM, and with four         and partition and die are solved       the CI floorplan check holds band height
               multipliers it could not hold one                together from the measured area        and channels
R7   minor     With one multiplier a lane no cycle was left to  A shared error scaler per partition,   the model's bit-exact check on every
               form ``a * e``, and the next tone's              and each tone's normalization kept     sample of the workload run
               normalization overwrote the one the update used  with it until its update
R8   minor     The latency table ended at the output register,  Latency counts to the edge at which    bench latency measurement,
               one edge before the demapper takes the samples   the demapper takes the samples (17)    ``FIGURE latency_cycles``
R9   minor     A mid-cycle core reset cut an SRAM write and     The core reset is asserted only at a   bench run ``test=core_reset``: every
               dropped ``dmp_valid`` mid-cycle                  ``clk`` edge, so SRAM controls and     coefficient checked afterwards, port
                                                                port flops change just after an edge   signals checked against clock edges
R10  minor     A step written at a frame boundary was used by   Each lane captures step and pilot      bench run ``test=steps``, tone by tone
               the update of a tone accepted before it          point at acceptance, with the tone
R11  minor     The plan's 52% and sign-off's utilisation_pct    The plan names the cell-only figure    the utilization check in CI's floorplan
               (SRAMs included, about 80%) differ               as the target and records the other    check
R12  minor     The ring on Metal2 to Metal4 was blocked by the  The ring uses the bus layers, Metal5    the bus plan and the top's routed
               band SRAMs over 3.2 of 4.86 mm                   over band SRAMs, TopMetal1 across      database
==== ========= ================================================ ====================================== ==========================================

Second round
------------

==== ========= ================================================ ====================================== ==========================================
ID   Severity  Failing case                                     Fix                                    Covered by
==== ========= ================================================ ====================================== ==========================================
S1   serious   ``rst_n`` falls 3 ns before an edge while a      The core reset is synchronized on      bench run ``test=core_reset``, case with
               tone is offered: an asynchronous clear would     assertion as well as release, so every ``rst_n`` falling 3 ns before an edge
               take the input stage into reset while            register clears just after an edge and
               ``fft_ready`` is still high, and cut SRAM        the paths from the reset registers are
               controls mid-cycle                               timed
S2   serious   A ring reset after an odd number of accesses     The toggles cross through three flops  bench run ``test=ring_reset``, case with
               clears the request toggle; with equal            and the reset copy through two, so     an odd number of accesses ending in a
               synchronizers the core can see the toggle        the reset is always seen first; it     coefficient write
               before the reset and replay the last write       blocks new requests only
S3   serious   Tone 5 is accepted, the port idles, and tone 5   ``fft_ready`` rises only when the      bench run ``test=repeat``, case with the
               is offered again just before the next frame      registered copy holds a valid tone     tone offered just before a frame start
               start: accepted unchecked, its update is lost    that passed the check; a later tone
                                                                waits for the next frame start
S4   minor     After a core reset alone, the steps and pilot    A core reset sets the core's steps     bench run ``test=steps``, reads and
               points in force were not defined, and ring       and pilot points to 0, and ring reads  datapath after each reset alone
               reads could differ from what the core used       return the core's copies
==== ========= ================================================ ====================================== ==========================================
