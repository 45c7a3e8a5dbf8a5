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
| mutants caught | 85% of 30, 70% of 20 in control | slice 28 of 30, 20 of 20; top 29 of 30, 19 of 20 | S7 sign-off, mutant check after finding H6 |
| coverage | 90% of lines and branches | 100% at both levels | coverage |
| slice size | planned about 35,800 cells, limit 44,000 | 35,765 synthesized, 40,391 routed | S7 sign-off |
| spine size | planned about 16,100 cells, limit 28,000 | 16,139 synthesized, 24,033 routed | T13 sign-off |
| setup at SS, 850 MHz | no negative slack | slice +9.3 ps, top +15.5 ps, flat +10.7 ps | S7 sign-off, T13 sign-off, T13 measure |
| hold at FF and SS | no negative slack | at FF slice +7.7 ps, top +3.1 ps, flat -16.5 ps (open) | S7 sign-off, T13 sign-off, T13 measure |
| port budgets (530, 470, 590 ps, ring 2.0 ns) | met from the mean clock arrival | met, port-register skew 35.9 ps of 58.8 ps | T13 sign-off |
| insertion delay | at most 595 ps | 522.0 ps | T13 measure |
| skew across both levels | at most 100 ps | 59.1 ps | T13 measure |
| tap arrival spread | at most 20 ps at SS | 8.7 ps | T13 measure |
| early output branch | at most 360 ps | 257.6 to 406.2 ps (open); 275.8 to 353.2 ps at the tree stage of T16 | T13 measure, T16 |
| early outputs, setup from the `clk` pin | met | -479.8 ps at `dsp1_msg[0]` (open); about -33 ps is the best that hold against the mean allows at the built trees' mean arrival (specification, section 9.2) | T13 measure, T16 |
| `ring_clk` skew and tap spread over both levels | 100 ps, 20 ps (the core clock's) | 202.7 ps, 123.8 ps (open); taps 2.5 ps apart at the tree stage of T16 | T13 measure, T16 |
| clock pin transition at the slice taps | at most 45 ps at SS | 29.4 to 34.6 ps on `clk`, up to 295.8 ps on `ring_clk` (open); 36.6 to 37.1 ps and 40.9 to 44.1 ps at the tree stage of T16 | T13 measure, T16 |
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

Both levels end in SIGNOFF PASS on runs S7 and T13, but the project's own flat measurements still fail there, so the design is not signed off. The causes of the flat misses are fixed in the flow (runs S8, T14 and T15 in `runs/`). The first build from an empty folder is under way (runs S9, T16 and T16b): its slice passed every layout check of its sign-off, and its whole sign-off passed with `--record` (S9 sign-off), and its top (run T17, built again from placement with a larger egress fence) routed with no marker and was in its closing ECO's second pass at this landing. The RTL is frozen (specification, section 12).

Closed:

- Sign-off of the slice (28 checks) and of the top (29 checks) (S7 sign-off, T13 sign-off).
- Flat setup, insertion, skew, tap spread, cross-partition hold, hold buffers and SLVT share (T13 measure).
- Scan flush through every chain of the final netlists (S7, T13).
- The planned size and the built outline and die in the specification (design review, finding C6).
- Stage keys from content, the README, the H-tree script and the integration notes (findings C5, C8, H3, H5).
- A closing ECO that routes only the changed nets and agrees with sign-off within 1.2 ps on run T13's data (finding C4).
- The top's global route after the new trees: 3 to 7 minutes without overflow, with hold repaired by the HB delay cells (runs T16 and T16b).
- The bench's part of finding H6: preempt tests on all eight slices, the requeue sweep over every bin, a counted refinement cancel and tests for three top mutant survivors.

Open, each in `signoff/pending` or the design review:

- Flat hold at FF at the `ring_clk` outputs (-16.5 ps) and inside the ring node of slices 2 and 6 (-2.6 ps), fixed in the flow by a `ring_clk` H-tree and a 45 ps clock pin budget, not yet routed (findings C1, C2).
- The early output branch and flat hold of -1.1 ps at two dispatch outputs, fixed in the flow by an egress fence and port hold against the mean over both levels, not yet routed; the dispatch outputs' setup from the `clk` pin, which hold against the mean allows only at a mean clock arrival under 467 ps at SS (finding C3).
- The slice outputs' load against the 4 fF budget (the views now carry it as a limit), not yet measured on a routed top.
- One clean build (finding C7), and the hand-off set, budgets and per-path report from it (findings H1, H2, H4).
- Coverage of one mirrored slice alone, which the sign-off command cannot measure (finding H6).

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
| `make measure` | the project's own measurements: flat timing, insertion and skew of both clocks, tap transitions, early branch, cross-partition hold, slice budgets, hold buffers, SLVT share |
| `make top-htree` | the core clock's H-tree alone on the placed top, with each tap's arrival at SS |
| `make handoff`, `make handoff-test`, `make handoff-bad` | the hand-off views of both levels and their manifest; the test that reproduces the final slack from them, and its bad inputs |
| `make cross-report`, `make cross-report-bad` | the report of every cross-partition path, and its bad inputs |
| `make measure-budgets`, `make measure-budgets-bad` | the slice budgets against what the top delivers, and its bad inputs |
| `make stage-keys-test` | the stage runner keeps a stage in a second checkout and redoes it when an input changes |
| `make signoff` | both levels to GDS, the whole sign-off run of each and the own measurements |
| `make slice-views-bad` | the slice view's derate step on a model with one arc moved: it must stop |
| `make prove-scan-inputs`, `make prove-scan-inputs-bad` | proof for the func SDC's setup false path from the scan inputs, on the final netlists; and its runs on a tied scan enable and a wrong flop function, which must fail |
| `make slice-scan-flush`, `make top-scan-flush` | scan flush simulation through every chain of the placed netlist; `-final` targets do the same on the final netlist |

CI runs the model, the four-state check, the bench and coverage, then the slice flow through global placement with the floorplan and scan check, the tests of the project's own checks and the early sign-off checks, beside the mutant checks of both levels. It took 33 minutes at the last landing, over the 20 minutes aimed at, and a local run of its steps after the bench work of finding H6 took 51 minutes with the mutant checks at two jobs beside a layout run (specification, section 13.3).

Build results go to `build/`, which may be a link to a kept folder. A flow stage is redone only when the content of one of its inputs or its command line changes, never because of a file's date or the checkout's location (`scripts/run_stage.sh`). The key is a SHA-256 over the input files and the command line, in which the checkout's path and the target of a linked `build/` are written as one token, and netlists are hashed without their source attributes, so a checkout at another path reuses a kept `build/`. Thread counts are part of the key and default to `SLICE_THREADS=8` and `TOP_THREADS=8`. The pictures in `doc/images/` are made by `make pictures`.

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
| `doc/` | specification, interface specification, integration notes and design review |
| `runs/` | table of runs, a record of each run that decided something, and the result history |
