# Rockfowl-RQS

Rockfowl-RQS is the preemptive shortest-remaining-first RPC scheduler of a 400G SmartNIC. A spine takes one 64-bit request descriptor per cycle from the NIC receive pipeline and steers it to one of eight slices. Each slice serves 16 of the host's 128 cores. It reads the method's service class and cost estimate from a method table, files the request into cost-ordered rings in four class SRAMs, dispatches the cheapest waiting request to an idle core, preempts the longest running call for a strictly cheaper one, and steals work from its partner across the spine. The slice is one hardened partition (`rqs_slice`) placed eight times around the spine in the top level (`rqs_top`), in ASAP7 at 850 MHz (SS, 0.63 V, 100 C). The design synthesizes to about 302,000 cells (runs S7 and T13) and has 40 SRAM macros.

![Routed top level of run T19: slice outlines, their SRAM macros (blue and green), the clk H-tree (orange) and the ring_clk tree (magenta)](doc/images/rqs_top_release.png)

## Targets and results

The table gives each target of the specification against the figures of the clean build: runs S9 (slice) and T19 (top), built in one build folder that began empty. Every stage of T19 ran through `make` at commit f195305; run T19b is its routed database with the closing repair's last step, the final stage and the GDS run again by hand at commit 28083a8, which fixed a database write that dropped the router's patches (records: `runs/t17_t18_hold_views.rst`, `runs/t19_eco_opens_loads.rst`). Measurements are from T19's final data, sign-off figures from T19b. Timing is from extracted parasitics, and paths through the SRAMs are estimates because their timing views are typical-only.

| target | specification | measured | run |
|---|---|---|---|
| testbench runs | all pass | 12 of 12 at both levels, gatesim passes | S9 sign-off, T19b sign-off |
| ingress throughput | at least 999 per 1000 cycles | 1000 | bench (workload) |
| slice enqueue throughput | at least 999 per 1000 cycles | 1000 | bench (burst) |
| idle latency, ingress to dispatch | at most 16 cycles | 14 | bench (latency) |
| coverage | 90% of lines and branches | 100% at both levels; one mirrored slice alone (u_slice4) 120 of 120 lines, 338 of 340 branches | sign-off, `make coverage-mirror` |
| setup at SS, 850 MHz | no negative slack | slice +19.0 ps, top +17.6 ps, flat +21.4 ps | S9 sign-off, T19b sign-off, T19 measure |
| hold at SS and FF | no negative slack | slice +6.3 ps, top +9.9 ps; flat +15.3 ps (SS), +2.6 ps (FF) | S9 sign-off, T19b sign-off, T19 measure |
| insertion delay | at most 595 ps | 535.3 ps | T19 measure |
| skew across both levels | at most 100 ps | 73.3 ps | T19 measure |
| tap arrival spread | at most 20 ps at SS | 7.6 ps | T19 measure |
| `ring_clk` insertion, skew, tap spread | 595 ps, 100 ps, 20 ps | 378.4 ps, 29.6 ps, 7.2 ps | T19 measure |
| clock pin transition at the slice taps | at most 45 ps at SS | 43.5 ps | T19 measure |
| early output branch | at most 360 ps | 364.2 ps (best 363.6 ps in run T18) (open, three attempts) | T19 measure |
| early outputs, setup from the `clk` pin | met | -444.2 ps (listed miss, specification section 9.2) | T19 measure |
| hold on slice-to-spine and partner paths | met at SS and FF with 5% OCV | +15.3 ps at SS, +2.6 ps at FF | T19 measure |
| slice output load | at most 4 fF | at most 3.75 fF (`u_slice3/dsp_msg[39]`), every output of all eight instances within | T19 measure |
| hold buffers | under 10% of cell area | slice 5.52%, top 3.36% | T19 measure |
| SLVT cells | at most 28% | slice 11.68%, top 10.46% | T19 measure |
| mutants caught | 85% of 30, 70% of 20 in control | slice 90%, 100% in control; top 96.7%, 95% in control | S9 sign-off, T19b sign-off |
| static IR drop | 3% per rail (0.5% slice, 2.5% top) | slice 0.33%, top 2.00% | S9 sign-off, T19b sign-off |
| slice die | at most 11,800 um2 | 11,793.0 um2 | S9 sign-off |
| top die | at most 123,500 um2 | 123,430.3 um2 | T19b sign-off |
| scan chains | at most 500 flops, one clock each | longest 402 (slice), 429 (spine), flush passes on both final netlists | S9, T19 |
| sign-off | SIGNOFF PASS at both levels | slice SIGNOFF PASS; top SIGNOFF PASS, 29 checks passed (run T19b) | S9 sign-off, T19b sign-off |

## Status

Both levels are in SIGNOFF PASS, but not yet from one build at one commit, so the design is not released. The slice of the clean build passed its whole sign-off with `--record` (run S9). Its top passes every flat timing figure at SS and FF, both clocks' trees, cross-partition hold and every slice budget at all eight instances (run T19), and the hand-off test reproduces the final slack from the views within 0.05 ps. The top's whole sign-off with `--record` ended in SIGNOFF PASS on run T19b (setup +17.6 ps, hold +9.9 ps, DRC, LVS, IR drop 2.00%, mutants 96.7%). The RTL is frozen (specification, section 12).

Closed:

- The open net and the output loads that failed run T18's sign-off, and the patches that run T19's repair lost (design review, findings C11, C12, C13 and C15).
- Flat setup and hold across both levels, cross-partition hold, insertion, skew, tap spread, clock pin transitions, hold buffers and SLVT share (T19 measure).
- The hand-off views and their test, the slice budgets and the H-tree script on the clean build (findings H1, H2, H3).
- Scan flush through every chain of both final netlists (S9, T19).
- Stage keys from content, the planned size, coverage of a mirrored slice and the integration notes (findings C5, C6, H5, H6).

Open, each in `signoff/pending`, the design review or the release notes:

- The early branch at 364.2 ps against 360 ps (best 363.6 ps, run T18) after three attempts, and the early outputs' setup from the `clk` pin (finding C3).
- The release run: `make signoff` then `make handoff` from an empty build folder at one commit (finding C7, issue 15), and the cross-partition report from it (finding H4).
- The top's placement did not repeat its result at the same thread count (finding C14).

Release 1.0 is described, with its open items, in `doc/release_notes.rst`.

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
