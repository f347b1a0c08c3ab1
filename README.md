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
the layouts built from commit `1117600` (RTL) and `1a72b67` (flow), and from
the runs named in the last column, recorded in [runs/](runs/README.rst).
Both levels are signed off: `signoff` gave SIGNOFF PASS for `xtc_part` and
then for `xtc_top` (run signoff-1).

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Latency, accepting edge to demapper take | 23 cycles | 17 on every tone, RTL and both netlists | bench `test=workload`, sign-off gatesim |
| 1,024-tone symbol at full rate | 21,875 cycles | 14,339 | bench `test=workload` |
| Setup, slow corner, 5% OCV, 0.35 ns uncertainty | 0 ns | partition +0.613 ns, top +1.683 ns, flat across both levels +0.612 ns | signoff-1, `make flat-timing` |
| Hold, fast corner, 50 ps uncertainty | 0 ns | partition +0.058 ns, top +0.025 ns, flat +0.059 ns | signoff-1, `make flat-timing` |
| Clock insertion, every flop and SRAM of both levels | 5.1 ns | 2.817 ns (`clk`), 2.277 ns (`ring_clk`) | `make clock-insertion` |
| Clock spread across both levels | 0.7 ns | 0.507 ns (`clk`), 0.292 ns (`ring_clk`) | `make clock-insertion` |
| Partition utilization (cells over core less SRAMs and keep-outs) | 52% | 49.9% routed | route-1 |
| Channels between partitions | 30 um | 30.00 um | `make layout-check` |
| Band height | at least 460 um | 495.0 um | `make layout-check` |
| Static IR drop, partition share | 1.5% | 0.04% | signoff-1 |
| Partition DRC, LVS, antennas, router | 0 | 0, clean, 0, 0 | signoff-1 |
| Top DRC, LVS, antennas, router | 0 | 0, clean, 0, 0 | signoff-1 |
| Partition size | 18,000 cells (estimate) | 21,461 after synthesis, 25,586 placed | syn-1, signoff-1 |

## What is closed and what is open

Closed: the specification, interface and review
([doc/spec.rst](doc/spec.rst), [doc/interface.rst](doc/interface.rst),
[doc/design_review.rst](doc/design_review.rst)); the RTL of both levels at
full size, frozen; the reference model and testbench with coverage and
mutants ([doc/verification.rst](doc/verification.rst)); constraints by level
and mode; synthesis, scan, floorplan, grid, clock trees, routing, GDS and
abstracts of both levels; the partition's sign-off; flat timing, clock
insertion and skew across both levels, scan shift through all ten chains
and the four-state run; the bus plan and the partition port budgets
([doc/plan.rst](doc/plan.rst)).

Open: `make signoff` has not yet been run end to end from a clean
checkout. The layouts that were signed off were built stage by stage with
the same targets in the working tree; a clean run takes about three hours.
Density rules and metal fill are not checked. Nothing stands in
`signoff/pending`.

## Using it

The project needs the tools listed in [tools/README.rst](tools/README.rst),
OpenROAD-flow-scripts, the IHP SG13G2 kit under `$PDK_ROOT`, and the
`signoff` command, which is the project's sign-off.

| Command | What it does |
| --- | --- |
| `make ci` | the landing checks, which `.ci/run` calls: bench with coverage and mutants, the partition through placement, its equivalence, early constraint checks of both levels, floorplan check |
| `make bench` | the testbench runs on the RTL |
| `make synth-part synth-top` | synthesis of each level |
| `make place-part place-top` | floorplan, scan and placement of each level |
| `make signoff` | both levels from their netlists to GDS, sign-off of the partition and the top, then `make checks` |
| `make checks` | flat timing, clock insertion, scan shift, four-state, layout targets, bus plan |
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
