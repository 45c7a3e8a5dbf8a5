# Rockfowl-RQS

Rockfowl-RQS is the preemptive shortest-remaining-first RPC scheduler of a 400G SmartNIC. A spine takes one 64-bit request descriptor per cycle from the NIC receive pipeline and steers it to one of eight slices. Each slice serves 16 of the host's 128 cores. It reads the method's service class and cost estimate from a method table, files the request into cost-ordered rings in four class SRAMs, dispatches the cheapest waiting request to an idle core, preempts the longest running call for a strictly cheaper one, and steals work from its partner across the spine. The slice is one hardened partition (`rqs_slice`) placed eight times around the spine in the top level (`rqs_top`), in ASAP7 at 850 MHz (SS, 0.63 V, 100 C). The design synthesizes to about 302,000 cells (runs S7 and T13) and has 40 SRAM macros.

![Routed top level of run T13](doc/images/rqs_top_route.png)

## Targets and results

The table gives each target of the specification against its latest figure and the run that made it. The runs are named in `runs/` (Implementation runs, section 2), which also keeps the detail and history behind each figure. Timing is from extracted parasitics, and paths through the SRAMs are estimates because their timing views are typical-only.

| target | specification | measured | run |
|---|---|---|---|
| testbench runs | all pass | 12 of 12 at both levels, gatesim passes | S7 sign-off, T13 sign-off |
| ingress throughput | at least 999 per 1000 cycles | 1000 | bench (workload) |
| slice enqueue throughput | at least 999 per 1000 cycles | 1000 | bench (burst) |
| idle latency, ingress to dispatch | at most 16 cycles | 14 | bench (latency) |
| mutants caught | 85% of 30, 70% of 20 in control | slice 28 of 30, 20 of 20; top 28 of 30, 17 of 20 | S7 sign-off, T13 sign-off |
| coverage | 90% of lines and branches | 100% at both levels | coverage |
| slice size | planned about 35,800 cells, limit 44,000 | 35,765 synthesized, 40,391 routed | S7 sign-off |
| spine size | planned about 16,100 cells, limit 28,000 | 16,139 synthesized, 24,033 routed | T13 sign-off |
| setup at SS, 850 MHz | no negative slack | slice +9.3 ps, top +15.5 ps, flat +10.7 ps | S7 sign-off, T13 sign-off, T13 measure |
| hold at FF and SS | no negative slack | at FF slice +7.7 ps, top +3.1 ps, flat -16.5 ps (open) | S7 sign-off, T13 sign-off, T13 measure |
| port budgets (530, 470, 590 ps, ring 2.0 ns) | met from the mean clock arrival | met, port-register skew 35.9 ps of 58.8 ps | T13 sign-off |
| insertion delay | at most 595 ps | 522.0 ps | T13 measure |
| skew across both levels | at most 100 ps | 59.1 ps | T13 measure |
| tap arrival spread | at most 20 ps at SS | 8.7 ps | T13 measure |
| early output branch | at most 360 ps | 257.6 to 406.2 ps (open) | T13 measure |
| hold on slice-to-spine and partner paths | met at SS and FF with 5% OCV | +19.3 ps at SS, +1.7 ps at FF | T13 measure |
| hold buffers | under 10% of cell area | slice 5.61%, top 4.93% | T13 measure |
| SLVT cells | at most 28% | slice 11.66%, top 9.35% | T13 measure |
| static IR drop | 3% per rail (0.5% slice, 2.5% top) | slice 0.33%, top 2.00% | S7 sign-off, T13 sign-off |
| slice outline | 2:3 at 52% starting utilization | 87.912 x 131.76 um core at 51.9% | S7 |
| slice die | at most 11,800 um2 | 11,793.0 um2 | S7 sign-off |
| top die | at most 123,500 um2 | 123,430.3 um2 | T13 sign-off |
| plain channels | at most 10 um | slice 9.24 um, top 8.0 um | S7, T2 |
| scan chains | at most 500 flops, one clock each | longest 402 (slice), 429 (spine), flush passes | S7, T13 |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels | S7 sign-off, T13 sign-off |

## Status

Both levels end in SIGNOFF PASS, but the project's own flat measurements still fail and no `make signoff` has run from an empty build folder, so the design is not signed off. The RTL is frozen (specification, section 12).

Closed:

- Sign-off of the slice (28 checks) and of the top (29 checks) (S7 sign-off, T13 sign-off).
- Flat setup, insertion, skew, tap spread, cross-partition hold, hold buffers and SLVT share (T13 measure).
- Scan flush through every chain of the final netlists (S7, T13).
- The planned size and the built outline and die in the specification (design review, finding C6).

Open, each in `signoff/pending` or the design review:

- Flat hold at FF at the `ring_clk` outputs, -16.5 ps (finding C1).
- Flat hold at FF inside the ring node of slices 2 and 6, -2.6 ps (finding C2).
- The early output branch, and flat hold of -1.1 ps at two dispatch outputs (finding C3).
- A closing ECO that converges, stage keys from content and one clean build (findings C4, C5 and C7).
- The hand-off set, slice budgets, H-tree script, per-path report and integration notes, and the bench's open items (findings H1 to H6).

The known limitations of the design, the bench and the flow are listed in the specification (section 13).

## Tools

The project needs these installed tools: the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in `read_slang`, Verilator 5, Icarus Verilog, KLayout and Python 3 with its standard library. The ASAP7 platform of OpenROAD-flow-scripts is read in place; no kit file is copied into the repository.

## Use

The test command, run by `.ci/run` on every landing, is:

    make ci

| target | what it does |
|---|---|
| `make model` | regenerates the directed cases in `tests/cases/` and runs the reference model's self-test |
| `make sim TEST=NAME` | builds the testbench in Verilator and runs one of its runs |
| `make bench` | sign-off checks lock, design and bench at both levels |
| `make mutants` | sign-off mutant check at both levels |
| `make slice-place` | slice synthesis, floorplan, power grid, scan swap, global placement, scan stitching and detailed placement |
| `make top-place` | slice views, top synthesis with the slice as a black box, floorplan, power grid and spine placement |
| `make early` | sign-off early checks (constraints and taps) at both levels |
| `make slice-final` | slice clock trees, routing, threshold voltage ECO, GDS, views for the top and the routed picture |
| `make top-gds` | top H-tree, clock trees, routing and closing repair on the routed slice's views, final views, GDS |
| `make top-eco` | closing repair of slew, setup and hold on the routed top (part of `make top-gds`) |
| `make coverage` | sign-off coverage check at both levels |
| `make measure` | the project's own measurements: flat timing, insertion and skew, cross-partition hold, hold buffers, SLVT share |
| `make signoff` | both levels to GDS, the whole sign-off run of each and the own measurements |
| `make slice-views-bad` | the slice view's derate step on a model with one arc moved: it must stop |
| `make prove-scan-inputs`, `make prove-scan-inputs-bad` | proof for the func SDC's setup false path from the scan inputs, on the final netlists; and its runs on a tied scan enable and a wrong flop function, which must fail |
| `make slice-scan-flush`, `make top-scan-flush` | scan flush simulation through every chain of the placed netlist; `-final` targets do the same on the final netlist |

CI runs the model, the four-state check, the bench and coverage, then the slice flow through global placement with the floorplan and scan check, the tests of the project's own checks and the early sign-off checks, beside the mutant checks of both levels. It took 32 minutes at the last landing, over the 20 minutes aimed at (specification, section 13.3).

Build results go to `build/`, which may be a link to a kept folder. A stage is redone when the content of its inputs or its command line changes (`scripts/run_stage.sh`). The command line holds the thread counts and the checkout's path, so a kept build folder is reused only with the same settings at the same path (specification, section 13.3). The pictures in `doc/images/` are made by `make pictures`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench and the behavioural models of the two SRAM macros |
| `model/` | reference model and the generator of the directed cases |
| `tests/` | directed cases (`tests/cases/`, generated) and the tests of the project's own checks |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | synthesis settings and the project's own Tcl stages by level |
| `scripts/` | stage runner, floorplan and scan check, scan flush simulation |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions read by the sign-off command |
| `doc/` | specification, interface specification and design review |
| `runs/` | table of runs, a record of each run that decided something, and the result history |
