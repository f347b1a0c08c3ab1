Verification
============

The testbench (``tb/xtc_tb.sv``) drives ``xtc_top`` at its ports only, and
the reference model (``tb/xtc_model.sv``) follows the arithmetic of
:doc:`spec` bit for bit. Both were written from the specification and
:doc:`interface`, not from the RTL. One testbench serves both levels: the
partition's sign-off runs it on ``dut.u_part0``. Each run is chosen with
``+test=NAME``. Sign-off builds the testbench in the two-state simulator,
and the same runs also pass unchanged in the four-state simulator.

How the testbench checks
------------------------

Every accepted tone goes through the model with the steps and pilot points
that the core holds, and every sample that the demapper takes is compared
with the model's. Coefficients and stored errors are checked twice: through
the later outputs of tones of the same index, and by ring reads at the end of
each run. Where the specification leaves the outcome open, the model keeps
every allowed coefficient word as a candidate, and later outputs and reads
keep only the candidates that they agree with. A run fails if no candidate
is left.

Besides the data, every run checks these rules all the time:

* a tone is accepted only at a frame start, never within two frames of a tone
  of the same index, never with four tones in flight or stored, and never
  while the core is in reset;
* ``fft_ready`` is high only while a tone is offered;
* ``fft_ready``, ``dmp_valid`` and ``dmp_data`` change only at ``clk`` edges,
  and the ring output only at ``ring_clk`` edges;
* ``dmp_valid`` and ``dmp_data`` hold until the demapper takes them;
* every tone taken with no demapper stall since its acceptance has the same
  latency, at most 23 cycles;
* every packet returns exactly 6 ``ring_clk`` cycles after it was sent,
  with its header and address unchanged, the data bytes unchanged except for
  a fetch answered ok, and a status from the interface's table.

A watchdog ends a run after 4 ms of simulated time (9 ms for the workload).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - Run
     - What it checks
     - Review cases
   * - ``test=workload``
     - A 1,024-tone data symbol at full rate, a sync symbol, then a data symbol with 140 ring reads of stored errors in flight, and coefficients read back. It measures the symbol time and the latency.
     - R7, R8
   * - ``test=frames``
     - 260 tones of six indices with back-to-back frames, single empty frames, gaps of one frame less or more and long gaps. Each tone must be taken at the predicted frame start.
     - R1
   * - ``test=short``
     - Symbols of one and two tones (5, 6, 5, 6), and the same tone offered again one to three frames later, from four cycles before a frame start to the frame start itself. Latency on every tone.
     - R2, S3
   * - ``test=reset_core``
     - A core reset of 120 ns in each of 36 cycles of a ring coefficient write, with a fetch in the first ``ring_clk`` cycle after it. Resets with ``rst_n`` falling 3 ns before the edge that takes a tone. Packets sent while the core is held in reset. Steps and pilot points read 0 after a reset. 16 shortest resets after an odd number of accesses, which must not replay the last write. Background traffic throughout. At the end, 13 sync tones of unused indices, each followed by a core reset placed so that its error write is due 6 edges before to 6 edges after the reset's first low edge, with every error word read back.
     - R3, R9, S1, S4
   * - ``test=reset_both``
     - The same sweep, tone-edge resets and sync-tone resets with both resets together.
     - R3, S1
   * - ``test=reset_ring``
     - A ring reset in each of 36 cycles of a ring write, with an access in the first cycle after it. One to six accesses ending in a coefficient write, a tone that changes the word, then a ring reset, after which the write must not come back. Steps and pilot points kept.
     - R3, S2, S4
   * - ``test=live_regs``
     - 1,200 tones of 120 indices at full rate with 14 step and pilot writes, each tone checked against the old and the new value. After each, a coefficient write to an idle tone, which must finish within four fetches.
     - R10
   * - ``test=stalls``
     - Demapper stalls of 30% and 80%, then stalls of 150 to 600 cycles that fill the output buffer.
     - 
   * - ``test=ring``
     - Nodes 5 to 7 and operation none, every gap of the register map, read-only and write-only registers, register bits, a busy node (two writes, and a fetch right behind a read at each node), clearing with reads in it and its time at each node, then 60 random ring accesses during traffic.
     - 
   * - ``test=ring_starved``
     - Tones 300, 301 and 302 back to back, 180 in all, so tone 300 comes every third frame, the fastest that the index check allows. After its sixth tone, at a random phase, a coefficient write of tone 300 goes to its partition, followed by fetches back to back. The written line runs with step 0, so its word changes only by that write. The first fetch that returns ok must come within the bound below, the outputs of tone 300 must match the model with the write landing between two of its tones, and the slot must then read back exactly as written. It runs with both multiplier counts (``make bench-cmul4`` for four).
     - 

Every run starts from power-up with both resets, checks that a fetch with no
access since reset returns ok with data 0 and that every ID reads right, and
clears all memories before its tones. The remaining review cases (R4 to R6,
R11, R12) are layout cases and are covered by the flow's own checks.

Figures
-------

Every run ends with ``FIGURE latency_cycles`` (17 on every tone) and a line
with the tones accepted, taken and dropped by core resets. The workload run
also prints ``FIGURE symbol_cycles``, 14,339 cycles from the first accepting
edge of a symbol to the last take, against 21,875. ``test=ring_starved``
prints ``FIGURE ring_write_cycles`` and the two tones of its index between
which the write landed. ``test=live_regs`` prints
how many tones fell between each parameter write and its fetch and which value
they used, and ``test=ring`` the number of writes and fetches answered busy
and when each node's STATUS was seen to fall after CONTROL (about 1,047
cycles for node 0 and 3,260 for the partitions, at the resolution of one ring
read).

Readings of the specification
-----------------------------

The testbench had to decide these points, which the specification states
less exactly than a check needs.

* *Access right after a reset.* The access in the first cycle after a reset
  ends is a packet whose byte 0 is taken at the first ``ring_clk`` edge
  after the reset input rises. A reset that ends exactly on a ``ring_clk``
  edge counts that edge as inside the reset.
* *Tones at a core reset.* The core reset passes two ``clk`` flops, so a tone
  may still be accepted, and a demapper transfer made, at the first two edges
  that see ``rst_n`` low. Every tone in flight is then dropped. A write-back
  due within three edges of the first low edge may land or not, and both
  words stay candidates. Stored errors follow the same rule, with a sync
  tone's error write due 15 edges after its accepting edge (12 with four
  multipliers). Both error words are kept for tones accepted 12 to 15 edges
  before the first low edge (9 to 12 with four multipliers). Tones accepted
  earlier must have written their errors, and later ones must not.
* *Packets at a core reset.* A node sees the reset two to three ``ring_clk``
  cycles after it starts and ends, so only packets sent five cycles or more
  into a reset must get 0x03. A write sent then must leave its coefficient
  unchanged.
* *Packets at a ring reset.* A packet whose trip overlaps a ring reset, or
  that starts within three ``ring_clk`` cycles after it, may be lost or cut.
* *Steps and pilot points.* A tone accepted before the write's status byte
  leaves the node uses the old value, a tone accepted after the fetch that
  returns ok uses the new one, and the tones between may use either, as long
  as no tone goes back to the old value after one has used the new.
* *Reads during traffic.* A coefficient or error read may return any word
  that the slot held from the time the read was sent. The bench keeps the
  record of every tone accepted after the read was sent until the read has
  been checked, because with four multipliers two tones of one index can
  pass while a read is under way.
* *Fetch data.* A fetch answered 0x02, 0x03 or 0x04 must return its data
  bytes as sent, and every fetch is checked for that. A fetch answered ok
  carries the result of a read, or 0 after a write. The 0 is checked only
  where the testbench knows the write to be the node's last access: after
  its own ring writes (coefficients, steps, pilot points and CONTROL),
  after two writes back to back, on every fetch behind the starved write,
  and after a coefficient write answered ok that a core reset alone meets.
  A write answered 0x02 or 0x03 starts nothing, so its fetch reports the
  access before it, which may be a read. A ring reset between a write and
  its fetch does no harm, because a fetch with no access since the reset
  also returns data 0.
* *Ring write beside other tones.* A coefficient write waits only for tones of
  its own index, so at full rate with other indices it must finish within
  four fetches.
* *Ring write starved by its own index.* The specification gives no time
  for a ring write, so ``test=ring_starved`` takes it from the schedule. The
  write's time counts from its status byte at the node to the status byte of
  the first fetch that returns ok. Tones of one index every third frame
  leave the ring write slots free for that index in one frame of three. The
  request's crossing, the write and its acknowledge take 7 ``clk`` cycles,
  and the acknowledge's crossing back (4 ``ring_clk`` cycles) and the next
  fetch's trip to the node's status byte (15) take 19 ``ring_clk`` cycles.
  The bound is therefore three frames plus 74 cycles, 98 cycles with four
  multipliers and 116 with two. Tones accepted before the write's status
  byte leaves the node must use the old word, and a tone that is not yet
  written back when the ok fetch passes the node must use the new one.
  Between the two, the outputs decide where the write landed, and no tone may
  use the old word after one has used the new.
* *Busy fetch.* With three flops in each direction of the handshake, a fetch
  sent right behind a read still finds it running. ``test=ring`` requires at
  least one such busy answer.
* *Clearing time.* With no other memory traffic, STATUS must still show
  clearing 100 cycles before the specified 3,190 cycles (1,025 for the error
  memories, 40 cycles), counted from the CONTROL write's status byte at the
  node, and must show it done 100 (40) cycles after. Every clearing must also
  end within 7,200 cycles, plus 600 for the ring reads that poll it.
* *Frame phase.* The frame length is measured from two tones offered back to
  back (14 with two multipliers, 8 with four). After a core reset the phase is
  taken again from the first accepted tone, because the internal release
  comes one or two edges after the port's.

Note that the two-state simulator does not wake the design's combinational
logic for a port that a class task writes between clock edges. Ports that
change between edges are therefore driven from module processes (the ring
driver, the demapper and the first byte of an immediate packet).

Results
-------

On the RTL all ten runs pass in 5.3 s together. They reach 100% of the
lines (668) and 99.7% of the branches (286 of 287). The branch left is the
``test_mode`` bypass of the reset synchronizers, because the testbench holds
``test_mode`` low. The scan shift simulation runs that path.

``make bench-cmul4`` copies the RTL to ``build/cmul4/rtl`` with
``NUM_CMUL = 4`` and runs all ten runs of the bench on the copy through
sign-off's bench. It is one of the landing checks. They pass with 14 cycles
of latency on every tone and 8,198 cycles a symbol, and also with the
simulator's seed 2. The write times of ``test=ring_starved`` over 60 seeds, in cycles,
come in steps of one fetch (28 cycles):

=================================================== ================== ==================
RTL                                                 ``NUM_CMUL = 2``   ``NUM_CMUL = 4``
=================================================== ================== ==================
as it stands                                        56 or 84 (bound    56 or 84 (bound
                                                    116)               98)
ring writes at SRAM offset 4 only with a frame of 8 as above           1,316, run fails
=================================================== ================== ==================

In the second copy a tone of the starved index is in flight at every offset
4, so the fetch returns busy until the last of those tones has been written
back, and the write lands after it.

A copy of the RTL whose ring node rewrites the data bytes of a fetch
answered 0x03 or 0x04 with zeros, as for ok, fails ``test=reset_core`` on
the fetch right after a core reset that ended a coefficient write (``fetch
answered 3 changed the data bytes``) and ``test=ring`` on the fetch after a
read outside the map (``fetch answered 4 changed the data bytes``). A copy
whose fetch after a write returns the last read's result fails every run at
its first CONTROL write, where node 0's fetch returns ok with the ID
(``fetch of node 0 after a write returned ok with data 58544300``).

Mutants, with the draw of sign-off's default seed (the partition's draw runs
this testbench on ``dut.u_part0``):

============ ====================== ====================== ==========
Level        All (bar 85%)          Control (bar 70%)      Survivors
============ ====================== ====================== ==========
``xtc_top``  29 of 30 (96.7%)       20 of 20 (100%)        1
``xtc_part`` 28 of 30 (93.3%)       18 of 20 (90%)         4
============ ====================== ====================== ==========

No survivor changes an output that a legal stimulus can show:

* ``xtc_slicer``, bit 0 of the sample stuck at 0 in the clamp test
  ``x > 8191``. The bound is odd and the next value even, so the test gives
  the same answer for every sample. The same holds for bit 15 of
  ``sum + 1024`` in the lane's test ``x < -32768``, which the proof settles
  in the partition's draw. The proof does not always finish within its
  limit, and the mutant then counts as a survivor (27 of 30). Of three
  runs of the landing checks (``0f277af``, ``8705d6d`` and ``196f783``, the
  last two with the same RTL and testbench), it survived in the first and
  the last.
* ``xtc_part``, ring writes also allowed at the SRAM offsets 0 and 1. Such a
  write is decided before the next tone is accepted, so the tone reads the
  ring's value, which the ports cannot tell from a write that finished before
  the tone (the order is free).
* ``xtc_lane``, the clock of one slot register's gate inverted. The register
  loads half a cycle early, and no reader samples it before the next rising
  edge.
* ``xtc_coef_memory``, ``read_pending`` without reset. It only loads the read
  register, which every read loads again before its word is used.
* ``xtc_ring_node``, the 15-cycle wait after a core reset removed. The ring
  end clears its request toggle within three ``ring_clk`` cycles of the
  internal core reset, before the core end samples it after the shortest
  reset of 120 ns. Only a metastable synchronizer takes the fourth cycle that
  the wait covers. ``test=reset_core`` runs this case at 16 phases.

Release 1.1: the error snapshot
-------------------------------

Release 1.1 keeps the testbench and model of 1.0.1 and adds the snapshot
through ``eco/tb.patch``, which ``make eco-src`` applies with the RTL patch
into ``build/eco/src``. The patch was written from the specification,
independently of the RTL. The model holds the snapshot state, the last seen
tone and the rule of where a symbol starts, and it is off after every reset,
so the nine runs of 1.0.1 keep their stimulus and checks.

The model judges every tone at its return edge, as the specification
does, so stored errors change there rather than at acceptance, and reads of
errors in the older runs accept only words of tones already judged. The
edge at which a CONTROL write takes effect cannot be seen at the ports, so
the model takes the window from the write packet's status byte entering
node 0 to byte 2 of the fetch that answers ok. For every tone judged inside
that window it tries each edge, and the run fails if the resulting state
depends on the edge. After an arm at full rate it reads those tones back:
all eight lines of a tone must agree, and the set written must match one
edge. STATUS and ERRORS reads are checked against the model's history over
their own windows. The checks use the ports and the ring only, so the same
runs serve the gate-level netlist. Sign-off takes at most twelve runs, so
later checks extend existing runs, and the rows of ``reset_core``, ``ring``
and ``reset_ring`` below give only what the patch adds to them.

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - Run
     - What it checks
     - Review cases
   * - ``test=snapshot``
     - An arm during data traffic, with STATUS polled to read exactly armed, capturing and held; the held words against the model (the captured symbol at every tone it carries, older words elsewhere); three more sync symbols, two of them back to back, that change nothing. Re-arm while held, release while armed, sync symbols written again. An arm in a gap of a sync symbol and one at full rate, where the rest of that symbol is not written and the next is captured. Symbols ending at tone 1023 (1023 alone too), sync followed by data and by sync, ERRORS reads while capturing and while held. Sync tones 0 to 99 followed at full rate by 200 to 299 after an arm: both parts are written, STATUS shows capturing, a data tone then moves it to held, and two more such symbols change nothing.
     - T1, T2, T7, T9
   * - ``test=snapshot_meet``
     - Arm while armed, capturing and held; release while capturing, armed and held; clear while armed (a sync symbol seen during the clearing is not captured), while capturing (back to armed) and while held (words 0, state held); arm and release during clearing, which must end about 1,025 cycles after its write and not start again; a release while held during a clearing that 120 sync tones at full rate meet, after which the state reads off, the clearing ends in time, and each tone's word reads 0 or its error (the other words 0); CONTROL writes of 0x3, 0x5, 0x6 and 0x7. Last, a clear-only write while armed whose clearing starts at the return edge of a sync symbol's first tone (tones 442 to 453 at full rate). Since no port shows that edge, ``ring_clk`` is stretched to move the write's status byte later in 4 ns steps until tone 442's word, read before the clearing reaches it, holds its error after the previous write left it at 0. A request takes effect a fixed number of ``clk`` edges after its status byte, so the clearing then started exactly at that edge. Tone 443's word must read 0, STATUS must read armed through the clearing, and the next sync symbol (tones 500 to 511) must be captured whole.
     - T2, T4, T6, T7
   * - ``test=snapshot_resets``
     - A core reset, then a ring reset, alone in each state (off, armed, capturing, held), with tones running and a STATUS read sent in the first ring cycle after the reset. After a core reset the state reads off, sync symbols are written again and the symbol of the first tone after it is not captured; after a ring reset the state is kept, an arm already taken by the core holds, and the ring output reads 0 at the reset's end. A core reset 30 to 100 cycles into a clearing of the error memories, with tones 0 to 255 holding errors: STATUS reads off and not clearing, and 1,200 cycles later the words below one tone read 0 and the rest keep their errors. That tone must lie where the reset's time puts it.
     - T3, T8
   * - ``test=reset_core``
     - A core reset during the clearing of a random partition's coefficients. Ring writes first give non-zero values to one slot of each of 80 lane B words around the point that the reset's time predicts, and to all seven slots of nine words spread over both lanes (lane A's tones 0, 1, 511, 1022 and 1023, and four of lane B). The reset falls 100 to 900 tones into lane B's half of the clearing. STATUS bit 0 must read 0 just after the reset and again 3,385 cycles later, longer than a whole clearing. The probes must read 0 below one word and their own values from it on, and that word must lie in the window that the reset's time gives. Then one tone on the first kept word and one on the last cleared word go through the block, and both words are read in all slots.
     -
   * - ``test=ring``
     - The read time of ERRORS words, below.
     - T5
   * - ``test=reset_ring``
     - Reads sent at the first, second and third ``ring_clk`` edge after ``ring_rst_n`` rises, four times each at rises 0.2 to 0.8 of a cycle after an edge, to all five nodes. At the first two edges the read never comes back and the next fetch returns ok with data 0, so nothing started. At the third it answers ok and its fetch returns the ID.
     -

The host of ``test=ring`` reads words of a sync symbol (tones 0 to 63,
random lines) as a read packet and a fetch packet, first with nothing else
running and then while sync tones of other indexes are written at full rate,
so a tone write takes the error memories' port once a frame. The gap is the
number of idle ``ring_clk`` cycles between the read's last byte and the
fetch's byte 0, swept from 0 to 7 on 20 words each (12 under traffic).
Runs of 24 words then go out with a gap of 5 and the next read right behind
each fetch, or with each packet sent in the cycle after the host has seen the
status byte of the one before it come back. A word's cycles count from the
first read's byte 0 to the cycle in which the next read can start, and every
fetch of a run must return ok with the right word.

================================= ============= ============ ===============
Figure                            Specification Nodes idle   Sync tones at
                                                             full rate
================================= ============= ============ ===============
fetches busy at gaps 0 to 3       busy at 0     20 of 20     12 of 12
fetches ok at gaps 4 to 7         ok from 5     20 of 20     12 of 12
packet round trip (cycles)        6             6            6
cycles a word, gap of 5           21            21.00        21.00
cycles a word, waiting for reply  28            28.00        28.00
================================= ============= ============ ===============

All 704 timed packets came back after exactly 6 cycles. So every read had
finished 6 cycles after its status byte entered node 0, the short end of the
specification's 6 to 7, and a gap of 5 leaves one cycle to spare. The two
clocks are close to 7:2, and their phase drifts by about 13 ns over the idle
sweep, more than one ``clk`` period, so the crossings are met at every phase.

Each new check was seen to fail once on a copy of the RTL broken by hand, on
the RTL before the fix of the fault that it covers, or on a wrong expectation:

============================================== ======================= ================================
Broken copy                                    Run                     Failure
============================================== ======================= ================================
armed ignores clearing                         ``snapshot_meet``       STATUS 3, expected 1
first tone after a core reset captured         ``snapshot_resets``     STATUS 2, expected 1
no rule for tone 1023                          ``snapshot``            STATUS 2, expected 3
held state writes                              ``snapshot``            error word mismatch
capturing writes the next symbol's first tone  ``snapshot``            error word mismatch
a clear keeps capturing                        ``snapshot_meet``       STATUS 2, expected 1
clear while armed loses to a tone (before fix) ``snapshot_meet``       tone 443 written; STATUS 3,
                                                                       expected 1; the 96 words of
                                                                       tones 500 to 511 read 0
release wins over arm for 0x6                  ``snapshot_meet``       STATUS 0, expected 1
STATUS bits swapped                            ``snapshot``            STATUS 2, expected 1
a ring reset clears the state                  ``snapshot_resets``     STATUS 0, expected 1
ring output not reset                          ``snapshot_resets``     ring output 70 at the end
return register without its reset              ``reset_ring``          ring output 28, frame 1, after
                                                                       the reset's edge
node 0 fetches a pending ERRORS read as ok     ``ring``                fetch right behind the read ...
                                                                       returned 1, not busy
acknowledge synchronizer of six flops          ``ring``                fetch 5 idle cycles behind the
                                                                       read ... returned 2, not ok;
                                                                       0 of 24 words read at their
                                                                       first fetch
one more register in the ring's return path    ``ring``                came back after 7 cycles,
                                                                       expected 6; 30.00 cycles a
                                                                       word, expected 28
expectations of 20 and 27 cycles a word        ``ring``                21.00 cycles a word, expected
                                                                       20 (28.00, expected 27)
an index jump above 64 starts a symbol         ``snapshot``            STATUS 3, expected 2; tone 200
                                                                       reads ..., not the last sync
                                                                       tone's ...
state off writes nothing while clearing        ``snapshot_meet``       62 words cleared and 0 kept the
                                                                       error
release ignored while clearing                 ``snapshot_meet``       STATUS 3, expected 0; 62 words
                                                                       cleared and 0 kept the error
a tone write also moves the clearing on        ``snapshot_meet``       tone 610 reads fee001a9,
                                                                       expected 00000000
clearing without its reset                     ``snapshot_resets``     clearing 1 after a core reset;
                                                                       tone 255 cleared above the kept
                                                                       word of tone 152
ring reset released one edge later             ``reset_ring``          read taken at edge 3 after the
                                                                       ring reset: no reply
ring reset released one edge earlier           ``reset_ring``          read taken at edge 2 after the
                                                                       ring reset came back
partition clearing without its reset           ``reset_core``          node 1 STATUS shows clearing
                                                                       after a core reset during
                                                                       clearing
partition clearing restarts after a core reset ``reset_core``          node 1 STATUS shows clearing
                                                                       after a core reset during
                                                                       clearing
partition clearing takes tones before lanes    ``reset_core``          node 1: word 1583 (lane 1 tone
                                                                       559) cleared above the kept
                                                                       word 1022 (lane 0 tone 1022)
error write three edges late                   ``reset_core``,         stored error line 0 tone 1009
                                               ``reset_both``          read 00000000, expected f000f000
                                                                       (both multiplier counts)
============================================== ======================= ================================

Results on release 1.1's RTL (``make eco-verify``): all twelve runs pass,
with 17 cycles of latency on every tone and 14,339 cycles a symbol, in about
20 s of simulation together (``make eco-bench`` takes about 42 s with the
build, and ``make eco-verify`` 9 min 16 s on four cores). In
``test=reset_core`` the core reset met node 1's clearing with 1,454 to 1,485
words allowed. Words 0 to 1,478 read 0 (lane B up to tone 454) and the words
from 1,479 on kept their values. The runs reach 100% of the lines (698) and
99.7% of the branches (306 of 307, the ``test_mode`` bypass as before).
Mutants: 29 of 30 of all kinds (bar 85%) and 20 of 20 of control (bar 70%).
The survivor is the slicer's bit 0 in ``x > 8191``, which no sample can show
(see above). A mutant of the top's ring return register without its reset
could survive, since its previous node also clears and both read 0 at the
reset's end, so ``test=reset_ring`` drops ``ring_rst_n`` a quarter period
after a ``ring_clk`` edge while a packet of non-zero bytes passes, at each
of seven byte positions, and requires the ring output to read 0, frame low,
just after the second edge, where the two-flop synchronizer asserts the
reset. A copy of the RTL without that register's reset fails there at all
seven positions, one cycle before its late clear. ``make eco-bench-base``
runs the testbench in ``tb/``, in 1.0.1's nine runs, on release 1.1's RTL
and, through sign-off's gate simulation, on the ECO top's netlist. With the
testbench as it stands (``011d4e9``) and eco-4's layouts, 13 of 13 and 18 of
18 items passed (run bench-base-1).

The patch had to decide these points:

* *Read time.* The specification gives 21 and 28 cycles a word with no
  condition on other traffic, and a full read overlaps sync symbols' writes,
  so the run requires them with sync tones written at full rate too. A host
  that waits for each reply sends its next packet in the cycle after it has
  seen the status byte, as the specification's 8 + 6 + 8 + 6 counts.
* *Tones during clearing.* Among the tones written in the first 1,025 cycles
  after the CONTROL write, surely while the clearing runs, some words must
  end cleared and some with their error. That rests on the rising order of
  the clearing, which the interface gives with the core reset, and it is
  what fails when the writes are dropped.
* *Core reset during clearing.* The clearing's start cannot be seen at the
  ports, so the tone at which it stopped must lie within the window of the
  CONTROL write, from its status byte to its fetch, with a cycle to spare at
  each end.
* *Core reset during a partition's clearing.* The window is taken the same
  way, with the status byte and byte 2 of the fetch counted at the
  partition's node. A partition clears on the free offsets of the memory
  schedule, 9 of every 14 edges (3 of 8 with four multipliers), so the
  window bounds the words cleared by the fewest and the most free offsets
  that its edges can hold. It spans about 32 words, and the run requires
  the 80 probed lane B words to cover it.
* *Traffic helpers.* 1.0.1's ``traffic`` set its busy flag inside the task
  that ``fork ... join_none`` starts, so a ``stop_traffic`` issued at once
  could return before the loop had begun. In the patched testbench the flag
  is set before the fork, as the newer helpers do, while ``tb/`` keeps the
  old form.

Note that the two-state simulator was seen to lose values that a loop with
clock waits had written to its task's own variables. The new checks
therefore collect their counts in queues.

This point is left open:

* The rule for a request at a tone's return edge (T1) is not visible at the
  ports. The window check above covers its outcomes, ``test=snapshot_meet``
  reaches that edge for a clear while armed by moving the write until the
  words show it, and sign-off's equivalence carries the RTL's rule to the
  netlist. An arm or a release is not aimed at the edge in this way.
