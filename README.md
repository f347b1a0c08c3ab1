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

The RTL of 1.0.1 is frozen (see the specification, *Floorplan*), and
release 1.1 changes it only by the patches in `eco/`. The figures come from
run eco-3: `make signoff`, end to end as one command, in a clean checkout of
commit `d680622` with an empty build folder (both levels SIGNOFF PASS,
recorded, and the project's own checks on sign-off's netlists and
parasitics of that build). That commit's ECO keeps the STATUS gates at node
0 and the snapshot's logic at the input stage; release 1.1 (`46d5aec`,
runs eco-2 and release-4) differs from it only in the ECO's new cells and
their places (see *Release 1.1* below). Runs are recorded in
[runs/](runs/README.rst).

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Latency, accepting edge to demapper take | 23 cycles | 17 on every tone, RTL and both final netlists | bench `test=workload`, sign-off gatesim, eco-3 |
| 1,024-tone symbol at full rate | 21,875 cycles | 14,339 (RTL and final netlist) | bench `test=workload`, eco-3 |
| Setup, slow corner, 5% OCV, 0.35 ns uncertainty | 0 ns | partition +0.669 ns, top +1.295 ns, flat across both levels +0.668 ns | eco-3, `make flat-timing` |
| Hold, fast corner, 50 ps uncertainty | 0 ns | partition +0.075 ns, top +0.036 ns, flat +0.049 ns (both at SRAM 2's `A_DIN[50]`, see eco-3) | eco-3, `make flat-timing` |
| Clock insertion, every flop and SRAM of both levels | 5.1 ns | 3.420 ns (`clk`), 2.379 ns (`ring_clk`) | eco-3, `make clock-insertion` |
| Clock spread across both levels | 0.7 ns | 0.673 ns (`clk`), 0.271 ns (`ring_clk`) | eco-3, `make clock-insertion` |
| Die area, top | 11,813,300 um2 | 11,813,299 um2 (4,860.72 x 2,430.36 um) | eco-3, goals |
| Die area, partition | 2,337,336 um2 | 2,337,296 um2 (2,415.36 x 967.68 um) | signoff-6, goals |
| Partition utilization (cells over core less SRAMs and keep-outs) | 52% | 50.3% routed | signoff-6, `make layout-check` |
| Channels between partitions | 30 um | 30.00 um | eco-3, `make layout-check` |
| Band height | at least 460 um | 495.0 um | eco-3, `make layout-check` |
| Static IR drop, partition share (fed over its TopMetal1 pins) | 1.5% | 0.048% (VSS, 0.58 mV) | signoff-6, eco-3 |
| Static IR drop, top share (fed at both ends of its 64 TopMetal2 straps) | 1.5% | 0.18% (VDD 2.11 mV, VSS 2.01 mV) | eco-3 |
| Supply current density, worst share of the technology's DC limit | 100% | partition 10.3%, top 9.1% (VSS Metal1) | eco-3, `make current-density` |
| Partition DRC, LVS, antennas, router | 0 | 0, clean, 0, 0 | signoff-6 and eco-3 (DRC with extra rules) |
| Top DRC, LVS, antennas, router | 0 | 0, clean, 0, 0 | eco-3 (DRC with extra rules) |
| ECO: cells of 1.0.1 moved, removed, resized | 0 | 0, 0, 0 (122 added) | eco-3, frozen |
| ECO: nets routed again | the 186 changed (ceiling 187, see eco-3) | 186 by a compare of the DEFs, 187 by sign-off | eco-3, goals |
| Every signal port on its own buffer | every port | 601 of 601 (top; sign-off: 0 ports meet logic without a buffer), each port's net held to its buffer, west and east buffers within 42 um of their pins | eco-3 electrical, portbuf-1, antenna-1 |
| Timing view against flat timing, by port group | not optimistic | 0 figures optimistic at either corner | eco-3, `make view-check` |
| Antennas across partition edges, top GDS (diode counted where joined) | 0 | 0 markers | eco-3, `make antenna` |
| Density, 800 um windows, 25% of each metal | 0 windows under | 0 (1.0.1's top GDS with the four partitions) | density-3 |
| Density, global minima | Activ 35%, metals 35% or 25% | Activ 32.35% (chip to close), every metal met (1.0.1) | density-3 |
| Partition size | 18,000 cells (estimate) | 21,365 after synthesis, 25,670 placed | signoff-6 |

## Release 1.1

Release 1.1 adds the error snapshot: a CONTROL write arms it, the error
memories then take exactly one whole sync symbol and hold it until the host
arms again or releases, and STATUS bits 2:1 show the state (see the
specification, *Error snapshot*, and the interface's register map). A host
needs 6.9 ms or more to read all 8,192 words, against 64.25 ms between sync
symbols, so a read in 1.0.1 could mix two symbols' errors unseen.

The change is an ECO on release 1.0.1's routed top. The RTL, testbench,
constraints and scripts of 1.0.1 stay as they were, and the change stands
as patches in `eco/` (`eco/rtl.patch`, `eco/tb.patch`), which make applies
to a copy under `build/eco/src`. `make pnr-top-eco` carries the patched
RTL onto 1.0.1's routed top: 114 new cells in free sites, 16 new registers
on copies of nearby clock leaves and in scan chain 0, and no cell of 1.0.1
moved, removed or resized. The partition, the pins and the outline do not
change. Sign-off's equivalence proves the ECO netlist against the patched
RTL synthesized again, and 1.0.1's nine bench runs pass unchanged on the
patched RTL and the ECO netlist (`make eco-bench-base`).

Run eco-1, at `28126e3`, signed off the ECO top except for the count of
rerouted nets: the router had moved 143 nets of 1.0.1 beside the 179 whose
pins change. The ECO now routes only the changed nets, with every other net
held as fixed wiring in a scratch session of the router, and splices their
wiring into the patched DEF (runs/eco-2). Run eco-2, in a clean checkout of
`ddd1456`, signed off the ECO top in full with `--record`: SIGNOFF PASS, 31
checks passed, 114 cells added and none moved, removed or resized, and 180
nets rerouted by sign-off's count (179 by a compare of the DEFs). Beside it
the partition passed its release bars. The project's own checks (11 of
11), the hand-off, the view check (no optimistic figure) and the chip-level
trial passed on eco-2's layouts. In a clean checkout of `b3cc76c` the build
steps of `make signoff` gave the same partition, 1.0.1 top and ECO top GDS
(ECO GDS SHA-256 `f6a4a783...`). The commits after `ddd1456` add the DEF
splice's test case, the tools notes, the record and documents, and change
no layout. Release 1.1 is commit `46d5aec`: in a clean checkout of it, the
release bars of the ECO top passed on eco-2's layouts (SIGNOFF PASS, record
17 of 17, run release-4), where the partition's had passed in eco-2.

After release 1.1 (this tree, run eco-3). Run eco-2 left the ECO's new
STATUS path as the top's worst once fill is allowed for: it missed by
0.085 ns with every capacitance 20% higher and by 2.099 ns at 50% higher,
where 1.0.1 kept +0.324 ns and missed by 0.362 ns. Commit `d680622` keeps
the two gates that add the state to STATUS at node 0's result register,
puts a buffer on each state bit between them and the snapshot, lets neither
pull the snapshot's logic from the input stage, and synthesizes the
snapshot for the part of the cycle it has in the top. The ECO now adds 122
cells and routes 186 nets again (187 by sign-off's count). `make signoff`
ran end to end as one command in a clean checkout of `d680622` with an
empty build folder (eco-3, 5 h 15 min): the same partition and 1.0.1
top GDS, SIGNOFF PASS at both levels with `--record`, and the own checks,
hand-off, view check and chip-level trial passed. The fill bound is back to
1.0.1's figures on 1.0.1's paths. Top hold fell to +0.036 ns and the `clk`
spread rose to 0.673 ns, since a clock net that the ECO routes again now
reaches SRAM 2's leaf 80 ps later. The commits after `d680622` add bench
checks (the read time of review case T5, the merged case of T9, releases
and core resets that meet a clearing, reads right after a ring reset), the
ECO top's density configuration, the record and documents, and change no
layout. This tree is not released: the release bars of eco-3's layouts have
not run.

To build release 1.0.1 from this tree, `make synth-top pnr-top-finish`
builds its top (the flow's `base` variant, which the ECO starts from; in
eco-1 and eco-2 a clean checkout rebuilt its GDS `4c99d9b1...` exactly), and `make
signoff-base-top` signs it off alone. Checks, hand-off and pictures take
1.0.1's top with `TOP_VARIANT=base SO_TOP=build/so_top
TOP_SIGNOFF=signoff/xtc_top.toml CHECK_TOP_RTL='$(TOP_RTL)'`. Release
1.0.1 is commit `f6fa05c`.

## Release 1.0.1

Release 1.0.1 is commit `f6fa05c`. Its layouts are those of signoff-6, a
clean `make signoff SIGNOFF_FLAGS=--record` of `7e8bc6a` that passed both
levels and every own check; `f6fa05c` adds that record, documents and the
table writer of `make feed-currents`, and changes no input of a layout or
of sign-off. In a clean checkout of `f6fa05c` the release bars of both
levels, `make handoff`, `make view-check` and `make chip-trial` passed on
those layouts (release-3). A clean `make signoff` of `f6fa05c` itself,
compared with that record, then gave SIGNOFF PASS at both levels (record
17 of 17 each), the same GDS and every own check passed (signoff-7). GDS
SHA-256: partition `2d3007fe...` (unchanged since `3166a3f`), top
`4c99d9b1...`.

Changes since 1.0, none in the RTL, the outline, the pins or the
partition's layout:

- Each port's net to its buffer is held through timing repair
  (`5092a46`), which removes the timing view's hold optimism at the scan
  ports (portnet-1; release-3 shows every figure pessimistic).
- Error SRAMs 1 and 2 stand 40 um off the die's east and west edges, so
  that the port buffers legalize beside their pins; the held pin nets had
  broken the antenna rule on 125 nets (antenna-1). The route stage of both
  levels now stops on any antenna violation that the router leaves.
- SRAM inputs that the timing repair leaves over their slew limit are
  buffered at the pin after routing, with a guard that stops the flow on
  any left (slew-1).
- The top's IR drop is taken with the supply fed only at both ends of its
  64 TopMetal2 straps (`signoff/xtc_top_power.toml`, `make
  power-sources`), where the chip joins them; `make feed-currents` gives
  the current at each strap end.
- `make checks` judges supply current density at both levels against the
  technology LEF's DC limits (`make current-density`).

## Release 1.0

Release 1.0 is commit `4aeca5e`: the RTL, constraints, flow and sign-off
configuration whose clean checkout passed `make signoff` at both levels
(signoff-5, at `05ec2d8`, which differs only in hand-off scripts), and
whose layouts, the same files, passed the release bars at both levels in a
second clean checkout (release-2). Its timing view of the top read hold
56 ps better than flat timing at `scan_in[0]`, which 1.0.1 removes.

## What is closed and what is open

Closed: the specification, interface and review
([doc/spec.rst](doc/spec.rst), [doc/interface.rst](doc/interface.rst),
[doc/design_review.rst](doc/design_review.rst)); the RTL of both levels at
full size, frozen; the reference model and testbench with coverage and
mutants ([doc/verification.rst](doc/verification.rst)); constraints by level
and mode; synthesis, scan, floorplan, grid, clock trees, routing, GDS and
abstracts of both levels; port buffers held at their pins through
placement; active and metal fill with every density window in range; the
sign-off of both levels with the release bars; flat timing, clock
insertion, skew and arrival across both levels, scan shift through all ten
chains, the four-state run and the antenna check across partition edges;
the bus plan and the partition port budgets
([doc/plan.rst](doc/plan.rst)); the hand-off views, with the top's
supply strap ends open to the chip's grid, the chip-level trial of the
top's abstract, and the integration notes; one clean `make signoff`
passing both levels; the antenna guard at the route stage of both levels;
the top's IR drop fed at its strap ends, and the supply current density of
both levels; releases 1.0 and 1.0.1. For release 1.1: the snapshot's
specification, its review (T1 to T9), the patched RTL and bench with
coverage and mutants, 1.0.1's bench unchanged on the patched RTL and the
ECO netlist, the ECO stage with only the changed nets routed again, the
full sign-off of the ECO top (SIGNOFF PASS, recorded), the partition's
release bars, the own checks, hand-off, view check and chip-level trial on
the ECO top (eco-2), and the partition, 1.0.1's top and the ECO top
rebuilt exactly from a clean checkout; release 1.1 (release-4). After it:
`make signoff` end to end from a clean checkout, with the ECO's STATUS path
mended so that the fill bound is 1.0.1's again (eco-3), and the bench's
read-time, merged-symbol, clearing and ring-reset checks.

Open:

- Release bars of eco-3's layouts (`make release`, about an hour): not run,
  so the tree after release 1.1 is signed off with `--record` but not
  released.
- Top hold is +0.036 ns at SRAM 2's `A_DIN[50]` and the `clk` spread 0.673
  ns (limit 0.7) in eco-3, against +0.054 ns and 0.612 ns in eco-2: the ECO
  hangs each new clock leaf on the input net of the leaf it copies and
  routes that net again, and its new route of `clknet_14_0__f_clk` reaches
  SRAM 2's leaf buffer 80 ps later. The next ECO should choose leaves away
  from the SRAMs' branches or keep that net's route.
- Sign-off counts one rerouted net more than a compare of the two DEFs
  finds (187 against 186 in eco-3, 180 against 179 in eco-2, 322 against
  321 in eco-1). The goal's ceiling is 187 with that reason, and the one
  net is not explained.
- Density: Activ's global minimum (32.35% against 35%, density-3) is left to
  the chip's fill, since the rows are full of cells and no fill may go
  over a cell; the top's density rules stay off in `signoff/xtc_top.toml`
  with that reason. `make signoff-density` runs them, now on the ECO top
  (`signoff/xtc_top_snapshot_density.toml`), where they have not run yet
  (eco-3); on 1.0.1's top they gave every window in range (density-3).
- Sign-off's parasitics leave all fill out. With every capacitance 50%
  higher, flat setup misses by 0.362 ns on the partition's own paths, as in
  1.0.1 (`make fill-bound`, eco-3; +0.324 ns at 20% higher). That factor is
  a bound, not an estimate.
- In the chip-level trial, 9 nets into the top's inputs break the antenna
  ratio when their chip wire has no driver (65 in 1.0), so the chip's
  antenna repair must cover them.
- The buffers of the south pins (clocks, resets, ring and scan) stand 21
  to 226 um up the 30 um channel between the south partitions, on Metal2
  to Metal4; they break no rule, and the view check finds their ports
  pessimistic (antenna-1, release-3).
- The bench cannot see the rule for a request at a tone's return edge
  (review case T1) at the ports; see the verification notes.

`signoff/pending` is empty. No limit misstates the requirements.

## Using it

The project needs the tools listed in [tools/README.rst](tools/README.rst),
OpenROAD-flow-scripts, the IHP SG13G2 kit under `$PDK_ROOT`, and the
`signoff` command, which is the project's sign-off.

| Command | What it does |
| --- | --- |
| `make ci` | the landing checks, which `.ci/run` calls: the bench with coverage and mutants on 1.0.1's RTL, its starved coefficient write with four multipliers, the bench on release 1.1's patched RTL with coverage and mutants, the partition through placement, its equivalence, early constraint checks of both levels, floorplan check, antenna check case, DEF splice case |
| `make bench` | the testbench runs on 1.0.1's RTL |
| `make bench-cmul4` | the testbench's coefficient write starved by tones of its index, on a copy of the RTL with `NUM_CMUL = 4` |
| `make eco-src` | release 1.1's sources: 1.0.1's RTL and bench with the patches of `eco/` applied, in `build/eco/src` |
| `make eco-bench`, `make eco-verify` | the patched bench on the patched RTL, and with coverage and mutants |
| `make eco-bench-base` | 1.0.1's bench, unchanged, on the patched RTL and on the ECO top's netlist |
| `make synth-part synth-top` | synthesis of each level (1.0.1's top) |
| `make place-part place-top` | floorplan, scan and placement of each level |
| `make pnr-top-finish` | 1.0.1's top to GDS (the flow's `base` variant) |
| `make pnr-top-eco` | the ECO of release 1.1 on 1.0.1's routed top, to GDS (variant `eco`) |
| `make signoff` | both levels and the ECO top from the RTL to GDS with fill, sign-off of the partition and then of the ECO top, each with `--record`, then `make checks` on sign-off's netlists and parasitics of the partition and the ECO top (5 h 15 min on 8 cores from an empty build folder in eco-3, mostly the DRC of both levels; the top's sign-off needs about 25 GB of memory) |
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
