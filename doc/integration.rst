Integration notes
=================

Bariloche-XTC fills the slot between the FFT cluster on its west side and
the demapper on its east side. This page lists what the chip top must do
around the block. The ports and the ring are described in :doc:`interface`.

Release 1.1
-----------

Release 1.1 adds the error snapshot of :doc:`spec` (*Error snapshot*) by an
ECO on the routed top of release 1.0.1. Nothing changes at the pins: the
ports, pin shapes and order, the outline, the supply straps and the
partitions are those of 1.0.1, and sign-off's frozen check holds them. For
the chip's software the change is in node 0's registers:

=================== ========================================================
Register            Release 1.1
=================== ========================================================
CONTROL (0x0001)    bit 1 arms a snapshot, bit 2 with bit 1 clear releases
                    it; bit 0 clears as before, and a write of 0x3 clears and
                    arms
STATUS (0x0002)     bits 2:1 give the state: 0 off, 1 armed, 2 capturing,
                    3 held; bit 0 is clearing as before
ERRORS              in state off every sync symbol is written, as in 1.0.1;
                    after an arm, one whole sync symbol, then nothing
=================== ========================================================

Software written for 1.0.1, which writes CONTROL with 1 and reads only
STATUS bit 0, sees no change. To read one symbol's errors, write 0x3 (or
0x2 to keep the other words), read STATUS until it shows 3, read ERRORS,
read STATUS once more and take the words only if it still shows 3, then arm
again or write 0x4 to release. A core reset returns the block to off.

The ECO adds 16 registers to scan chain 0 (2,044 flops, 2,028 in 1.0.1);
the other chains are unchanged. Release 1.1.1 keeps the pins, registers and
chains of release 1.1 and changes only the outcome of a clear-only CONTROL
write whose clearing starts at the return edge of a sync symbol's first tone (see
:doc:`interface`, *Where requests meet*). The timing views and the abstract of
release 1.1 come from the ECO top's layout and its sign-off run.

Placement and pins
------------------

The block is a 2:1 rectangle with the long side east-west. The FFT link
(``fft_*``) is on the west edge, the demapper link (``dmp_*``) on the east
edge, and the clocks, resets, ring and scan pins sit on the south edge near
its centre. No pin is on the north edge. The 559 pins on the west and east
edges are on Metal3, and the 44 on the south edge alternate between Metal2
and Metal4. Every pin lies on the 0.48 um by 0.42 um track grid of the
block's origin, so the chip places the origin on that grid. The supplies
are TopMetal2 straps across the die.

The abstract closes every layer from Metal1 to TopMetal2 over the whole
block, apart from a cut around each pin. Its Metal1 obstruction reaches the
block's edge, so cells of the chip need a halo of a few microns around it.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS`` at 1.2 V. Its pins are
TopMetal2 straps that run east-west across the die (x = 0.96 to 4,859.52
um), 2.20 um wide, 32 of each rail at a pitch of 75.60 um. ``VSS`` and
``VDD`` alternate every 37.80 um, the lowest ``VSS`` strap at y = 12.5 um
and the lowest ``VDD`` strap at y = 50.3 um. Inside, TopMetal1 straps take
the supply down to the band's cell rails, and each partition joins the
straps through its own TopMetal1 pins.

TopMetal2 is the kit's top metal, so the chip's grid can only join the
straps at their ends, 0.96 um inside the west edge and 1.20 um inside the
east edge. The abstract opens the TopMetal2 obstruction at each strap end,
from the die edge over the strap's first 2.2 um, with 2 um of spacing
around it. Nothing else of the block lies on TopMetal2 within 3 um of the
edge or of a strap. A ring beside the block, with TopMetal1 on its east and
west sides, and a TopMetal2 stub from the ring to each strap end is enough.
``make chip-trial`` builds exactly that around the abstract (see *Chip-level
trial*).

Sign-off measures the static drop at the typical corner (1.20 V, 25 C) in
the sustained workload (8 lines, every tone at full rate), in which the
whole block takes 57.3 mW, or 47.8 mA in each rail. The top is fed where
a chip can feed it, at the centre of each strap's end square, 64 points a
rail (``signoff/xtc_top_power.toml``, written by ``make power-sources``). The
partition keeps sign-off's default feed over its TopMetal1 pins, since the
top's TopMetal2 straps cross those pins every 75.6 um and join them there.

=================== =========================== ============= ==============
Level               Feed                        Drop          Share of the
                                                              3% budget
=================== =========================== ============= ==============
``xtc_part``        its TopMetal1 pins          0.58 mV,      1.5%
                                                0.048%
``xtc_top``         both ends of each TopMetal2 2.07 mV,      1.5%
                    strap                       0.17%
=================== =========================== ============= ==============

These are the worse rail of each level (``VSS`` in the partition, ``VDD`` at
the top, where ``VSS`` drops 2.01 mV). Each strap end carries 0.17 to 1.87 mA.
The straps over the middle of the partitions draw the most (1.3 to 1.9 mA
an end), and those over the band 0.17 to 0.29 mA. The table below gives each
end (run signoff-6, ``make feed-currents``). The block's shares leave
nearly all of the 3% to the chip's grid and bumps,
which feed the strap ends and are not counted above.

.. include:: feed_currents_table.rst

Sign-off does not judge current density. ``make checks`` compares every
segment and via of both levels' supply grids, with the currents of the same
IR runs, with the DC limit of its layer in the technology LEF (mA per um of
width, or per cut). Nothing comes near a limit. The worst shares in run
signoff-6 are:

========= ============ ============ =========================================
Layer     Limit        Worst share  Where
========= ============ ============ =========================================
Metal1    1 mA/um      10.3%, 9.0%  a cell's supply pin in both levels
Via1-4    0.4 mA/cut   1.3%, 1.1%   the via stacks on the cell rails
Metal4    2 mA/um      0.2%, 0.8%   SRAM supply pins
Metal5    2 mA/um      0.2%, 0.7%   straps over the SRAMs
TopVia1   1.4 mA/cut   1.0%, 1.7%   TopMetal1 to Metal5
TopMetal1 15 mA/um     0.0%, 5.0%   the partitions' pins, at the top
TopVia2   10 mA/cut    n/a, 6.9%    a strap over a partition pin
TopMetal2 16 mA/um     n/a, 5.3%    a strap near its east end
========= ============ ============ =========================================

Each share is given for the partition first, then the top.

The worst Metal1 segments run through a cell's own supply pin, where the
solver injects that cell's current. A level's own feed layer reads almost
no current in its own run (the partition's TopMetal1), and the partition's
pins carry their share in the top's run instead.

Clocks
------

``clk`` must be balanced against the FFT cluster and the demapper. All three
blocks reach their registers at most 5.1 ns after their clock pin at the
slow corner with derates, so the chip's tree delivers the same edge to the
three clock pins. ``ring_clk`` (25 MHz) is asynchronous to ``clk``. In scan
shift both clocks run at 20 MHz.

The table gives the clock arrival at the registers behind each port group,
measured from the rising edge at the block's clock pin, across both levels
with the final parasitics and the derates of the constraints (early derate
for the earliest, late for the latest). The chip's tree should place the
FFT cluster's and the demapper's launch and capture registers near the mean
of ``fft_*`` and ``dmp_*``. Figures are from ``make clock-arrival`` in
the closure run signoff-6 under ``runs/``.

.. list-table:: Clock arrival in ns after the rising edge at the clock pin
   :header-rows: 1

   * - Ports
     - Clock
     - Registers
     - Slow earliest
     - Slow mean
     - Slow latest
     - Fast earliest
     - Fast mean
     - Fast latest
   * - ``fft_*``
     - ``clk``
     - 317
     - 1.934
     - 2.988
     - 3.219
     - 0.784
     - 1.227
     - 1.303
   * - ``dmp_*``
     - ``clk``
     - 270
     - 2.031
     - 2.971
     - 3.158
     - 0.825
     - 1.213
     - 1.289
   * - ``ring_*``
     - ``ring_clk``
     - 90
     - 2.101
     - 2.217
     - 2.336
     - 0.864
     - 0.915
     - 0.968
   * - ``scan_*``
     - ``clk``
     - 10
     - 2.840
     - 3.067
     - 3.264
     - 1.170
     - 1.241
     - 1.306
   * - ``scan_*``
     - ``ring_clk``
     - 10
     - 2.108
     - 2.232
     - 2.363
     - 0.871
     - 0.932
     - 0.998

Port timing
-----------

============================= ============================================
Ports                         Budget outside the block (slow corner)
============================= ============================================
``fft_valid``, ``fft_data``   arrive 4.6 ns after the clock edge
``fft_ready``                 needed 5.7 ns before the next edge
``dmp_valid``, ``dmp_data``   needed 5.7 ns before the next edge
``dmp_ready``                 arrives 5.7 ns after the clock edge
``ring_*``                    20 ns each way on ``ring_clk``
``scan_in``, ``scan_out``     20 ns each way in scan shift
============================= ============================================

Budgets count from the mean clock arrival at the block's port registers.
Every port is registered inside the block, so no path runs from an input
port to an output port.

Resets
------

``rst_n`` and ``ring_rst_n`` may be asserted and released at any time, but
each must stay low for at least 120 ns. The block synchronizes both, so they
need no timing relation to the clocks. A tone taken at the first two
``clk`` edges after ``rst_n`` falls is dropped with the tones in flight.
After them the block accepts none until the first frame start after the
reset (with ``test_mode``, none from the fall). A core reset also sets every
step and pilot point to 0, so software writes them again after it. A ring
reset alone leaves the datapath running.

Bring-up
--------

The SRAMs hold random values at power-up. After reset, software starts
clearing with a CONTROL write to each partition and to node 0, waits for
STATUS bit 0 to fall at each, then writes the steps and pilot points. Until
the clearing has ended the cancelled samples are meaningless.

Test
----

``test_mode`` bypasses the two reset synchronizers, so the resets come
straight from the pins. ``scan_en`` selects shift on every scan flop and
opens every clock gate. For scan shift and capture the tester holds
``test_mode`` at 1, drives ``rst_n`` and ``ring_rst_n`` high, and clocks
``clk`` and ``ring_clk`` at up to 20 MHz. In functional use ``scan_en`` and
``test_mode`` are tied to 0, and the functional constraints assume so.

There are ten scan chains, one per clock in the top and in each partition.
Each chain shifts on the rising edge of its clock. The lengths below were
traced in the final netlists of the ECO top and shifted through in the
simulator by ``make scan-shift`` (every ECO run, last eco-4). Release 1.0.1
had 2,028 flops in chain 0 and the same lengths elsewhere.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Level
     - Clock
     - Flops
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``xtc_top``
     - ``clk``
     - 2,044
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - ``xtc_top``
     - ``ring_clk``
     - 96
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - ``u_part0``
     - ``clk``
     - 2,581
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - ``u_part0``
     - ``ring_clk``
     - 85
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - ``u_part1``
     - ``clk``
     - 2,581
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - ``u_part1``
     - ``ring_clk``
     - 85
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``u_part2``
     - ``clk``
     - 2,581
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``u_part2``
     - ``ring_clk``
     - 85
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``u_part3``
     - ``clk``
     - 2,581
   * - 9
     - ``scan_in[9]``, ``scan_out[9]``
     - ``u_part3``
     - ``ring_clk``
     - 85

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff`` from
the last layouts and their sign-off runs, after ``make signoff``. It fails
when a view can't be written, when a Liberty view lacks a port of the
netlist, when the top's LEF lacks its TopMetal2 supply pins, or when a layout
differs from the one that sign-off judged. ``manifest.json`` lists every file
with its size, SHA-256, the stage or sign-off run it comes from, and the
commit and state of the tree it was built from. In the names below,
``LEVEL`` is ``xtc_part`` or ``xtc_top``.

================================== ==============================================
File                               Contents
================================== ==============================================
``LEVEL.gds``                      layout with metal fill; the top's holds the
                                   partition's layout
``LEVEL.lef``                      abstract: signal pins, supply pins
                                   (TopMetal1 in the partition, TopMetal2 in the
                                   top) and every used layer closed around them
``LEVEL_CORNER.lib``               timing view at ``slow``, ``typ`` or ``fast``
``LEVEL.v``, ``LEVEL.pg.v``        routed netlist, without and with supplies
``LEVEL_CORNER.spef``              parasitics from sign-off's extraction
``LEVEL_MODE_CORNER.sdc``          constraints of ``func`` or ``shift`` as
                                   sign-off read them at that corner
================================== ==============================================

The top's SPEF holds the top's own nets, and each partition in it is a black
box whose nets end at its pins. To time the top flat, read ``xtc_part_CORNER.spef``
under each of ``u_part0`` to ``u_part3`` (``read_spef -path``), then the top's
file. The partition's extraction names four scan nets with bare brackets
(``scan_in[0]_scan``). A reader that looks them up as bus bits under a path
misses them, so escape those brackets in a copy, as ``scripts/flat_design.tcl``
does.

Each timing view is written in a session with one corner loaded, from
sign-off's netlists and parasitics of that corner (at the top, the partitions'
too), and from the level's layout constraints without their driving cells.
In those constraints ``scan_en`` and ``test_mode`` are free, so the views also
hold the scan paths and the resets' paths through the test-mode bypass. The
constraint files count the port budgets from the mean clock arrival at the
registers. Sign-off resolves that arrival to the register nearest the mean at
each corner, so the SDC files name that register as the reference pin, and
differ by corner in that name alone.

``make view-check`` times the top's view in a wrapper with the functional
constraints and compares each port group with flat timing of both levels, at
the slow and the fast corner. The wrapper has no registers to take a mean
arrival from, so both sides count the budgets from the clock pin there. Inputs
then read short of hold, and outputs short of setup, by about the clock
insertion delay. The difference between the two sides is what the check
measures.

On the build of release 1.0.1 the view is pessimistic against flat timing
in every port group at both corners, and the check reports 0 figures where
the view is optimistic (run release-3):

.. code-block:: text

   slow corner   Setup: View    Flat    Diff    Hold: View    Flat    Diff
   fft_*               1.156   1.173  -0.017        -2.541  -2.527  -0.014
   dmp_*               0.710   0.727  -0.017        -2.170  -2.157  -0.013
   ring_*              7.162  10.100  -2.938        -1.314  -1.296  -0.018
   scan_*             -1.229  -1.206  -0.023        -1.407  -1.394  -0.013

   fast corner
   fft_*               3.685   3.695  -0.010        -1.112  -1.102  -0.010
   dmp_*               3.536   3.546  -0.010        -0.903  -0.894  -0.009
   ring_*              9.844  10.930  -1.086        -0.618  -0.605  -0.014
   scan_*              2.775   2.787  -0.012        -0.688  -0.680  -0.008

Release 1.0's view read hold 56 ps better than flat timing at ``scan_*``
(slow corner; 4 ps at the fast corner). There the timing repair after the
clock tree had removed the buffer at ``scan_in[0]``, so the port drove a
buffer 1.26 mm away over 0.27 pF, which a view can only hold as a lumped
pin capacitance (run portnet-1). Since 1.0.1 the net from each port to its
buffer is held through timing repair, and the buffers stand within 42 um of
the west and east pins (run antenna-1), so the scan ports' hold now reads
13 ps (slow) and 8 ps (fast) pessimistic. The ``ring_*`` setup figures
differ by 1.1 to 2.9 ns because the view, written with ``test_mode`` free,
also holds the resets' bypass paths.

Fill and density
----------------

Both levels carry fill in their GDS alone, in each level's own top cell, so
the databases, netlists and parasitics are those of the routed design
without fill. The router's fill (OpenROAD's ``density_fill``) goes in first,
then a fill of our own in 200 um tiles (``flow/scripts/layout_fill.py``)
adds Activ and more metal where room is left:

================= ========================================================
Layer             Where the fill goes
================= ========================================================
Activ             outside every cell outline, 1.5 um clear (SRAM and
                  partition keep-outs, the die margins)
Metal1 to Metal4  everywhere but over the SRAMs, 0.5 um (Metal1 1.0 um)
                  clear of drawn metal
Metal5, TopMetal1 also over the SRAMs, whose layout draws only Metal1 to
                  Metal4; at the top not over the partitions
TopMetal2         the top only, over the partitions too
================= ========================================================

The partition has no TopMetal2, which belongs to the top's grid, so density
is judged on the top's GDS, which holds the four partitions.

Sign-off's extraction reads the database and leaves all fill out. The fill
keeps at least 0.5 um from every wire, and a floating fill shape couples a
wire to its neighbours through its own capacitance, so it adds far less
than its area suggests. As a bound, ``make fill-bound`` times both levels
flat with every capacitance raised by half: setup across both levels
then falls from +0.668 ns to -0.362 ns (total -18.6 ns), while the band
buses keep +0.93 ns (broadcast), +3.27 ns (normalization) and +5.58 ns
(returns) at the slow corner, and hold at the fast corner stays at
+0.076 ns. With a fifth more capacitance, a more likely figure for
floating fill at these distances, setup stays at +0.324 ns and the
broadcast at +2.59 ns (run release-3).

The kit's density rules, run by sign-off on the top's GDS
(``make signoff-density``, run density-4 on the ECO top of release 1.1.1),
give these global densities:

.. list-table::
   :header-rows: 1

   * - Layer
     - Minimum
     - Top with fill
   * - Activ
     - 35%
     - 32.35%
   * - GatPoly
     - 15%
     - 19.46%
   * - Metal1 to Metal3
     - 35%
     - 36.33%, 36.05%, 37.28%
   * - Metal4, Metal5
     - 35%
     - 42.51%, 40.21%
   * - TopMetal1, TopMetal2
     - 25%
     - 35.01%, 36.25%

Every 800 um window passes on every metal. Only Activ's global minimum is
missed: the rows are full of cells, and the cells that fill their gaps carry
no Activ, while no fill may go over a cell. That rule counts over the whole
chip, so the chip's own active fill must make up about 2.7 points over this
block's area (0.31 mm2 of Activ), for example in its pad ring and in the
space between blocks. The density rules stay off in the top's sign-off for
that reason alone.

Chip-level trial
----------------

``make chip-trial`` (after ``make handoff``) places the top's abstract
at the centre of a die with 150 um of margin, builds a 10 um ``VDD`` and
``VSS`` ring 20 um from the block with TopMetal2 stubs to both ends of
every strap, and routes one chip pin to each of the 603 signal pins with
the same tracks and layer settings as the top's flow. It fails when a strap
end is not joined to the ring, when global routing overflows, when the
router or its checker finds a violation, or when a net is left open. On
the build of release 1.0.1 all 128 strap ends were joined and the 603 nets
routed with 0 violations and 0 opens (run release-3).

Without the cuts at the strap ends, each of the 64 straps gives one short
against the TopMetal2 obstruction, which is how the trial first failed.
With the router's antenna repair on, its diodes land against the block's
west edge and short to its Metal1 obstruction, which is why the chip needs
the halo above.

Antennas
--------

The partitions' abstracts carry no antenna areas, so the top's router
cannot see a net that crosses a partition's edge. The top places an
antenna diode beside each partition input and each gate that a partition
drives, and ``make antenna`` runs the kit's antenna rules on the top's
merged GDS with a diode counted only at the metal levels that join it; it
found no marker. A chip top that joins this block to its neighbours on
long wires should do the same at its level.

The top's abstract carries antenna areas on every signal pin: the gate
area and the largest ratio inside the block on inputs, the diffusion area
on outputs. Since 1.0.1 none of the 326 inputs has diffusion area inside
the block: each input's net inside is a short wire to its port buffer and
needs no diode (in 1.0, 158 inputs had diffusion area, from the router's
diodes on their long pin nets). In
the chip-level trial, whose ports have no driver, 9 nets broke the
cumulative ratio of 200 on their chip wire (``fft_data`` bits 60, 103, 151,
152, 287, 293 and 296, ``ring_in_frame`` and ``scan_en``; 65 nets in 1.0),
so the chip's antenna repair must run on the nets into this block
(run release-3).

Open items
----------

- Activ stays under its global density minimum (32.35% against 35%), which
  the chip's fill must make up (see *Fill and density*).
- Sign-off's parasitics leave the fill out; ``make fill-bound`` gives the
  bound above.

