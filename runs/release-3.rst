release-3: release 1.0.1, release bars, hand-off, view check, chip-level trial
==============================================================================

Release 1.0.1 is commit ``f6fa05c``. It differs from ``7e8bc6a``, whose
clean checkout passed ``make signoff`` at both levels (:doc:`signoff-6`),
only in the record that signoff-6 wrote, documents, the bus plan table that
the same run rewrote, and the table that ``make feed-currents`` now
writes (``scripts/feed_currents.py`` and its make target). No
input of a layout or of sign-off changed.

The runs below used a fresh clone of ``f6fa05c``, whose ``build/`` held a
copy of signoff-6's synthesis, layout and sign-off folders. ``make`` of
both levels' layouts found every stage up to date, and the final GDS are
signoff-6's:

.. code-block:: text

   2d3007fe1f5a4010628e4b94079e7fa48e638162d7baf425fd0bf46a9a6e98ba  xtc_part 6_final.gds
   4c99d9b16ce3c43889e5117662458d493ca0f6dd20fe475184b2e3bbabb8ca9b  xtc_top 6_final.gds

Release bars
------------

The top's release run read the partition's verdict from signoff-6's
partition run (``build/so_part``), the same partition layout.

.. code-block:: text

   signoff run signoff/xtc_top.toml --release -j 4 --out build/so_top_release
   PASS  antenna      1 of 1 items passed, 660 s
   PASS  electrical   19 of 19 items passed, 776 s
   PASS  slack        45 of 45 items passed, 777 s
   PASS  ir           2 of 2 items passed, 2977 s
   PASS  lvs          11 of 11 items passed, 3285 s
   PASS  drc          3 of 3 items passed, 4180 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: synth_cells=7157 die_area_um2=1.1813e+07 cell_area_um2=2.4576e+05
            power_mw=57.327 setup_slack_ns=1.5316 hold_slack_ns=0.057435
   SIGNOFF PASS xtc_top: 31 passed; not applicable: frozen, rebuilt, faults

It ran from 14:42 to 15:52. Its IR items are signoff-6's, from the strap
ends: ``drop/VDD 0.17267 % (at most 1.5), 2.07 mV`` and ``drop/VSS 0.16733
%, 2.01 mV``. Every recorded figure came out equal to the record.

.. code-block:: text

   signoff run signoff/xtc_part.toml --release -j 4 --out build/so_part_release
   PASS  slack        39 of 39 items passed, 318 s
   PASS  drc          3 of 3 items passed, 1038 s
   PASS  ir           2 of 2 items passed, 1166 s
   PASS  lvs          10 of 10 items passed, 1250 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=13.519 setup_slack_ns=0.66908 hold_slack_ns=0.075321
   SIGNOFF PASS xtc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

The partition's release run followed, from 15:52 to 16:16.

A release of over 10,000 cells leaves out the kit's extra DRC rules. On
these layouts they passed in both sign-off runs of :doc:`signoff-6`.

Hand-off, view check and chip-level trial
-----------------------------------------

``make handoff``, ``make view-check`` and ``make chip-trial`` ran in the
same clone on signoff-6's layouts and sign-off runs, beside the release
runs, with 3 threads each:

.. code-block:: text

   manifest: 32 files, commit f6fa05c (clean)
   ok    supply: 64 straps of xtc_top joined to the ring at both ends, 0 violations
   ok    chip_trial: 603 nets routed, 90779 um of wire, 0 violations, 0 opens, 9 antenna violations, 0.6 s, peak 178 MB

The view check found no figure where the top's timing view is optimistic
against flat timing of both levels (slack in ns, mode ``func``):

.. code-block:: text

   slow corner   Setup: View    Flat    Diff    Hold: View    Flat    Diff
   fft_*               1.156   1.173  -0.017        -2.541  -2.527  -0.014
   dmp_*               0.710   0.727  -0.017        -2.170  -2.157  -0.013
   ring_*              7.162  10.100  -2.938        -1.314  -1.296  -0.018
   scan_*             -1.229  -1.206  -0.023        -1.407  -1.394  -0.013
   0 figures where the view is optimistic

   fast corner
   fft_*               3.685   3.695  -0.010        -1.112  -1.102  -0.010
   dmp_*               3.536   3.546  -0.010        -0.903  -0.894  -0.009
   ring_*              9.844  10.930  -1.086        -0.618  -0.605  -0.014
   scan_*              2.775   2.787  -0.012        -0.688  -0.680  -0.008
   0 figures where the view is optimistic

In release 1.0 (:doc:`release-2`) the view read the scan ports' hold 56 ps
better than flat timing at the slow corner (+0.056) and 4 ps better at the
fast corner. It now reads it 13 ps and 8 ps worse, so the view is the
safer side everywhere, as :doc:`portnet-1` expected once each port's net
is held to its buffer.

The chip-level trial joined all 128 strap ends and routed the 603 signal
nets with no violation and no open. Its antenna report, counted and not
failed because the trial's chip ports have no driver, lists 9 nets over
the ratio of 200 (``fft_data`` bits 60, 103, 151, 152, 287, 293 and 296,
``ring_in_frame`` and ``scan_en``), against 65 in release 1.0. None of the
top's 326 inputs now has diffusion area inside the block: the router
needed no diode on the short pin nets, where in 1.0 it had put diodes on
158 long ones.

Fill bound
----------

``make fill-bound`` ran in the same clone on signoff-6's netlists and
parasitics, at two factors (slack in ns, slow corner unless given):

.. list-table::
   :header-rows: 1

   * - Capacitance
     - Setup
     - Hold, fast
     - Broadcast setup
     - Normalization setup
     - Returns setup
   * - as extracted (signoff-6)
     - +0.668
     - +0.075
     - +3.716
     - +5.353
     - +6.925
   * - x 1.2
     - +0.324
     - +0.086
     - +2.587
     - +4.519
     - +6.375
   * - x 1.5
     - -0.362 (total -18.621)
     - +0.076
     - +0.928
     - +3.271
     - +5.583

At 1.5 the check fails, as it did on release 1.0's layouts (-0.694 ns
there). That factor is a bound, not an estimate (see the integration
notes, *Fill and density*).
