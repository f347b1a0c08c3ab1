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

The RTL is frozen (see the specification, *Floorplan*). Figures come from
`make signoff` run from a clean checkout of commit `742275e` (run
signoff-3), which built both levels from the RTL to GDS with metal fill,
signed off the partition and then the top (SIGNOFF PASS for each), and ran
the project's own checks, which were then run again on sign-off's netlists
and parasitics as `make signoff` does since `de86094`; runs are recorded in
[runs/](runs/README.rst).
The same command from a clean checkout of `360dbca`, before the metal fill,
gave the same layouts and figures (run signoff-2).

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Latency, accepting edge to demapper take | 23 cycles | 17 on every tone, RTL and both netlists | bench `test=workload`, sign-off gatesim |
| 1,024-tone symbol at full rate | 21,875 cycles | 14,339 | bench `test=workload` |
| Setup, slow corner, 5% OCV, 0.35 ns uncertainty | 0 ns | partition +0.613 ns, top +1.683 ns, flat across both levels +0.612 ns | signoff-3, `make flat-timing` |
| Hold, fast corner, 50 ps uncertainty | 0 ns | partition +0.058 ns, top +0.025 ns, flat +0.025 ns | signoff-3, `make flat-timing` |
| Clock insertion, every flop and SRAM of both levels | 5.1 ns | 3.147 ns (`clk`), 2.380 ns (`ring_clk`) | signoff-3, `make clock-insertion` |
| Clock spread across both levels | 0.7 ns | 0.537 ns (`clk`), 0.282 ns (`ring_clk`) | signoff-3, `make clock-insertion` |
| Partition utilization (cells over core less SRAMs and keep-outs) | 52% | 49.9% routed | `make layout-check` |
| Channels between partitions | 30 um | 30.00 um | `make layout-check` |
| Band height | at least 460 um | 495.0 um | `make layout-check` |
| Static IR drop, partition share | 1.5% | 0.04% | signoff-3 |
| Partition DRC, LVS, antennas, router | 0 | 0, clean, 0, 0 | signoff-3 |
| Top DRC, LVS, antennas, router | 0 | 0, clean, 0, 0 | signoff-3 |
| Antennas across partition edges, top GDS (diode counted where joined) | 0 | 0 markers | `make antenna` |
| Density, 800 um windows, 25% of each metal | 0 windows under | partition 0, top 20 (band) | density-1, `make density` |
| Partition size | 18,000 cells (estimate) | 21,365 after synthesis, 25,586 placed | signoff-3 |

## What is closed and what is open

Closed: the specification, interface and review
([doc/spec.rst](doc/spec.rst), [doc/interface.rst](doc/interface.rst),
[doc/design_review.rst](doc/design_review.rst)); the RTL of both levels at
full size, frozen; the reference model and testbench with coverage and
mutants ([doc/verification.rst](doc/verification.rst)); constraints by level
and mode; synthesis, scan, floorplan, grid, clock trees, routing, metal
fill, GDS and abstracts of both levels; the sign-off of both levels; flat
timing, clock insertion and skew across both levels, scan shift through all
ten chains, the four-state run and the antenna check across partition
edges; the bus plan and the partition port budgets
([doc/plan.rst](doc/plan.rst)); `make signoff` from a clean checkout.

Open:

- Density: with the metal fill, every window of the partition is in range,
  but 20 windows of the top over the band's error SRAMs stay at 20.1% to
  25.0% on Metal1 to Metal5, and Activ, Metal1 to Metal3 stay under their
  global minimum, which counts over the whole chip. There is no active or
  poly fill. `make density` fails; sign-off's optional density rules are
  left off. See [doc/integration.rst](doc/integration.rst) and run
  density-1.
- In a trial where the partition's timing views changed only in their fifth
  digit, the top's flow gave a layout in which the input `dmp_ready` met
  logic without a port buffer, which sign-off's electrical check failed.
  The flow does not hold the port buffers; the signed-off layout has them.

Nothing stands in `signoff/pending`.

## Using it

The project needs the tools listed in [tools/README.rst](tools/README.rst),
OpenROAD-flow-scripts, the IHP SG13G2 kit under `$PDK_ROOT`, and the
`signoff` command, which is the project's sign-off.

| Command | What it does |
| --- | --- |
| `make ci` | the landing checks, which `.ci/run` calls: bench with coverage and mutants, the partition through placement, its equivalence, early constraint checks of both levels, floorplan check, antenna check case |
| `make bench` | the testbench runs on the RTL |
| `make synth-part synth-top` | synthesis of each level |
| `make place-part place-top` | floorplan, scan and placement of each level |
| `make signoff` | both levels from the RTL to GDS with metal fill, sign-off of the partition and the top, then `make checks` on sign-off's netlists and parasitics (about 2 h 20 min on 8 cores) |
| `make checks` | flat timing, clock insertion, scan shift, four-state, layout targets, bus plan, antennas across partition edges |
| `make antenna-case` | the antenna check on a small GDS that it must fail (a landing check) |
| `make density` | the kit's density rules on both levels' GDS (fails: see Open) |
| `make handoff` | the hand-off views of both levels in `build/handoff`, from the layouts and sign-off runs of `make signoff` (see [doc/integration.rst](doc/integration.rst)) |
| `make view-check` | the top's timing view against flat timing of both levels, by port group |
| `make images` | the layout pictures in `doc/images/` |

`build/` is a link to a folder under `/var/cache`, made by hand. Stages run
again when the content of their inputs changes.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model, testbench, simulation model of the clock-gate cell |
| `tests/` | scan shift and four-state benches, and the project's own test inputs in `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `flow/` | layout settings and hooks of both levels |
| `tools/` | tool-specific scripts and make includes |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configurations and locked limits |
| `doc/` | specification, interface, plan with bus plan and budgets, review, verification, integration notes |
| `runs/` | run table and records |
