# Bariloche-XTC

Bariloche-XTC is the upstream crosstalk canceller of an 8-port VDSL2
vectoring chip. It takes each tone's eight equalized samples from the FFT
cluster, removes the crosstalk that every line picks up from the other seven
with per-tone complex coefficients, slices the result, adapts the
coefficients by normalized LMS and hands the cancelled samples to the
demapper. It is built in IHP SG13G2 at 87.5 MHz as a top level (`xtc_top`)
and four identical hardened partitions (`xtc_part`, two lines each), with 16
SRAMs.

![Placed top level: four partitions around the band](doc/images/xtc_top_placed.png)

## Targets and results

Figures come from commit `de85228` and the runs named in [runs/](runs/README.rst),
unless a row says otherwise. Nothing is signed off yet.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Latency, accepting edge to demapper take | 23 cycles | 17 on every tone (RTL) | bench, `test=workload` |
| 1,024-tone symbol at full rate | 21,875 cycles | 14,339 (RTL) | bench, `test=workload` |
| Core clock, slow corner, 5% OCV, 0.35 ns uncertainty | 11.428 ns | partition +0.663 ns WNS placed; top -0.398 ns placed (path since registered in RTL) | place-1 |
| Partition utilization (cells over core less SRAMs and keep-outs) | 52% | 48.3% placed | place-1 |
| Band height | at least 460 um | 495.0 um | place-1 |
| Channels between partitions | at most 30 um | 30.00 um | place-1 |
| Clock insertion, every flop and SRAM, both levels | 5.1 ns | not yet measured | |
| Clock spread across both levels | 0.7 ns | 1.34 ns on a trial partition tree | place-1 |
| Static IR drop per level | 1.5% | not yet measured | |
| Partition size | 18,000 cells (estimate) | 21,461 cells after synthesis | syn-1 |
| Top size | 10,500 cells (estimate) | 6,911 cells after synthesis | syn-1 |

## What is closed and what is open

Closed: the specification with its arithmetic, schedule, resets and ring
protocol ([doc/spec.rst](doc/spec.rst), [doc/interface.rst](doc/interface.rst)),
the design review table ([doc/design_review.rst](doc/design_review.rst)),
the RTL of both levels at full size, the reference model and testbench, the
constraints of both levels and modes, synthesis, floorplan, grid, scan
insertion and placement of both levels.

Open: the bench's `test=reset_core` run, coverage and mutants in CI, clock
trees, routing, GDS and sign-off of both levels, flat timing across the
levels, the bus plan and the final partition budgets. See
[signoff/pending](signoff/pending) once sign-off has run.

## Using it

The project needs the installed tools listed in [tools/README.rst](tools/README.rst),
OpenROAD-flow-scripts, the IHP SG13G2 kit under `$PDK_ROOT`, and the
`signoff` command, which is the project's sign-off.

| Command | What it does |
| --- | --- |
| `make ci` | the landing checks (`.ci/run` calls it): bench, partition through placement, equivalence, early constraint checks, floorplan check |
| `make bench` | the testbench runs on the RTL |
| `make synth-part synth-top` | synthesis of each level |
| `make place-part place-top` | floorplan, scan and placement of each level |
| `make signoff` | every level from a clean checkout to GDS, then sign-off |

`build/` is a link to a folder under `/var/cache`, made by hand. Stages run
again when the content of their inputs changes.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model, testbench, simulation model of the clock-gate cell |
| `constraints/` | SDC by level and mode |
| `flow/` | layout settings and hooks of both levels |
| `tools/` | tool-specific scripts and make includes |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations and locked limits |
| `doc/` | specification, interface, plan, review |
| `runs/` | run table and records |
| `tests/cases/` | the project's own test inputs |
