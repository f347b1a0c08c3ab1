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
  a fetch, and a status from the interface's table.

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
     - A core reset of 120 ns in each of 36 cycles of a ring coefficient write, with a fetch in the first ``ring_clk`` cycle after it. Resets with ``rst_n`` falling 3 ns before the edge that takes a tone. Packets sent while the core is held in reset. Steps and pilot points read 0 after a reset. 16 shortest resets after an odd number of accesses, which must not replay the last write. Background traffic throughout.
     - R3, R9, S1, S4
   * - ``test=reset_both``
     - The same sweep and tone-edge resets with both resets together.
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

Every run starts from power-up with both resets, checks that a fetch with no
access since reset returns ok with data 0 and that every ID reads right, and
clears all memories before its tones. The remaining review cases (R4 to R6,
R11, R12) are layout cases and are covered by the flow's own checks.

Figures
-------

Every run ends with ``FIGURE latency_cycles`` (17 on every tone) and a line
with the tones accepted, taken and dropped by core resets. The workload run
also prints ``FIGURE symbol_cycles``, 14,339 cycles from the first accepting
edge of a symbol to the last take, against 21,875. ``test=live_regs`` prints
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
  words stay candidates. The same holds for stored errors.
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
  that the slot held from the time the read was sent.
* *Fetch data with status 0x03 or 0x04.* The interface does not give the data
  bytes, so they are not checked. With 0x01 after a read they hold its
  result, and with 0x02 they are unchanged.
* *Ring write beside other tones.* A coefficient write waits only for tones of
  its own index, so at full rate with other indices it must finish within
  four fetches.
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

On the RTL all nine runs pass in 6.4 s together. They reach 100% of the
lines (656) and 99.6% of the branches (280 of 281). The branch left is the
``test_mode`` bypass of the reset synchronizers, because the testbench holds
``test_mode`` low. The scan shift simulation runs that path.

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
  ``sum + 1024`` in the lane's test ``x < -32768``, which the proof settled
  in the partition's draw.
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
