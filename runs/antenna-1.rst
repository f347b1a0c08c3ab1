antenna-1: the held port nets at the west and east pins break the antenna rule
==============================================================================

A clean ``make signoff`` of ``3166a3f`` failed the top on ``antenna`` (and on
``record``, since its setup moved by more than the record allows). We built
the layouts of ``3166a3f`` again in a clean checkout at 8 threads (6 min
for both levels; top GDS sha256 ``b9b08ff7...``) and ran sign-off's
antenna check alone on them
(``signoff run signoff/xtc_top.toml --only antenna``), which gave the same
figures:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 43 s
           fail nets: 125 nets break an antenna rule: fft_data[0] on TopMetal1 at input2863/A
           (ratio 4666.31, at most 200.00), fft_data[100] on TopMetal1 at input2864/A
           (ratio 1505.71, at most 200.00), ... and 122 more

The router had warned and the flow had gone on (``5_2_route.log``)::

   [WARNING GRT-0243] Unable to repair antennas on 125 net(s), fft_data[0] among them.

Cause
-----

The 125 nets run from the FFT pins on the west edge to their port buffers.
Error SRAM 2 stood 10 um from the west edge, over 977 to 1,314 um in y, and
error SRAM 1 10 um from the east edge, over 1,116 to 1,453 um. The pins of
the band's edges face those SRAMs for most of their length. Each port buffer
starts on its pin, but after global placement the legalizer found no row
there and moved it past the SRAM: in ``3166a3f``'s layout 574 of the 603
port buffers stand more than 100 um from their pins, up to 636 um. The
router then took those pin nets over the SRAM on TopMetal1, where a net of
a few hundred um carries thousands of times the buffer's gate area.

Since ``5092a46`` each of these nets is ``dont_touch``, so that timing
repair cannot remove a port buffer. The router's antenna repair honours
that hold: it neither reroutes such a net nor adds a diode on it, so it
left all 125. In ``05ec2d8`` (release 1.0) the same long nets were free, and
the repair mended them. The record of ``5092a46`` (:doc:`portnet-1`) put the
distance down to crowding at the band's edges. That was wrong, the SRAMs
are the cause.

Fix
---

``flow/scripts/top_macros.tcl`` now places an SRAM that would stand at the
die's west or east end 40 um further in (``TOP_PORT_STRIP``), which leaves
a strip of rows between the pins and the SRAM's keep-out. The port buffers
legalize in that strip, and the pin nets stay short and low. The hold on
the port nets stays as it was. We chose this over the two other remedies.
Releasing the hold before the router's repair would leave the long nets,
the lumped pin capacitance that the timing view cannot model
(:doc:`portnet-1`), and diodes at the top's inputs. A diode by each west pin
would also leave the long nets.

The route stage of both levels now also ends with
``flow/scripts/antenna_guard.tcl``, which stops the flow on any antenna
violation that the router's own check still finds. On ``3166a3f``'s routed
top (``make antenna-guard GUARD_DB=.../5_2_route.odb``) it fails as it
must::

   [INFO ANT-0002] Found 125 net violations.
   [ERROR FLW-0141] 125 nets break an antenna rule after routing (see build/antenna_guard/drt_antenna_guard.log).

Result
------

The top was built again from the same netlist and partition views with the
strip, at 8 threads. Slack comes from sign-off's slack check on each layout,
and the distances come from the routed DEF.

.. list-table::
   :header-rows: 1

   * - Top layout
     - FFT and demapper buffers from their pins
     - Port nets on TopMetal1
     - Antenna (sign-off)
     - Guard on the routed top
     - Setup / hold, top ns
   * - ``3166a3f``
     - median 294 to 328 um, up to 636 um
     - 292
     - 125 nets fail
     - fails, 125 nets
     - +1.604 / +0.026
   * - with the strip
     - median 14 to 23 um, up to 42 um
     - 0
     - pass
     - passes
     - +1.524 / +0.058

The buffers of the south pins (clocks, resets, ring and scan) still stand
21 to 226 um up the 30 um channel between the south partitions. Their nets
stay on Metal2 to Metal4 and break no rule.

The top's worst fast-corner hold of ``3166a3f`` (+0.026 ns, against +0.072 ns
in :doc:`signoff-5`) is the SRAM address path from
``u_error_memory.address[9]`` to ``A_ADDR[9]`` of error SRAM 0. The SRAM's
clock pin comes 0.11 ns after the register's, and no held net lies on that
path. The held nets changed the placement, and with it the clock tree that
sets this skew.
