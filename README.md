# Rockfowl-RQS

Rockfowl-RQS is the preemptive shortest-remaining-first RPC scheduler of a 400G SmartNIC. A spine takes one 64-bit request descriptor per cycle from the NIC receive pipeline and steers it to one of eight slices. Each slice serves 16 of the host's 128 cores. It reads the method's service class and cost estimate from a method table, files the request into cost-ordered rings in four class SRAMs, dispatches the cheapest waiting request to an idle core, preempts the longest running call for a strictly cheaper one, and steals work from its partner across the spine. The slice is one hardened partition (`rqs_slice`) placed eight times around the spine in the top level (`rqs_top`), in ASAP7 at 850 MHz (SS, 0.63 V, 100 C). The design synthesizes to about 302,000 cells (runs S7 and T13) and has 40 SRAM macros.

![Routed top level of run T21: slice outlines, their SRAM macros (blue and green), the clk H-tree (orange) and the ring_clk H-tree (magenta)](doc/images/rqs_top_release.png)

## Targets and results

The table gives each target of the specification against the figures of runs S10 (slice) and T21 (top). Both come from one build folder that began empty in a fresh clone of `main`: S10 and T20 were built by `make slice-final` and `make top-gds` at commits 32fbb1e and 2222548, and T21 is T20's folder copied, in which `make top-gds` at commit cb4bcaf kept every stage up to the global route by its key and ran the detailed route onward again (record: `runs/s10_t20_t21_balanced_ports_tree_layers.rst`). Every stage of S10 and T21 has the key that commit cb4bcaf gives it, but no single `make signoff` ran them all. Measurements are from T21's final data (`make measure`), sign-off figures from the sign-off runs named. Timing is from extracted parasitics, and paths through the SRAMs are estimates because their timing views are typical-only.

| target | specification | measured | run |
|---|---|---|---|
| testbench runs | all pass | 12 of 12 at both levels, gatesim passes | S10 sign-off, T21 sign-off |
| ingress throughput | at least 999 per 1000 cycles | 1000 | bench (workload) |
| slice enqueue throughput | at least 999 per 1000 cycles | 1000 | bench (burst) |
| idle latency, ingress to dispatch | at most 16 cycles | 14 | bench (latency) |
| coverage | 90% of lines and branches | 100% at both levels; one mirrored slice alone (u_slice4) 120 of 120 lines, 338 of 340 branches | sign-off, `make coverage-mirror` |
| setup at SS, 850 MHz | no negative slack | slice +14.2 ps, top +22.9 ps, flat +17.6 ps | S10 sign-off, T21 sign-off, T21 measure |
| hold at SS and FF | no negative slack | slice +6.2 ps, top +10.0 ps; flat +7.4 ps (SS), +1.9 ps (FF) | S10 sign-off, T21 sign-off, T21 measure |
| insertion delay | at most 595 ps | 507.3 ps | T21 measure |
| skew across both levels, every register but the slices' SRAM clock pins | at most 100 ps | 68.0 ps; the 466 output port registers at 491.1 to 499.1 ps | T21 measure |
| tap arrival spread | at most 20 ps at SS | 3.6 ps | T21 measure |
| `ring_clk` insertion, skew, tap spread | 595 ps, 100 ps, 20 ps | 372.5 ps, 22.5 ps, 3.7 ps | T21 measure |
| clock pin transition at the slice taps | at most 45 ps at SS | 22.9 ps | T21 measure |
| H-tree on M6 and M7, only drops to pins below | every tree net | 35 of 36 nets; `clk_centre` leaves its driver on M5 for 3.56 um, 3.26 um from the pin against the 3.0 um drop reach (listed miss) | T21 measure |
| hold on slice-to-spine and partner paths | met at SS and FF with 5% OCV | +7.4 ps at SS, +1.9 ps at FF over 5,714 paths | T21 measure |
| slice output load | at most 4 fF | at most 3.76 fF (`u_slice7/dsp_msg[42]`), every output of all eight instances within | T21 measure |
| hold buffers | under 10% of cell area | slice 5.47%, top 2.44% | T21 measure |
| SLVT cells | at most 28% | slice 11.70%, top 10.53% | T21 measure |
| mutants caught | 85% of 30, 70% of 20 in control | slice 90%, 100% in control; top 96.7%, 95% in control | S10 sign-off, T21 sign-off |
| static IR drop | 3% per rail (0.5% slice, 2.5% top) | slice 0.33%, top 2.00% | S10 sign-off, T21 sign-off |
| slice die | at most 11,800 um2 | 11,793.0 um2 | S10 sign-off |
| top die | at most 123,500 um2 | 123,430.3 um2 | T21 sign-off |
| scan chains | at most 500 flops, one clock each | longest 402 (slice), 429 (spine), flush passes on both final netlists | S10, T21 |
| sign-off | SIGNOFF PASS at both levels | slice SIGNOFF PASS, 28 checks, and SIGNOFF PASS with `--release`, 29 checks; top SIGNOFF PASS, 29 checks passed | S10 sign-off, S10 release, T21 sign-off |

## Status

The slice is in SIGNOFF PASS, with `--record` and with `--release` (run S10). The top of run T21 passes every flat timing figure at SS and FF, both clocks' insertion, skew over every register, tap spread, cross-partition hold, every slice budget and the hand-off test, and its sign-off with `--record` ended in SIGNOFF PASS (setup +22.9 ps, hold +10.0 ps, DRC, LVS, IR drop 2.00%, mutants 96.7%). The design is not released: the H-tree layer check fails on one net, and no single `make signoff` has built both levels. The RTL is frozen (specification, section 12).

Closed:

- The output port registers are back on the balanced tree and count in skew; sign-off's skew exemption for them is gone (design review, findings S4, C3 and C16). The early output branch that clocked them before is in `flow/rqs_top/cts.tcl` and `early_branch.tcl` at commit 32fbb1e, which built runs T16 to T19.
- The H-tree's trunk, bars and crossbars are routed on M6 and M7, which the routing stages take from the head of `flow/rqs_top/htree.tcl`; the ring tap drops run on M6, and the closing ECO keeps the tree's wires (finding C17, but for one net).
- Flat setup and hold across both levels, cross-partition hold, insertion, skew, tap spread, clock pin transitions, hold buffers and SLVT share (T21 measure).
- The hand-off views and their test, the slice budgets, the budget SDCs' latency lines (run S10) and the H-tree script (findings H1, H2, H3).
- Scan flush through every chain of both final netlists (S10, T21).
- The top's place stage repeats its netlist on one input (finding C14, the earlier difference untraced).

Open, each in `signoff/pending`, the design review or the release notes:

- `clk_centre` leaves its driver on M5 for 3.56 um, 3.26 um from the pin against the 3.0 um drop reach (finding C17).
- The release run: one `make signoff` then `make handoff` from an empty build folder at one commit, and `signoff run --release` for the top (finding C7, issue 15).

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
| `make measure`, `make measure-bad` | the project's own measurements: flat timing, insertion and skew of both clocks over every register, tap transitions, routed layers of the H-tree nets, cross-partition hold, slice budgets, hold buffers, SLVT share; and their runs on doctored inputs |
| `make tree-layers-bad` | the H-tree layer check on a database with a crossbar wire moved to M5 and on one with a tap net unrouted: each must fail |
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
