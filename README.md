# Bariloche-XTC

Bariloche-XTC is the upstream crosstalk canceller of an 8-port VDSL2
vectoring chip. It takes each tone's eight equalized samples from the FFT
cluster, removes the crosstalk that every line picks up from the other seven
with per-tone complex coefficients, slices the result, adapts the
coefficients by normalized LMS and hands the cancelled samples to the
demapper. It is built in IHP SG13G2 at 87.5 MHz as a top level (`xtc_top`)
and four identical hardened partitions (`xtc_part`, two lines each), with 16
SRAMs, on a 4.86 x 2.43 mm die.

![Routed top level: four partitions around the band](doc/images/xtc_top.png)

## Targets and results

The RTL of 1.0.1 is frozen (see the specification, *Floorplan*), with the
partition's core fixed in its flow configuration, and release 1.1 changes
the top only by the patches in `eco/`. The figures come from run eco-4:
`make signoff` in a clean checkout of commit `9b9c0ad` with an empty build
folder (both levels SIGNOFF PASS with `--record`, and the project's own
checks on sign-off's netlists and parasitics of that build). The commits
after it change no RTL, constraint or layout script, only documents, the
testbench and the runs of the four-multiplier landing check. Release 1.1.1
is commit `5e67186`, where the release bars of both levels passed on those
layouts (release-5). Runs are recorded in [runs/](runs/README.rst).

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Latency, accepting edge to demapper take | 23 cycles | 17 on every tone, RTL and both final netlists | bench `test=workload`, sign-off gatesim, eco-4 |
| 1,024-tone symbol at full rate | 21,875 cycles | 14,339 (RTL and final netlist) | bench `test=workload`, eco-4 |
| Setup, slow corner, 5% OCV, 0.35 ns uncertainty | 0 ns | partition +0.669 ns, top +1.366 ns, flat across both levels +0.668 ns | eco-4, `make flat-timing` |
| Hold, fast corner, 50 ps uncertainty | 0 ns | partition +0.075 ns, top +0.056 ns (at `fft_data[163]`), flat +0.075 ns | eco-4, `make flat-timing` |
| Clock insertion, every flop and SRAM of both levels | 5.1 ns | 3.355 ns (`clk`), 2.376 ns (`ring_clk`) | eco-4, `make clock-insertion` |
| Clock spread across both levels | 0.7 ns | 0.608 ns (`clk`), 0.267 ns (`ring_clk`) | eco-4, `make clock-insertion` |
| Die area, top | 11,813,299 to 11,813,300 um2 | 11,813,299 um2 (4,860.72 x 2,430.36 um) | eco-4, goals |
| Die area, partition | 2,337,295 to 2,337,336 um2 | 2,337,296 um2 (2,415.36 x 967.68 um) | eco-4, goals |
| Partition utilization (cells over core less SRAMs and keep-outs) | 52% | 50.3% routed | eco-4, `make layout-check` |
| Channels between partitions | 30 um | 30.00 um | eco-4, `make layout-check` |
| Band height | at least 460 um | 495.0 um | eco-4, `make layout-check` |
| Static IR drop, partition share (fed over its TopMetal1 pins) | 1.5% | 0.048% (VSS, 0.58 mV) | eco-4 |
| Static IR drop, top share (fed at both ends of its 64 TopMetal2 straps) | 1.5% | 0.18% (VDD 2.11 mV, VSS 2.01 mV) | eco-4 |
| Supply current density, worst share of the technology's DC limit | 100% | partition 10.3%, top 9.1% (VSS Metal1) | eco-4, `make current-density` |
| Partition DRC, LVS, antennas, router | 0 | 0, clean, 0, 0 | eco-4 (DRC with extra rules) |
| Top DRC, LVS, antennas, router | 0 | 0, clean, 0, 0 | eco-4 (DRC with extra rules) |
| ECO: cells of 1.0.1 moved, removed, resized | 0 | 0, 0, 0 (124 added) | eco-4, frozen |
| ECO: nets routed again | the 187 changed (ceiling 188, see eco-4) | 187 by a compare of the DEFs, 188 by sign-off | eco-4, goals |
| Every signal port on its own buffer | every port | 601 of 601 (top; sign-off: 0 ports meet logic without a buffer), each port's net held to its buffer, west and east buffers within 42 um of their pins | eco-4 electrical, portbuf-1, antenna-1 |
| Timing view against flat timing, by port group | not optimistic | VIEWCHECK | eco-4, `make view-check` |
| Antennas across partition edges, top GDS (diode counted where joined) | 0 | 0 markers | eco-4, `make antenna` |
| Density, 800 um windows, 25% of each metal | 0 windows under | 0 (ECO top's GDS with the four partitions) | density-4 |
| Density, global minima | Activ 35%, metals 35% or 25% | Activ 32.35% (chip to close), every metal met | density-4 |
| Partition size | 18,000 cells (estimate) | 21,365 after synthesis, 25,670 placed | signoff-6, eco-4 (same netlist) |

## How the top is built

Release 1.1 adds the error snapshot: a CONTROL write arms it, the error
memories then take exactly one whole sync symbol and hold it until the host
arms again or releases, and STATUS bits 2:1 show the state (see the
specification, *Error snapshot*). Without it a host, which needs 6.9 ms or
more to read all 8,192 words against 64.25 ms between sync symbols, could
read two symbols' errors mixed with nothing to show it.

The top of release 1.1 is an ECO on release 1.0.1's routed top. Since 1.0.1,
`rtl/xtc_part.sv` (ring writes at SRAM offsets 0 and 1 with a frame of 8),
`tb/xtc_tb.sv`, `flow/xtc_part/config.mk` and `flow/scripts/part_outline.tcl`
have changed; make still rebuilds the two-multiplier partition's netlist and
the GDS of 1.0.1's partition and top (the flow's `base` variant) byte for
byte (eco-4).
The snapshot stands as patches in `eco/` (`eco/rtl.patch`, `eco/tb.patch`),
which make applies to a copy under `build/eco/src`. `make pnr-top-eco`
carries the patched RTL onto 1.0.1's routed top: the snapshot's cells and
node 0's new gates in free sites, 16 new registers on copies of nearby clock
leaves and in scan chain 0, only the nets whose pins change routed again,
and no cell of 1.0.1 moved, removed or resized. The partition, the pins and
the outline do not change. Sign-off's equivalence proves the ECO netlist
against the patched RTL synthesized again. The testbench in `tb/` as it
stands passes 1.0.1's nine runs on the patched RTL and on eco-4's ECO
netlist (`make eco-bench-base`, run bench-base-1 at `011d4e9`: bench 13 of
13, gate simulation 18 of 18). Every script and patch of the ECO serves
the current layout; none is kept only for an earlier one.

To build release 1.0.1's top from this tree, `make synth-top
pnr-top-finish` builds it, and `make signoff-base-top` signs it off alone.
Checks, hand-off and pictures take it with `TOP_VARIANT=base
SO_TOP=build/so_top TOP_SIGNOFF=signoff/xtc_top.toml
CHECK_TOP_RTL='$(TOP_RTL)'`.

## Releases

| Release | Commit | Layouts | Release bars |
| --- | --- | --- | --- |
| 1.0 | `4aeca5e` | signoff-5 | release-2 |
| 1.0.1 | `f6fa05c` | signoff-6 (partition GDS `2d3007fe...`, top `4c99d9b1...`) | release-3 |
| 1.1 | `46d5aec` | eco-2 (ECO top `f6a4a783...`) | release-4 |
| 1.1.1 | `5e67186` | eco-4 (ECO top `53eb53d4...`, partition and 1.0.1 top unchanged) | release-5 |

What each release changes:

- 1.0: the canceller of the specification, the four partitions and the top
  to GDS, both levels signed off.
- 1.0.1: buffers beside the top's SRAM inputs that timing repair leaves over
  their slew limit; the west and east error SRAMs stand 40 um clear of the
  die edge, with the buffers of the pins beside them in that strip; routing
  of both levels stops on an antenna violation; the top's IR drop is judged
  with its supply fed at both ends of its straps, and supply current density
  is checked at both levels.
- 1.1: the error snapshot (CONTROL bits 1 and 2, STATUS bits 2:1), added by
  an ECO on 1.0.1's routed top; pins, partitions and 1.0.1's cells unchanged.
- 1.1.1: a clear request keeps the snapshot armed at its edge, ahead of any
  tone's move, so a clear-only CONTROL write whose clearing starts at a sync
  symbol's first return edge does not capture that symbol; with four
  multipliers, ring writes also take the SRAM offsets 0 and 1, so a
  coefficient write lands while tones of its index come every third frame
  (the two-multiplier netlist is unchanged); the partition's core is fixed
  in its flow configuration, and the die area goals of both levels have a
  lower bound, so an outline one row smaller fails sign-off.

## What is closed and what is open

Closed: the specification, interface and review
([doc/spec.rst](doc/spec.rst), [doc/interface.rst](doc/interface.rst),
[doc/design_review.rst](doc/design_review.rst)); the RTL of both levels at
full size, frozen, with the partition's outline fixed in its configuration;
the reference model and testbench with coverage and mutants
([doc/verification.rst](doc/verification.rst)), and all its runs with four
multipliers; constraints by level and mode; synthesis,
scan, floorplan, grid, clock trees, routing, GDS and abstracts of both
levels; port buffers held at their pins through placement; active and metal
fill with every density window in range on the ECO top; flat timing, clock
insertion, skew and arrival across both levels, scan shift through all ten
chains, the four-state run and the antenna check across partition edges;
the bus plan and the partition port budgets ([doc/plan.rst](doc/plan.rst));
the hand-off views, the chip-level trial of the top's abstract, and the
integration notes; the antenna guard at the route stage of both levels; the
top's IR drop fed at its strap ends, and the supply current density of both
levels; releases 1.0, 1.0.1 and 1.1. For release 1.1.1: the snapshot's clear
request ahead of a tone's move, ring writes with four multipliers, the
frozen outline with the die area goals' lower bounds, and run eco-4 (`make
signoff` from a clean checkout, both levels SIGNOFF PASS with `--record`,
own checks, hand-off, view check and chip-level trial), and the release bars
of both levels on its layouts (release-5).

Open:

- Sign-off counts one rerouted net more than a compare of the two DEFs
  finds (188 against 187 in eco-4, and one more in every earlier ECO run).
  The compare gives 187 on the start and final DEFs that sign-off writes
  too. The goal's ceiling is 188 with that reason, and the one net is not
  explained.
- Density: Activ's global minimum (32.35% against 35%) is left to the
  chip's fill, since the rows are full of cells and no fill may go over a
  cell, so the top's density rules stay off in its sign-off with that
  reason. `make signoff-density` runs them on the ECO top, where that rule
  is the only one missed and every window is in range (density-4, on
  eco-4's layouts).
- Sign-off's parasitics leave all fill out. With every capacitance 50%
  higher, flat setup misses by 0.362 ns on the partition's own paths, as in
  1.0.1 (`make fill-bound`, eco-4; +0.324 ns at 20% higher). That factor is
  a bound, not an estimate.
- In the chip-level trial, 9 nets into the top's inputs break the antenna
  ratio when their chip wire has no driver (65 in 1.0), so the chip's
  antenna repair must cover them.
- The buffers of the south pins (clocks, resets, ring and scan) stand 21
  to 226 um up the 30 um channel between the south partitions, on Metal2
  to Metal4; they break no rule, and the view check finds their ports
  pessimistic (antenna-1, release-3).
- The bench cannot see the rule for a request at a tone's return edge
  (review case T1) at the ports; it reaches that edge only for a clear
  while armed. See the verification notes.
- The partition's mutant score is 27 or 28 of 30 from run to run with the
  same RTL and testbench: the proof that settles the lane's bit-15 clamp
  mutant does not always finish. Both pass the 85% bar.

`signoff/pending` is empty. No limit misstates the requirements.

## Using it

The project needs the tools listed in [tools/README.rst](tools/README.rst),
OpenROAD-flow-scripts, the IHP SG13G2 kit under `$PDK_ROOT`, and the
`signoff` command, which is the project's sign-off.

| Command | What it does |
| --- | --- |
| `make ci` | the landing checks, which `.ci/run` calls: the bench with coverage and mutants on 1.0.1's RTL, all its runs with four multipliers, the bench on release 1.1's patched RTL with coverage and mutants, the partition through placement, its equivalence, early constraint checks of both levels, floorplan check, antenna check case, DEF splice case |
| `make bench` | the testbench runs on 1.0.1's RTL |
| `make bench-cmul4` | every run of the testbench on a copy of the RTL with `NUM_CMUL = 4` |
| `make eco-src` | release 1.1's sources: 1.0.1's RTL and bench with the patches of `eco/` applied, in `build/eco/src` |
| `make eco-bench`, `make eco-verify` | the patched bench on the patched RTL, and with coverage and mutants |
| `make eco-bench-base` | the testbench in `tb/` as it stands, in 1.0.1's nine runs, on the patched RTL and on the ECO top's netlist |
| `make synth-part synth-top` | synthesis of each level (1.0.1's top) |
| `make place-part place-top` | floorplan, scan and placement of each level |
| `make pnr-top-finish` | 1.0.1's top to GDS (the flow's `base` variant) |
| `make pnr-top-eco` | the ECO of release 1.1 on 1.0.1's routed top, to GDS (variant `eco`) |
| `make signoff` | both levels and the ECO top from the RTL to GDS with fill, sign-off of the partition and then of the ECO top, each with `--record`, then `make checks` on sign-off's netlists and parasitics of the partition and the ECO top (3 h 27 min on 8 cores from an empty build folder in eco-4, mostly the DRC of both levels; 36 GB of memory at its peak) |
| `make signoff-base-top` | sign-off of 1.0.1's top alone, outside `make signoff` |
| `make checks` | flat timing, clock insertion and arrival at the port registers, scan shift, four-state, layout targets, bus plan, antennas across partition edges, supply current density of both levels (and a scaled copy that it must fail) |
| `make release` | sign-off's release bars on the partition and the ECO top, after `make signoff` and a committed record |
| `make signoff-density` | the ECO top's DRC with the kit's density rules (`signoff/xtc_top_snapshot_density.toml`; `TOP_DENSITY_SIGNOFF=signoff/xtc_top_density.toml` for 1.0.1's top) |
| `make handoff` | the hand-off views of the partition and the ECO top in `build/handoff`, from the layouts and sign-off runs of `make signoff` (see [doc/integration.rst](doc/integration.rst)) |
| `make view-check` | the top's timing view against flat timing of both levels, by port group |
| `make chip-trial` | the top's abstract from `make handoff` placed in a die, its supply straps joined to a ring and every signal pin routed by the router at chip level |
| `make fill-bound` | flat timing with every capacitance raised (`FILL_CAP_FACTOR`, 1.5 unless given), a bound on what the fill could take |
| `make antenna-case` | the antenna check on a small GDS that it must fail (a landing check) |
| `make splice-case` | the ECO's DEF splice on small DEFs: one that it must splice, three bad ones that it must refuse (a landing check) |
| `make antenna-guard GUARD_DB=FILE` | the route stage's antenna guard on any routed database |
| `make power-sources` | writes the top's IR feed points, both ends of each TopMetal2 strap, into `signoff/xtc_top_power.toml` |
| `make feed-currents` | the current at each of those feed points in the top's last sign-off run |
| `make images` | the layout pictures in `doc/images/` |

`build/` is a link to a folder under `/var/cache`, made by hand. Stages run
again when the content of their inputs changes.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model, testbench, simulation model of the clock-gate cell (release 1.0.1) |
| `eco/` | release 1.1's changes as patches to the RTL and bench, and its design descriptions |
| `tests/` | scan shift and four-state benches, and the project's own test inputs in `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `flow/` | layout settings and hooks of both levels |
| `tools/` | tool-specific scripts and make includes |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configurations and locked limits |
| `doc/` | specification, interface, plan with bus plan and budgets, review, verification, integration notes |
| `runs/` | run table and records |
