Integration notes
=================

Bariloche-XTC fills the slot between the FFT cluster on its west side and
the demapper on its east side. This page lists what the chip top must do
around the block. The ports and the ring are described in :doc:`interface`.

Placement and pins
------------------

The block is a 2:1 rectangle with the long side east-west. The FFT link
(``fft_*``) is on the west edge, the demapper link (``dmp_*``) on the east
edge, and the clocks, resets, ring and scan pins sit on the south edge near
its centre. No pin is on the north edge. Signal pins are on the block's own
routing layers up to TopMetal1, and the supplies are TopMetal2 straps across
the die.

Clocks
------

``clk`` must be balanced against the FFT cluster and the demapper. All three
blocks reach their registers at most 5.1 ns after their clock pin at the
slow corner with derates, so the chip's tree delivers the same edge to the
three clock pins. ``ring_clk`` (25 MHz) is asynchronous to ``clk``. In scan
shift both clocks run at 20 MHz.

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
need no timing relation to the clocks. While ``rst_n`` is low the block
accepts no tone, and tones already accepted are dropped. A core reset also
sets every step and pilot point to 0, so software writes them again after
it. A ring reset alone leaves the datapath running.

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
opens every clock gate. There are ten scan chains, one per clock in the top
and in each partition (see :doc:`interface`).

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

Fill and density
----------------

Both levels carry metal fill, written by the finishing stage into the DEF
and the GDS: Metal1 to Metal5 and TopMetal1 inside each partition, and
Metal1 to TopMetal2 in the top's band and channels and over the
partitions on TopMetal2. Fill keeps 1 um from each level's outline on the
lower metals and 3 um on the top metals, so a partition's fill stays clear
of the top's wires along its edge. There is no active or poly fill: the
rows are full of cells, and the fill cells carry no Activ.

The kit's density rules (``make density``) then pass every 800 um window
rule in the partition. At the top, 20 windows stay a little under the 25%
window minimum (20.1% to 25.0%, on Metal1 to Metal5), all of them over the
band, where the four error SRAMs and their keep-outs cover the lower
metals. Activ, Metal1 and Metal2, and at the top Metal3, stay under their
global minimum of 35% (the top: 30.6%, 32.7%, 32.0% and 34.6%); those
rules count over the whole chip, and the chip's own fill, with active fill
where the kit asks for it, must bring them into range. The 20 band windows
are open in this block. The
figures of both levels are in the run record density-1 under ``runs/``.

Antennas
--------

The partitions' abstracts carry no antenna areas, so the top's router
cannot see a net that crosses a partition's edge. The top places an
antenna diode beside each partition input and each gate that a partition
drives, and ``make antenna`` runs the kit's antenna rules on the top's
merged GDS with a diode counted only at the metal levels that join it; it
found no marker. A chip top that joins this block to its neighbours on
long wires should do the same at its level.
