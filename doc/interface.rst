Bariloche-XTC interface
=======================

This page gives everything that can be seen at the ports and through the
register ring of ``xtc_top``, and at the ports of the partition ``xtc_part``.
A testbench should be writable from it and from the arithmetic in the
specification (:doc:`spec`), without reading the RTL.

Top-level ports
---------------

All signals are active high unless the name ends in ``_n``. Every data port
is registered inside the block.

================== ===== ====== ====== ============ ======================================
Port               Dir   Bits   Edge   Clock        Function
================== ===== ====== ====== ============ ======================================
``fft_valid``      in    1      west   ``clk``      a tone is offered
``fft_data``       in    299    west   ``clk``      the tone (layout below)
``fft_ready``      out   1      west   ``clk``      the tone is taken at this edge
``dmp_valid``      out   1      east   ``clk``      cancelled samples are offered
``dmp_data``       out   256    east   ``clk``      the eight cancelled samples
``dmp_ready``      in    1      east   ``clk``      the demapper takes them at this edge
``ring_in_data``   in    8      south  ``ring_clk`` ring byte from the host
``ring_in_frame``  in    1      south  ``ring_clk`` high on the first byte of a packet
``ring_out_data``  out   8      south  ``ring_clk`` ring byte back to the host
``ring_out_frame`` out   1      south  ``ring_clk`` high on the first byte of a packet
``clk``            in    1      south  (itself)     core clock, 87.5 MHz
``ring_clk``       in    1      south  (itself)     ring clock, 25 MHz, asynchronous
``rst_n``          in    1      south  async        core reset
``ring_rst_n``     in    1      south  async        ring reset
``scan_en``        in    1      south  static       scan shift enable
``test_mode``      in    1      south  static       test mode (reset synchronizers bypassed)
``scan_in``        in    10     south  both         scan chain inputs
``scan_out``       out   10     south  both         scan chain outputs
================== ===== ====== ====== ============ ======================================

Both handshakes are the usual valid/ready pair. A transfer happens at a rising
``clk`` edge at which valid and ready are both high. Once ``fft_valid`` is
high it stays high, with ``fft_data`` unchanged, until the transfer. The
block keeps ``dmp_valid`` and ``dmp_data`` stable in the same way. When the
demapper takes a tone and another is stored, the next is offered from that
edge, so ``dmp_valid`` stays high. Both
``fft_ready`` and ``dmp_valid`` are register outputs, and no combinational
path runs from an input port to an output port.

Scan chains 0 and 1 belong to the top level (``clk`` and ``ring_clk``
registers), and chains ``2p+2`` and ``2p+3`` to partition ``u_partp`` (its
``clk`` and ``ring_clk`` registers). In the RTL the scan outputs are tied low.
The chains are stitched in the layout.

Data layouts
------------

``fft_data``, from bit 0 up:

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Bits
     - Field
     - Meaning
   * - 32L+31:32L
     - sample L
     - line L's equalized sample, ``{I[15:0], Q[15:0]}``
   * - 256+4L+3:256+4L
     - ``b`` L
     - line L's constellation size in bits, 0 to 15
   * - 297:288
     - tone
     - tone index, 0 to 1023
   * - 298
     - sync
     - the tone belongs to a sync symbol

``dmp_data`` bits 32L+31 to 32L hold line L's cancelled sample, ``{I, Q}``
like the input. I and Q are two's complement with 13 fractional bits
(so 8192 is 1.0).

Partition ports
---------------

======================================= ====== ====== ============================================
Port                                    Dir    Bits   Function
======================================= ====== ====== ============================================
``clk``, ``ring_clk``                   in     1 each clocks
``rst_n``, ``ring_rst_n``               in     1 each resets, already synchronized by the top
``part_id``                             in     2      partition number ``p``, tied at the top
``bc_valid``                            in     1      the broadcast carries a tone
``bc_frame``                            in     1      frame start
``bc_data``                             in     299    the tone, as ``fft_data``
``bn_valid``                            in     1      ``bn_data`` carries a normalization
``bn_data``                             in     14     normalization of the last broadcast tone
``rt_valid``                            out    1      ``rt_data`` carries a tone's results
``rt_data``                             out    128    results of the two lanes
``ring_in_data``, ``ring_in_frame``     in     8, 1   ring hop in
``ring_out_data``, ``ring_out_frame``   out    8, 1   ring hop out
``scan_en``, ``test_mode``              in     1 each test controls
``scan_in``, ``scan_out``               in/out 2 each chain 0 ``clk``, chain 1 ``ring_clk``
======================================= ====== ====== ============================================

Partition ``p`` owns lines ``2p`` (lane A) and ``2p+1`` (lane B).

``bn_data`` is ``{E[5:0], m[7:0]}``, the exponent and mantissa of the
reciprocal of the tone's group power (see the specification,
*Normalization*). ``bn_valid`` is high for one cycle, exactly five cycles
after the cycle in which ``bc_valid`` is high for the same tone.

``bc_valid``, ``bc_frame`` and ``bc_data`` come straight from the top's input
register, so a partition sees a tone in the cycle after the accepting edge.
``bc_frame`` is high in the cycle after every frame start, together with
``bc_valid`` when the frame carries a tone.

``rt_data``, from bit 0 up: ``y'`` of lane A (bits 31:0), ``y'`` of lane B
(63:32), ``e`` of lane A (95:64), ``e`` of lane B (127:96), each ``{I, Q}``.
``rt_valid`` is high for one cycle, at the same edge in all four partitions.

The register ring
-----------------

The ring carries packets of eight bytes, one byte per ``ring_clk`` cycle.
``ring_in_frame`` is high on byte 0 and low on bytes 1 to 7. Between packets
the frame bit is low and the data bytes are ignored. Packets may follow each
other with no gap.

===== ==================================================================
Byte  Contents
===== ==================================================================
0     header: bits 7:6 operation, bits 5:3 node, bits 2:0 zero
1     address bits 15:8
2     address bits 7:0
3     data bits 31:24
4     data bits 23:16
5     data bits 15:8
6     data bits 7:0
7     status, sent as 0x00 by the host
===== ==================================================================

============ ========= ==================================================
Operation    Code      Action of the addressed node
============ ========= ==================================================
none         0         passed on unchanged
write        1         starts a write of the data to the address
read         2         starts a read of the address
fetch        3         returns the outcome of the last write or read
============ ========= ==================================================

Node 0 is the top level. Node ``p+1`` is partition ``p``. Nodes 5 to 7 do
not exist, so such a packet returns with status 0x00. The packet runs
through node 0, partitions 0, 1, 3 and 2, and node 0 again, one register
per node, so every byte leaves ``ring_out_data`` exactly 6 ``ring_clk``
cycles after it entered ``ring_in_data``. Every node passes bytes that are
not addressed to it unchanged.

The addressed node rewrites the status byte, and for a fetch that returns
0x01 the data bytes:

====== ========= ==========================================================
Status Name      Meaning
====== ========= ==========================================================
0x00   none      no node took the packet
0x01   ok        write or read started; for a fetch, the last access has
                 finished, and for a read the data bytes hold its result
0x02   busy      write or read: an earlier access has not finished, and
                 this one was dropped; fetch: the last access has not
                 finished
0x03   error     the core of this node is in reset, or the last access was
                 ended by a core reset; nothing was started
0x04   address   fetch only: the last access's address is not in the map,
                 or it wrote a read-only register or read CONTROL; nothing
                 was done
====== ========= ==========================================================

Each node runs one access at a time. A write or read is carried into the
``clk`` domain by a handshake, waits for a free cycle of its memory or
register, and finishes some cycles later. A host therefore writes, then
fetches until the status is not busy; or reads, then fetches until the
status is ok, and takes the data from bytes 3 to 6. A fetch sent right
behind its write or read always returns busy. A fetch with no access since
power-up or a ring reset returns ok with data 0. Operations ``none`` and
``fetch`` never start an access, so they never return busy for the new
packet's sake.
A fetch that returns ok after a write also returns data 0. The busy check of
a write or read is made at its header byte, and the reset check at its
status byte, so a write or read that met a busy node is answered busy even
if the earlier access ends while the packet passes.

Register map
------------

Data bits that the table does not name are written as 0 and read as 0.

Node 0 (top level):

=================== ======= ====== ===============================================
Address             Name    Access Contents
=================== ======= ====== ===============================================
0x0000              ID      R      0x5854_4300
0x0001              CONTROL W      bit 0: 1 starts clearing the four error memories;
                                   bit 1: 1 arms a snapshot; bit 2: 1 with bit 1
                                   clear releases it (release 1.1)
0x0002              STATUS  R      bit 0: clearing in progress; bits 2:1: snapshot
                                   state, 0 off, 1 armed, 2 capturing, 3 held
                                   (release 1.1; 0 in release 1.0.1)
0x2000 to 0x3FFF    ERRORS  R      address bits 12:11 partition ``p``, 10:1 tone,
                                   0 lane (0 = line ``2p``); data ``{eI, eQ}`` of
                                   the last sync tone of that index that was
                                   written (every one in state off, only the
                                   captured symbol's in a snapshot)
=================== ======= ====== ===============================================

Node ``p+1`` (partition ``p``):

=================== ======= ====== ===============================================
Address             Name    Access Contents
=================== ======= ====== ===============================================
0x0000              ID      R      0x5854_4310 + ``p``
0x0001              CONTROL W      bit 0: 1 starts clearing all coefficients
0x0002              STATUS  R      bit 0: clearing in progress
0x0010              STEP_A  R/W    bits 7:0: step ``mu`` of line ``2p``
0x0011              STEP_B  R/W    bits 7:0: step ``mu`` of line ``2p+1``
0x0012              PILOT_A R/W    bit 1: I negative, bit 0: Q negative, line ``2p``
0x0013              PILOT_B R/W    the same for line ``2p+1``
0x4000 to 0x7FFF    COEF    R/W    address bits 13 lane, 12:3 tone, 2:0 slot
                                   ``j`` (0 to 6; 7 is not in the map);
                                   data bits 23:12 ``cI``, 11:0 ``cQ``
=================== ======= ====== ===============================================

A write to a read-only register or a read of CONTROL is dropped, and its
fetch returns status 0x04.
Reads of STEP and PILOT return the values that the core uses for the next
accepted tone, so after a core reset alone they read 0, and after a ring
reset alone they keep their values.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Case
     - Outcome
   * - Tone whose index equals that of a tone accepted in either of the two previous frames
     - ``fft_ready`` stays low at frame starts until no such tone is left; the tone is accepted later and its latency counts from acceptance
   * - Tone offered after the index check of a frame start
     - Not accepted at that frame start; it waits for the next one
   * - Ring write to a coefficient of a line-tone in flight
     - Applied after that tone's write-back and before the next read of its index, so the ring's value stands; a tone accepted after the write reads the ring's value
   * - CONTROL write with bit 0 set during clearing
     - Clearing starts again from the first word
   * - Ring read of a coefficient of a line-tone in flight
     - Returns the word before or after the update (order free)
   * - STEP or PILOT write during traffic
     - Tones accepted before the write packet's status byte leaves the node keep the old value; tones accepted after the fetch returns ok use the new value; between the two, the change happens at one frame start, so once a tone has the new value every later one has it
   * - Ring read of ERRORS while a sync tone of that index is written
     - Returns the word before or after the write (order free)
   * - Ring access during clearing
     - Carried out in order with the clearing; a word not yet cleared may be read as it was
   * - Tones during clearing
     - Each word ends either cleared or updated (order free); software clears while idle
   * - Demapper stall
     - Tones in flight are stored; ``fft_ready`` stays low while a further tone could not be stored; nothing is dropped
   * - Core reset alone
     - Tones in flight are dropped, and each coefficient and error word that a dropped tone would write ends either as before or as the tone wrote it; steps and pilot points become 0; a pending ring access ends with status 0x03; packets that reach a node while its core is in reset get 0x03
   * - Core reset while the error memories clear
     - Clearing stops and does not start again, so STATUS bit 0 reads 0 after the reset; the words are cleared in rising tone order, so those below the tone it had reached read 0 and the others keep their words
   * - Core reset while a partition clears its coefficients
     - Clearing stops and does not start again, so STATUS bit 0 reads 0 after the reset; the words are cleared in rising COEF address order (line ``2p``'s tones 0 to 1023, then line ``2p+1``'s), so those below the word it had reached read 0 in all seven slots and the others keep their values
   * - Ring reset alone
     - Ring output goes to 0 with the frame bit low; a pending access is dropped from the ring's view (its fetch state is cleared) but an access already started in the core finishes; the datapath runs on unchanged; a packet whose byte 0 enters at the first or second ``ring_clk`` edge after ``ring_rst_n`` rises is lost and starts nothing, and one from the third edge on is answered
   * - Write or read right after a ring reset
     - 0x01; the new access waits in the core until the one started before the reset has finished, so its fetch returns 0x02 until both have finished
   * - Access that ends as the core reset starts
     - Its fetch returns 0x01 or 0x03 (order free)
   * - Arm while a sync symbol is being written (snapshot off)
     - No further tone of that symbol is written from the arm on; that symbol is not the one captured (its first tone was seen before the arm), the next sync symbol is
   * - Arm while armed
     - Stays armed; nothing changes
   * - Arm while capturing
     - Back to armed: the rest of the symbol being captured is not written, and the next sync symbol to start is captured whole
   * - Arm while held
     - Armed again; the held words stay until the next sync symbol's tones overwrite them
   * - Release while capturing
     - Off: the rest of that symbol's tones are written, as every sync tone is in off
   * - Release while armed or held
     - Off; sync tones are written from the next one seen
   * - CONTROL write of 0x3 (clear and arm), in any state
     - Clearing starts and the state becomes armed; a sync symbol whose first tone is seen before the clearing ends is not captured, so after held every word holds the captured error or 0
   * - CONTROL write of 0x5 (clear and release), in any state
     - Clearing starts and the state becomes off
   * - Arm during clearing
     - Armed; clearing runs on to its end, and the first sync symbol to start after it is captured
   * - Release during clearing
     - Off; clearing runs on, and the tones meet it as in *Tones during clearing*
   * - Clear while armed
     - The memories are cleared and the state stays armed; the first sync symbol to start after the clearing ends is captured
   * - Clear while capturing
     - Back to armed: the memories are cleared, and the first sync symbol to start after the clearing ends is captured whole
   * - Clear while held
     - The held words are cleared to 0 and the state stays held until the host arms or releases
   * - Ring read of ERRORS while capturing
     - Returns the word before or after a write of that index (order free), as in off
   * - Ring read of ERRORS while held
     - Returns the captured symbol's word, or the older word at an index the symbol did not carry; nothing changes it but a clearing
   * - Snapshot request or clearing at the return edge of a tone
     - The tone is judged, and written or not, in the state before the edge; the state after the edge is the one the request sets
   * - STATUS read while the state changes
     - Returns the state before or after the change (order free)
   * - Core reset alone, in any snapshot state
     - Off, writing every sync symbol; the last accepted tone is forgotten, so the first tone after the reset starts a symbol, which is never captured; the memories keep their words; a pending access ends with status 0x03
   * - Ring reset alone, in any snapshot state
     - The state is kept, as STEP and PILOT keep their values; an arm or release already started in the core takes effect
