Bariloche-XTC implementation plan
=================================

This page carries the sizes, budgets and layer plans that follow from the
specification (:doc:`spec`) and the measured design. Each figure names the
run that produced it.


Partition port budgets
----------------------

Each partition is timed alone against one set of port budgets, which holds
for all four placements. A budget is the time that the outside of a pin may
use, counted from the mean clock arrival at the partition's registers: an
input delay is when the signal reaches the pin at the latest, and an output
delay is what the top needs after the pin. The partition keeps the rest of the
11.428 ns period, less the 0.35 ns setup uncertainty. Minimum delays are 0 ns,
except on the ring input (below).

======================================= ======== ======= ======= ============
Ports                                   Clock    Max ns  Min ns  Mode
======================================= ======== ======= ======= ============
``bc_*``, ``bn_*`` (input)              clk      7.0     0.0     both
``rt_*`` (output)                       clk      7.0     0.0     both
``rst_n`` (input)                       clk      4.0     0.0     ``func``
``ring_rst_n`` (input)                  ring_clk 4.0     0.0     ``func``
``ring_in_*`` (input)                   ring_clk 20.0    -0.5    both
``ring_out_*`` (output)                 ring_clk 30.0    0.0     both
``scan_in``, ``scan_out``               own      7.0     0.0     ``func``
``scan_in``, ``scan_out``               own      25.0    0.0     ``shift``
======================================= ======== ======= ======= ============

``scan_in[0]`` and ``scan_out[0]`` belong to ``clk``, bit 1 to ``ring_clk``.
In ``shift`` both resets come straight from the top's pins, so they are
bounded like asynchronous inputs (11.428 ns) and have no budget. ``part_id``
is tied at the top and is bounded the same way in both modes.

How the figures were found
~~~~~~~~~~~~~~~~~~~~~~~~~~

The long buses run in the band on Metal3 and Metal5. With ``sg13g2_buf_8``
repeaters every 0.75 mm, the slow-corner Liberty tables and the flow's layer
resistance (Metal3 1.54 ohm/um, Metal5 0.68 ohm/um) with 0.2 fF/um of wire
capacitance, a repeated wire costs about 0.48 ns/mm on Metal3 and 0.37 ns/mm
on Metal5. We budget with the Metal3 figure. A register's clock-to-output
time is about 0.45 ns and its setup time about 0.4 ns at the slow corner. The
two levels' mean clock arrivals may lie up to 0.7 ns apart (the clock skew
limit of the specification), and we charge that spread to the top's side of
every budget. These are estimates. Flat timing with extracted parasitics
across both levels checks them.

Broadcast (``bc_*``, ``bn_*``). The tone leaves the top's input register at
the west edge and reaches the farthest partition pin after about 3.7 mm. The
top needs about 0.45 ns for its register, 1.9 ns for the wire with the 5%
derate, 0.4 ns for the branches to the four partitions and 0.7 ns for the
clock spread, which is 3.5 ns. We give it 7.0 ns, so one band-centre station
is never needed. The partition keeps 11.428 - 0.35 - 7.0 = 4.08 ns for its
port buffer, up to 2 mm of wire to its input register and the setup time,
about 1.6 ns in all.

Return (``rt_*``). The partition's return register must drive its pin within
4.08 ns, and needs about 1.2 ns. The top then has 7.0 ns for up to 3.7 mm to
the collector at the east end, its setup time and the clock spread, about
3.2 ns.

Resets (``rst_n``, ``ring_rst_n``). The top's reset synchronizers sit near
the south centre, at most about 1.6 mm from a partition's reset pin, which
costs about 1.95 ns with the spread. The partition keeps 7.08 ns to spread
each reset to its 2,700 clear pins and meet their recovery time. The ring
reset is timed on ``ring_clk``, but it also enters the core clock through the
two-flop reset copy, whose path is bounded at one core period. Its budget is
therefore also 4.0 ns.

Ring hop (``ring_*``). A node must put its registered byte on its pin within
40 - 30 - 0.35 = 9.65 ns. The hop to the next node's pin may then take up to
20 - 9.65 = 10.35 ns, against about 2 ns for the longest hop (about 3.6 mm,
from node 0 to ``u_part0``). The receiving node keeps 19.65 ns. The shortest
hop crosses only the band between ``u_part1`` and ``u_part3``, where the
byte may arrive before the mean clock by up to the clock spread less the
register and wire delays. The minimum input delay of -0.5 ns makes the
receiving partition cover that hold margin itself.

Scan. In ``shift`` the top gives the tester 20 ns at its south pins. The
wire from there to a partition pin takes less than 5 ns, so the partition
sees its scan inputs by 25 ns and must deliver its scan outputs 25 ns before
the next edge. In ``func`` nothing samples the scan ports. They keep the
budgets of the band ports so that every port stays timed.

The early sign-off run reads these constraints on the placed partition with
no missing budget or unmatched exception (``signoff run signoff/xtc_part.toml
--early``).



Floorplan sizes
---------------

The outline follows from the partition's measured cell area. The partition
is as wide as its row of three coefficient SRAMs, or wider where the band of
the top would otherwise fall under its floor, and just tall enough for its
logic to fill 52% of the free core. The top is then two partitions and a
channel wide and half as high, and the band is what lies between the two
rows of partitions.

Utilization is the placed standard-cell area (fill, decap and antenna cells
aside) over the core less each SRAM and a 10 um keep-out around it. The
outline so derived was fixed at RTL freeze: the partition's configuration
gives its core (``PART_CORE_SIZE``, 2,413.44 x 967.68 um), and its floorplan
hook (``flow/scripts/part_outline.tcl``) takes that and reports the outline
that the synthesized cell area would give beside it. The top's hook
(``flow/scripts/top_outline.tcl``) sizes the die from the partition, and
``scripts/check_floorplan.tcl`` measures utilization on the placed design.

Partition
~~~~~~~~~

The cell area is taken from the synthesized netlist, before any layout step.
Two allowances bring it to the routed area. The scan flops are counted
exactly, as the difference between each flop and its scan twin
(``sg13g2_dfrbpq_1`` at 49.0 um2 becomes ``sg13g2_sdfrbpq_1`` at 63.5 um2).
A factor of 1.15 then covers port buffers, tie cells, the scan enable tree,
the clock tree and timing and hold repair. On the first routed partition
these added 11% to the scan netlist (7% of it in placement), and the
remaining 4% is kept for the clock tree rework and the hold repair that
flat timing across both levels will ask for.

==================================== ============
Quantity                             Value
==================================== ============
cells after synthesis                21,461
cell area after synthesis            310,017 um2
scan flops (2,666), added area       38,698 um2
routed cell area (x 1.15), *A*       401,022 um2
free core at 52%, *F* = *A* / 0.52   771,197 um2
==================================== ============

The SRAMs sit in a row along the north edge, 10 um from the core edges and
20 um apart, so the row takes 3 x (784.48 + 20) = 2,413.44 um of width and
626.70 + 20 = 646.70 um of depth (*D*). With a core *W* wide, the logic strip
below the row is *F* / *W* deep, so the partition is *H* = *D* + *F* / *W*
high. The die-to-core margin *m* is 0.96 um at the west and east edges only,
which keeps the cell rails off the boundary.

For the top, a die of 2 (*W* + 2 *m*) + *c* by half that, with the channel
*c* = 30 um, leaves a band of *W* + 2 *m* + *c* / 2 - 2 *H*. Keeping it at
460 um or more gives

    *W*\ :sup:`2` - (2 *D* + 460 - *c* / 2 - 2 *m*) *W* - 2 *F* >= 0,

so *W* must be at least 2,383.6 um for the area above. The SRAM row is
wider, so it sets the width and the band comes out above its floor. With
about 6% more cell area (*A* of 425,000 um2) the band would reach its floor,
and from there on the width grows with the area, as it would with
``NUM_CMUL = 4`` (about 520,000 um2 in the first estimate). The width
is rounded up to whole sites (0.48 um) and the height to whole rows
(3.78 um), and the width grows a site at a time if the rounded height would
take the band under 460 um.

==================================== ==========================
Quantity                             Value
==================================== ==========================
core                                 2,413.44 x 967.68 um
partition (die)                      2,415.36 x 967.68 um
rows                                 256
free core                            774,664 um2
utilization expected after routing   51.8%
utilization placed                   48.3%
utilization routed (first run)       49.9%
utilization with the SRAMs counted   79.2% placed
==================================== ==========================

Every partition pin lies in the middle third of the south edge, which faces
the band: the broadcast and normalization to the west, the ring, resets and
scan around the centre with ``clk`` at the centre, and the returns to the
east. The outer thirds are left free for the error SRAMs of the top, which
would otherwise stand in front of the pins.

Top
~~~

========================================= ==========================
Quantity                                  Value
========================================= ==========================
die                                       4,860.72 x 2,430.36 um
die area                                  11.81 mm2
channel between the partitions of a row   30.00 um
band                                      495.00 um
========================================= ==========================

The north partitions are placed R0 and the south ones MX, flush with the die
edges, so their pins face the band and keep the same x order. An error SRAM
with its keep-outs is 356.46 um deep, which leaves a strip of 138.5 um of
cells and Metal3 beside it. The SRAM of a north partition stands against the
north side of the band at the east end of its column, beside that
partition's returns. The SRAM of a south partition stands against the south
side at the west end of its column, so that the two never share a stretch of
the band. The FFT pins are spread over the west edge of the band, the
demapper pins over the east edge, and the clock, resets, ring and scan pins
lie in the south end of the channel between the south partitions, where the
clock climbs into the band.

The SRAMs at the die's west and east ends (error SRAMs 2 and 1) stand a
40 um strip of rows (``TOP_PORT_STRIP``) in from the die edge, beyond
their 10 um keep-out. Each FFT and demapper pin beside them gets its
buffer in that strip, within about 40 um. With the SRAMs against the edge,
those buffers were legalized past the SRAMs, up to 640 um from their pins,
and the router took the held pin nets over the SRAMs on TopMetal1, which
broke the antenna rule on 125 of them.

Bus plan
--------

Every long bus runs in the band between the two rows of partitions, and no
bus crosses a partition. The broadcast leaves the top's input register at
the west edge and fans out to the 1,204 input pins of the four partitions;
the returns run from the partitions' pins to the collector at the east end;
the ring hops from node 0 through partitions 0, 1, 3 and 2 and back. The
plan gave the buses Metal3 and Metal5 in the band, Metal5 over the band
SRAMs and TopMetal1 to cross the band. The router also took Metal4 for the
short vertical drops to the partition pins, as the table shows.

No bus needed a station: the tightest, the broadcast, keeps about 4 ns of
setup slack in flat timing, so the 17-cycle latency keeps its 6 spare
cycles. The repeaters are the buffers that placement and repair put on each
net, roughly one per partition pin for the broadcast. Each partition's
abstract has exactly the pins of its RTL, so no partition carries a
feedthrough, and the four placements use the same pin order.

The table is written from the routed top and from the flat timing across
both levels (``make bus-plan``), so it always matches the routed database.

.. include:: bus_plan_table.rst
