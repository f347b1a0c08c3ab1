signoff-4: closure run, make signoff from a clean checkout of 10f5e9e
======================================================================

``make signoff PNR_CORES=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit ``10f5e9e`` with an empty home folder and ``build/`` linked to an
empty folder under ``/var/cache``. It synthesized both levels, built them
to GDS with the port buffers held through placement, the top's slew margin
and the active and metal fill, signed off the partition and then the top,
and ran ``make checks`` on sign-off's netlists and parasitics. A second
clean build of the same commit, and a third of ``14551d3`` (the record
only, :doc:`release-1`), gave the same final databases and GDS, byte for
byte. The partition passed; the top's sign-off was killed by the kernel
when the machine ran out of memory, so this run gives no verdict for the
top (see below).

What it fixed
-------------

- Port buffers (:doc:`portbuf-1`): every signal port of the top meets its
  own buffer, and the scan outputs of the partition are stitched without a
  second driver.
- Slew: an error SRAM's read enable came out 14 ps over its 0.38 ns limit
  at the fast corner on a working-tree build; with the top's 20% slew margin
  no pin is over (electrical, 19 of 19 items).
- Density: the band windows, see :doc:`density-2`.
- The locked limits now hold the die area goals of both levels, and both
  pass.

Sign-off
--------

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 782 s
   PASS  drc          3 of 3 items passed, 3494 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=21365 cell_area_um2=3.8964e+05 wire_length_um=1.6915e+06
            power_mw=13.525 setup_slack_ns=0.70298 hold_slack_ns=0.079894
   SIGNOFF PASS xtc_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS  slack        45 of 45 items passed, 413 s
   PASS  power        4 of 4 items passed, 539 s
   PASS  rtl          7 of 7 items passed, 900 s
   PASS  ir           2 of 2 items passed, 938 s
   /bin/bash: line 5: 26885 Killed   signoff run signoff/xtc_top.toml -j 8 --record --out build/so_top

The top's run had passed 24 checks (everything but ``mutants``,
``routing``, ``drc``, ``lvs``, ``levels``, ``goals`` and ``record``) when it
was killed. At that time three sign-off runs of the top shared the machine's
47 GB: this one, the release run of :doc:`release-1` and the density run of
:doc:`density-2`. ``make signoff`` reported a peak of 34.6 GB for its own
process tree, so a top's sign-off needs about 30 GB and two of them can't
run side by side here. The release run of the same layout, alone after
this one was killed, passed every check (:doc:`release-1`).

Own checks
----------

``make checks`` then ran with the top's sign-off folder incomplete, so its
timing figures came from the nominal extraction; all nine steps passed,
among them the antenna check on the filled top GDS (no marker) and the
floorplan check with the scan chains of both levels. The timing steps were
run again on the sign-off parasitics of :doc:`release-1`, whose layouts are
the same files.

Not run or not checked
----------------------

- The top's full sign-off in this run (killed, above). The top's SIGNOFF
  PASS comes from the release run of the same layout.
- ``make handoff`` and ``make fill-bound`` failed here for want of the top's
  sign-off folder; they ran in :doc:`release-1`.
- The figures of ``runs/signoff.csv`` were written by this run for the
  partition and by sign-off's figure checks (``--record --only``) on a third
  clean build for both levels, and committed as ``14551d3``.
