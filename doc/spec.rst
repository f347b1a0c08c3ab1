Bariloche-XTC specification
===========================

Bariloche-XTC is the upstream crosstalk canceller of an 8-port VDSL2
vectoring chip. The FFT cluster on its west side sends each upstream DMT
symbol tone by tone, with all eight lines' equalized samples in one transfer.
For each line and tone the block subtracts the crosstalk of the other seven
lines, using seven complex coefficients per line and tone, slices the result,
and adapts the coefficients by normalized LMS. The cancelled samples leave on
the east side for the demapper. A register ring on its own clock sets the
steps and pilot points and reaches every coefficient and stored error.

The block is ``xtc_top`` with four identical hardened partitions ``xtc_part``
(``u_part0`` to ``u_part3``). Partition ``p`` cancels lines ``2p`` and
``2p+1`` (its lanes A and B). The ports, data layouts and the register ring
are given in :doc:`interface`.

Normal operation
----------------

A tone is offered on ``fft_valid``/``fft_data`` and accepted only at a frame
start. The top's frame counter runs freely from reset and marks every frame
start, 14 cycles apart, whether or not the frame carries a tone. At the
accepting edge the tone enters the top's input register. One cycle later it
reaches every partition's input register over the broadcast bus. Each
partition reads its two lanes' coefficient words, one 192-bit word per lane,
from three 2048x64 SRAMs used side by side. Each lane multiplies and
accumulates the seven other lines' samples with their coefficients, slices
the result and forms the error. The four partitions return their results at
the same edge, the top collects them and drives ``dmp_valid``.

In the frame after its tone's, each lane computes the seven coefficient
updates and writes the word back. The top meanwhile forms the tone's group
power and sends its reciprocal to the partitions on the normalization bus.
The errors of a tone that belongs to a sync symbol are also kept in the top's
error memory, where the ring can read them.

Numbers and arithmetic
----------------------

All values are two's complement integers. The bit-exact reference model
(``tb/xtc_model.sv``) follows this section.

========================== ======= ==================================
Quantity                   Bits    Scale (value of 1 LSB)
========================== ======= ==================================
sample ``y``, I and Q      16      2^-13
coefficient ``c``, I and Q 12      2^-11
accumulator                32      2^-24
error ``e``, I and Q       16      2^-13
scaled error ``g``         16      (see the update)
step ``mu``                8       unsigned, ``mu``/256
========================== ======= ==================================

``sat_n(x)`` clamps x into the range of an n-bit signed number.
``rnd(x, s)`` is ``(x + 2^(s-1)) >>> s`` for s > 0 and x for s = 0, with
``>>>`` the arithmetic (flooring) shift.

Cancel
~~~~~~

For victim line ``v`` the seven coefficient slots ``j = 0..6`` belong to the
other lines in rising order: slot ``j`` is line ``j`` for ``j < v`` and line
``j + 1`` otherwise. With ``k_j`` that line::

    acc = (y_v << 11) - sum over j of (c_j * y_kj)
    y'  = sat_16(rnd(acc, 11))

with the complex product ``c * y = (cI yI - cQ yQ) + i (cI yQ + cQ yI)``,
taken separately for I and Q. ``acc`` fits 32 bits without saturation, so
the order of the sum does not matter.

Slicer
~~~~~~

A line's constellation size ``b`` gives ``nI = (b + 1) >> 1`` bits to I and
``nQ = b >> 1`` to Q (odd sizes are rectangular). For one axis with ``n``
bits and value ``x``:

* ``n = 0``: ``d = 0``;
* ``n > 0``: ``q = x >>> (14 - n)``, clamped to ``-2^(n-1) .. 2^(n-1) - 1``,
  then ``d = (2q + 1) << (13 - n)``.

So the points lie at the odd multiples of ``2^(13-n)`` and the outer ones
just inside 1.0. On a sync tone (bit 298 set) the decision is the line's
pilot point instead, whatever ``b`` is: ``dI = -4096`` if PILOT bit 1 is set,
else ``+4096``, and ``dQ`` likewise from bit 0.

Error
~~~~~

``e = sat_16(y' - d)`` for each of I and Q. A line with ``b = 0`` on a tone
that is not a sync tone carries no data there: its decision is 0 and its
error is forced to 0, so that line-tone's coefficients do not change.

Normalization
~~~~~~~~~~~~~

The top forms the tone's group power over all eight input samples::

    P = sum over lines of (yI^2 + yQ^2)          (35 bits, unsigned)

With ``E = floor(log2 P)`` (``E = 0`` when ``P = 0``), ``f`` is the 8 bits
below the leading one, ``(P >> (E - 8)) & 255`` for ``E >= 8`` and
``(P << (8 - E)) & 255`` otherwise, and the mantissa is
``m = floor(65535 / (256 + f))``, from 128 to 255. ``bn_data = {E, m}``, so
``1/P`` is about ``m * 2^-(E + 8)``.

Error scaler
~~~~~~~~~~~~

Once per line-tone, with the lane's step ``mu`` and the tone's ``m``::

    t  = mu * m                                   (16 bits, unsigned)
    gI = sat_16(rnd(t * eI, 10)),  gQ likewise

Update
~~~~~~

With ``s = E - 5`` for ``E >= 5`` and ``s = 0`` otherwise, each slot ``j``::

    p      = g * conj(y_kj) = (gI yI + gQ yQ) + i (gQ yI - gI yQ)
    c_j'   = sat_12(c_j + rnd(p, s))              (I and Q separately)

``c_j`` is the value that the tone's cancel read, and ``c_j'`` is written
back. In real terms this is ``c += mu/256 * e * conj(y) / P``.

Steps and pilot points are those in force when the tone was accepted, and
``m`` and ``E`` are those of the same tone. A partition takes its STEP and
PILOT values with the tone into its input register, one edge after the
accepting edge.

Schedule and latency
--------------------

``NUM_CMUL`` sets the complex multipliers per partition (2 or 4). Each lane
has ``C = NUM_CMUL / 2`` one-cycle complex multiply-accumulate units, shared
between cancel and update. A part takes ``L = ceil(7 / C)`` cycles (7 or 4),
and a frame ``2L`` cycles (14 or 8): the cancel of the frame's tone, then the
update of the previous frame's tone. The update runs in the frame after its
tone's even when that frame carries no tone, so every SRAM access of a tone
falls on a fixed offset of the frame.

With ``NUM_CMUL = 2``, edges counted from the accepting edge 0:

.. list-table::
   :header-rows: 1
   :widths: 11 40 49

   * - Edge
     - Where
     - What
   * - 0
     - top input register
     - tone accepted
   * - 1
     - partition input register
     - broadcast crosses the band
   * - 2, 3
     - SRAMs
     - lane A address sampled, then lane B
   * - 3, 4
     - SRAM output registers
     - coefficient words registered
   * - 4, 5
     - lane operand registers
     - words moved to the lanes
   * - 5-11, 6-12
     - lanes
     - seven multiply-accumulates each
   * - 12, 13
     - cancelled-sample register
     - lane A, then lane B, rounded and saturated
   * - 13, 14
     - return register
     - decisions and errors of lane A, then lane B; partition pins
   * - 15
     - collector
     - band, east end
   * - 16
     - output register
     - ``dmp_valid`` high
   * - 17
     - demapper
     - samples taken

The latency, from the accepting edge to the edge at which the demapper takes
the samples, is 17 cycles (14 with ``NUM_CMUL = 4``), against the limit of
23. The update of lane A runs at edges 26 to 32 and its word is written at
edge 34, lane B's at 35, which are offsets 6 and 7 of the frame two after the
tone's. The reads are at offsets 2 and 3. The other offsets are free for the
ring and for clearing.

Partition schedule
~~~~~~~~~~~~~~~~~~

Inside a partition the frame offset of an edge counts from the last frame
start, so the accepting edge is offset 0 and the partition's input register
takes the tone at offset 1. A counter in the partition keeps the offset and
is set to 1 at every edge at which ``bc_frame`` is high. The lanes run a
frame of their own: lane A multiplies from offset 5 (operands loaded at
offset 4), lane B one cycle later, each first for the cancel of the frame's
tone and then for the update of the previous frame's tone. Lane B takes the
sample operand of lane A one cycle late for the six lines that both lanes
cancel, so only line ``2p`` is selected for it apart.

A tone's coefficient word lives from its read to its write-back, more than
two frames, so each lane keeps two words, one for each frame parity, and
updates them in place. The samples live as long: the input register holds
them for the cancel, a copy taken at offset 1 of the next frame serves the
update, and lines 4 to 7 and line ``2p`` are copied once more at offset 6,
because the update still reads them after the next tone has arrived.

Partition edges, counted from the accepting edge of the tone:

=============================== ================ ================
Event                           ``NUM_CMUL = 2`` ``NUM_CMUL = 4``
=============================== ================ ================
input register, STEP and PILOT  1                1
normalization register          6                6
coefficient reads, A and B      2, 3             2, 3
cancel products, lane A         5 to 11          5 to 8
cancel products, lane B         6 to 12          6 to 9
cancelled sample, A and B       12, 13           9, 10
return register, A and B        13, 14           10, 11
``mu * m``, A and B             16, 17           10, 11
scaled error ``g``, A           17 (I), 18 (Q)   11, 12
scaled error ``g``, B           19 (I), 20 (Q)   13, 14
update products, lane A         26 to 32         17 to 20
update products, lane B         27 to 33         18 to 21
write-backs, A and B            34, 35           22, 23
=============================== ================ ================

The coefficient memory takes one access at each edge. The table gives the
offset of the edge at which the SRAMs sample it:

============ ============================== ==============================
Offset       ``NUM_CMUL = 2``               ``NUM_CMUL = 4``
============ ============================== ==============================
0, 1         ring read, clearing            ring read or write, clearing
2, 3         read, lane A then lane B       read, lane A then lane B
4            ring write, clearing           ring write, clearing
5            ring read                      ring read
6, 7         write-back, lane A then B      write-back, lane A then B
8 to 13      ring read or write, clearing
============ ============================== ==============================

Offset 4 takes no read, because lane B still takes its first slots from the
SRAM output register at offsets 5 and 6. Offset 5 takes no write, because
the write register then holds lane A's word. A ring write of a coefficient
waits while a tone of the same index is between its read and its write-back,
so it always lands between two tones of that index. With ``NUM_CMUL = 2``
ring writes also avoid offsets 0 and 1, since a tone accepted at offset 0 is
not yet known to the partition there, so the write waits from the accepting
edge. With four, offsets 0 and 1 are the only free cycles between a tone's
write-back at offset 7 and the next read of its index at offset 2, which a
tone of that index can reach every third frame. A write there can come after
that tone's accepting edge but always before its read, so the tone uses the
written value. A ring access has the cycle before clearing. With no other
traffic, clearing takes about 3,190 cycles with ``NUM_CMUL = 2`` and 5,460
with four, and a CONTROL write with bit 0 set during clearing starts it
again from the first word.

A tone whose index equals that of a tone accepted at one of the two previous
frame starts would read its words before they are written back, so it is
held at the port. The check uses a registered copy of the waiting transfer
(valid and index), taken two cycles before the frame start. ``fft_ready``
goes high for the cycle before a frame start only if that copy holds a valid
tone whose index passed the check, and the output buffer has room for it.
A tone that is offered later waits for the next frame start.

The frame counter is cleared by the core reset. The first frame start is the
``FRAME_LEN``-th rising ``clk`` edge (the 14th with ``NUM_CMUL = 2``) after
the second edge after ``rst_n`` rises (with ``test_mode``, after ``rst_n``
rises), and every ``FRAME_LEN``-th edge after it is another. So
with a frame start at edge F, the copy is taken at edge F-2, ``fft_ready``
is loaded at edge F-1 and a tone is accepted at edge F only. ``bc_frame``
is high in the cycle after every frame start, whether or not a tone was
accepted.

With the demapper always ready a partition finishes a line-tone every 7
cycles, so a symbol of 1,024 tones takes 14,336 cycles against the 21,875
cycles of a symbol at 4,000 symbols a second.

Output buffer
~~~~~~~~~~~~~

The output buffer holds four tones, the output register included. A tone is
accepted only if the tones in flight plus those stored are fewer than four,
so a demapper stall of any length drops nothing. A tone counts from its
accepting edge until the demapper takes it. The count used for ``fft_ready``
at edge F-1 is the one before that edge, so with the demapper stalled the
block accepts exactly four tones and then holds ``fft_ready`` low.

Memories
--------

======================== ================================= ===== ===================
Memory                   Macro                             Count Word
======================== ================================= ===== ===================
coefficients             RM_IHPSG13_1P_2048x64_c2_bm_bist  3 per one line-tone
                                                           part  (192 bits)
sync errors              RM_IHPSG13_1P_1024x64_c2_bm_bist  4     two lines' errors
======================== ================================= ===== ===================

The coefficient address is ``{lane, tone}``. Slot ``j`` occupies word bits
``24j+23 : 24j`` as ``{cI, cQ}``. Bits 191 to 168 are never written (bit
mask low). A ring write of one slot writes only its 24 bits. The error
memory of partition ``p`` holds, at address ``tone``, line ``2p``'s error
``{eI, eQ}`` in bits 31:0 and line ``2p+1``'s in bits 63:32, written for
every tone of a sync symbol.

Both SRAMs read in one cycle: the address is sampled at an edge and the data
is registered at the next, with no logic between the SRAM and that register
(read access 9.0 ns and 7.3 ns at the slow corner, of 11.43 ns). Every SRAM
pin is driven from a register. Each SRAM sits behind a wrapper
(``xtc_sram_2048x64``, ``xtc_sram_1024x64``) that ties the BIST pins off and
``A_DLY`` high.

The error memories differ in their write data pins. A sync tone's errors are
written straight from the partitions' return registers, through one gate
that forces them to zero while clearing, in the cycle after the return
edge (edge 15 with ``NUM_CMUL = 2``, 12 with four). Read data is registered
at each SRAM's pins, as for the coefficients, and the ring's word is
selected from those four registers (partition and lane) in the next cycle.
The four error memories share one port schedule: a tone write first, then
a waiting ring read, then one clearing write.

Clearing
~~~~~~~~

The memories hold random values at power-up. A line starts from zero
coefficients, so a CONTROL write starts clearing a partition's 2048 words
(bits 167:0) or the top's four error memories. Clearing uses only the free
offsets of each frame and shows as STATUS bit 0. With no other traffic a
partition's clearing ends within 7,200 cycles of ``clk``. The error memories
take 1,024 writes, and with no other traffic their clearing ends 1,025
cycles after the CONTROL write reaches the core.

Error snapshot
~~~~~~~~~~~~~~

Release 1.1 adds a snapshot of one sync symbol's errors. Release 1.0.1
writes every sync symbol's errors, so the memories change under a host that
is reading them. A host reads ERRORS one 32-bit word at a time: a read packet
and a fetch packet of eight bytes each, at one byte per ``ring_clk`` cycle.
The read finishes in the core about 6 to 7 cycles after its status byte
enters node 0 (three synchronizer flops each way and a few ``clk`` cycles).
A host that leaves 5 idle cycles between the two takes 21 cycles (840 ns) a
word, and one that waits for each reply to come round the ring (6 cycles through node
0, the four partitions and the return register) before sending the next
packet takes 8 + 6 + 8 + 6 = 28 cycles (1.12 us). The four memories hold
8,192 words (four partitions, 1,024 tones, two lanes), so a full read takes
6.9 ms to 9.2 ms. A sync symbol comes once every 257 symbols, 257 / 4,000 =
64.25 ms apart at 4,000 symbols a second, and its 1,024 tones are written
over 14,336 cycles of ``clk`` (164 us). A full read started at a random time
therefore overlaps a sync symbol's writes with a probability of at least
(6.9 + 0.16) / 64.25 = 11%, and the words then mix two symbols' errors with
nothing to show it.

Symbols. The FFT cluster sends a symbol's tones in ascending index order,
and a symbol may carry fewer than 1,024 tones (any subset of the indexes).
The block has no symbol marker, so it takes the boundaries from the tones
it accepts. A *symbol starts* at an accepted tone

- that is the first tone accepted after a core reset, or
- whose sync bit differs from that of the tone accepted before it, or
- whose index is not above that of the tone accepted before it.

A *symbol ends* with its tone of index 1,023, or else with the last tone
accepted before the next symbol starts. A sync symbol is a symbol whose
tones have the sync bit set. Two symbols of the same kind sent back to back
must therefore not continue each other's rising indexes (sync symbol 0 to
99 followed by sync symbol 200 to 299 counts as one symbol). A sync symbol
that lacks tone 1,023 ends only when the next symbol's first tone is seen,
however long the gap, and shows as capturing until then.

States. The snapshot has four states, shown in STATUS bits 2:1:

========= ===== ================================================================
State     Code  Sync tones written
========= ===== ================================================================
off       0     every sync tone, as in release 1.0.1
armed     1     none; the first tone of a sync symbol moves to capturing and is
                written
capturing 2     every tone of the symbol being captured; the next symbol's first
                tone moves to held and is not written
held      3     none
========= ===== ================================================================

A CONTROL write with bit 1 set *arms*: from any state the snapshot goes to
armed. A CONTROL write with bit 2 set and bit 1 clear *releases*: from any
state it goes to off. Bit 0 starts clearing as before, independently, so a
write of 0x3 clears and arms. A clearing started while capturing returns the
state to armed, and a sync symbol whose first tone is seen while clearing
is in progress is not captured, so after held every word holds either the
captured symbol's error or what it held before the arm (0 after a
clearing). A core reset sets the state to off and forgets the last
accepted tone, so the first tone after it starts a symbol. That symbol is
never captured, since it may have begun before the reset. A ring reset
does not change the state. The state is a register of the ``clk`` domain,
written and read only through the node's existing handshake, so the
snapshot adds no clock crossing.

Timing. Each accepted tone is judged once, at its return edge (edge 14,
counted from the accepting edge 0, with ``NUM_CMUL = 2``; 11 with four), at
which its error write is set up for the next edge. The tone is then *seen*,
and a symbol counts as starting after an arm when its first tone is seen
after the arm takes effect. An arm, release or clearing takes effect at the
``clk`` edge that starts a clearing for a write with bit 0 set. At the ports
that edge lies between the ``ring_clk`` edge at which the write packet's
status byte enters node 0 and the return of a fetch that answers ok. When a
request takes effect at the return edge of a tone, the tone is judged, and
written or not, in the state before the edge, and the state after the edge
is the one that the request sets. In armed, a seen tone that starts a sync
symbol is written and the state becomes capturing, or held at once if its
index is 1,023, unless the tone is the first after a core reset or
clearing is in progress. At the edge where a clearing starts, the tone is
still written, but the state stays armed and the clearing then zeroes the
word, so that symbol is not captured. In capturing, a seen tone that starts
a symbol is not written and the state becomes held, any other seen tone is
written, and after a tone of index 1,023 the state becomes held. So after an
arm the memories take exactly one whole sync symbol, the first one whose
first tone is seen after the arm takes effect (and after any clearing), and
then nothing until the host arms again or releases. Words of tones that the
captured symbol does not carry keep what they held, so a host that needs
them zero writes 0x3.

STATUS reads return the state in the cycle after the read takes effect in
the core. A host arms, reads STATUS until it shows held (3), reads ERRORS,
then reads STATUS once more, and arms again or releases. The words form one
snapshot only if that last STATUS still shows held and no fetch returned
0x03 (a core reset in between returns the state to off). The cases where
snapshot requests meet traffic, clearing and resets are in *Where requests
meet* of :doc:`interface`.

Clocks
------

============ ========= ========= ==========================================
Clock        Period    Mode      Reaches
============ ========= ========= ==========================================
``clk``      11.428 ns ``func``  datapath, SRAMs, ring handshakes (core end)
``ring_clk`` 40 ns     ``func``  ring nodes, ring handshakes (ring end)
both         50 ns     ``shift`` scan shift at 20 MHz
============ ========= ========= ==========================================

``clk`` and ``ring_clk`` are asynchronous. Every crossing is a toggle
handshake: the request toggle crosses through three flops, the acknowledge
toggle back through three, and the held address and data are registers
without reset that are loaded before the toggle changes and read only after
the synchronized toggle has changed.

Both targets of the clock tree are read at the slow corner with the 5%
derates in: every flop and SRAM clock pin of both levels is reached at most
5.1 ns after the ``clk`` pin on its late arrival, and the latest late arrival
lies at most 0.7 ns after the earliest early one across both levels. With
about 3.3 ns of unshared path below the band centre, that leaves only about
0.35 ns of nominal spread, so no useful skew is planned.

Resets
------

``rst_n`` resets the core (``clk``) logic and ``ring_rst_n`` the ring logic.
Each must be held low for at least 120 ns (three ``ring_clk`` periods), so
that both two-flop synchronizers of each reset, in its own clock and in the
other, see it.

The top synchronizes each reset in its own clock with two flops that have no
asynchronous clear, so the core reset is asserted and released only at a
``clk`` edge, and the ring reset only at a ``ring_clk`` edge. Every other
register then clears just after an edge, and the paths from the reset
registers through the clear pins to the ports and the SRAM pins are timed
like any other path. ``fft_ready``, ``dmp_valid`` and the SRAM enables
therefore never change in mid-cycle. The partitions get the synchronized
resets and leave reset in the same cycle. In ``test_mode`` the synchronizers
are bypassed.

Each domain also synchronizes the other domain's reset with two flops. The
end of a handshake is cleared while either reset is seen, and since the
reset copy has one flop fewer than the toggle it guards, a toggle cleared by
a reset is never seen as a new request or acknowledge.

A core reset alone drops every tone in flight, clears the output buffer and
sets the core's steps and pilot points to 0. A ring node that sees the core
in reset answers every packet with error status, and an access that was
pending when the reset came fetches as error. A ring reset alone clears the
ring nodes, drives ``ring_out`` to zero and clears the core end of each
handshake, so no new access can start. An access already started in the
core finishes, and the datapath runs on with the steps and pilot points that
it holds. No port accepts a transfer while the logic behind it is in reset:
``fft_ready`` is low after the second ``clk`` edge after ``rst_n`` falls
(with ``test_mode``, from the fall) until the frame counter's first frame
start after the reset.

The 120 ns are enough for the handshakes too. After a ring reset the core
end is cleared within four ``clk`` cycles (46 ns), while the synchronized
ring reset lasts at least two ``ring_clk`` cycles (80 ns). A core reset lasts
at least 108 ns between ``clk`` edges, so the ring end's two-flop copy
catches it at two edges or more.

Ring node and resets
~~~~~~~~~~~~~~~~~~~~

A node decides a packet at three points. At the header it notes whether the
packet is a write or read for it and whether an earlier access is still
outstanding (its request toggle not yet acknowledged). Only a packet that
finds none outstanding loads the held address and data as the bytes pass.
At byte 2 the node settles the outcome of a fetch. At the status byte it
answers a write or read: 0x03 if it sees the core in reset then, 0x02 if an
access was outstanding at the header, and 0x01 otherwise, flipping the
request toggle at that edge. So the held registers are loaded at least one
``ring_clk`` cycle before the toggle changes.

The core end takes a request by copying the held address, data and
direction into its own registers, which drive the access until it ends.
We need that copy because a ring reset alone lets the ring end load its
held registers again while an access started before the reset is still
running in the core. That access finishes, but its acknowledge is dropped,
since the core end was cleared in the meantime. A new request waits in the
core until the old access has finished.

The ring end may need four ``ring_clk`` cycles to see a core reset and clear
its request toggle, which is longer than the shortest core reset. The core
end therefore ignores requests for 15 ``clk`` cycles after the core reset
ends. Otherwise it could take a toggle that the ring end had not yet
cleared as a new request, and replay the last access.

.. list-table::
   :header-rows: 1
   :widths: 43 57

   * - Case
     - Outcome
   * - Ring reset alone, node idle
     - No access is replayed. The next fetch returns 0x01 with data 0.
   * - Ring reset alone, request not yet taken by the core
     - The core never takes it, because the reset copy arrives no later than the toggle.
   * - Ring reset alone, access running in the core
     - The access finishes and is not reported. A write or read sent after the reset gets 0x01. The new access waits in the core until the one started before the reset has finished, so its fetch returns 0x02 until both have finished.
   * - Core reset alone, node idle
     - No replay and no acknowledge. Packets get 0x03 while the node sees the reset. A fetch returns the outcome and data of the last access, as before the reset.
   * - Core reset alone, access pending
     - The fetch returns 0x03. A write that had reached its register or memory before the reset may have taken effect.
   * - Both resets
     - Both ends start as after power-up.

A node sees the core reset two to three ``ring_clk`` cycles after it starts
and after it ends, so a packet whose deciding byte falls near either edge
may get either answer. Once the node sees the reset end, a write or read
gets 0x01 and the core takes it when it has settled, so its fetch returns
0x02 for a few more cycles. An access that the core finishes within a few
cycles of a core reset may fetch as 0x01 or as 0x03 (order free). After a
ring reset the node assumes the core is running and follows its reset state
within two ``ring_clk`` cycles, well before the first packet's byte 2.

Scan and test
-------------

Scan is full, with muxed flops that the flow puts in after the floorplan.
Each level has one chain per clock (the top: scan chains 0 and 1; each
partition two more), and no chain ends on a synchronizer's first stage.
Clock gates are ``sg13g2_slgcp_1`` cells behind ``xtc_clock_gate``, with the
test enable tied to ``scan_en`` so that they are open during shift. In
``shift`` mode both clocks run at 20 MHz.

Floorplan
---------

The die is a 2:1 rectangle with the long side east-west. Two rows of
partitions sandwich a band of top-level logic that runs the full width. The
north partitions are placed R0 and the south ones MX, so each partition's
SRAMs line the die's north or south edge and its pins face the band. The
FFT link is on the west edge, the demapper link on the east, and clocks,
resets, the ring and scan on the south edge near the centre. No pin is on
the north edge.

The outline was fixed at RTL freeze from the measured cell area of the
partition (21,461 cells, 310,017 um2 after synthesis), as derived in
*Floorplan sizes* of :doc:`plan`:

====================== =========================== ==============================
Item                   Size                        Note
====================== =========================== ==============================
die                    4,860.72 x 2,430.36 um      11.81 mm2, 2:1
partition              2,415.36 x 967.68 um        core 2,413.44 um wide, set by
                                                   its SRAM row
band                   495.0 um high               floor 460 um
channel                30.00 um                    between the partitions of a row
====================== =========================== ==============================

RTL freeze
~~~~~~~~~~

The RTL is frozen with this outline. A later change to ``rtl/`` needs a
reason from a sign-off report, a review or a failing test, named in its
commit.
