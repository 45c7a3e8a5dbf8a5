# Rockfowl-RQS

Rockfowl-RQS is the preemptive shortest-remaining-first RPC scheduler of a 400G SmartNIC. A spine takes one 64-bit request descriptor per cycle from the NIC receive pipeline and steers it to one of eight slices. Each slice serves 16 of the host's 128 cores. It reads the method's service class and cost estimate from a method table, files the request into cost-ordered rings in four class SRAMs, dispatches the cheapest waiting request to an idle core, preempts the longest running call for a strictly cheaper one, and steals work from its partner across the spine. The slice is one hardened partition (`rqs_slice`) placed eight times around the spine in the top level (`rqs_top`), in ASAP7 at 850 MHz (SS, 0.63 V, 100 C). The design synthesizes to about 302,000 cells (runs S7 and T13) and has 40 SRAM macros.

![Routed top level of run T23: slice outlines, their SRAM macros (blue and green), the clk H-tree (orange) and the ring_clk H-tree (magenta)](doc/images/rqs_top_release.png)

## Targets and results

The table gives each target of the specification against the figures of runs S11 (slice) and T23 (top). Both were built by `make` in one fresh clone of `main` whose build folder began empty: S11 by `make slice-final` at commit 356d155, and T23 by `make top-gds` at commit 0a3547c, with its closing ECO onward built again at commit 38978ce after that ECO gained its check of the slice output loads on the routed wires (record: `runs/s11_t22_t23_tree_lanes_release.rst`). Sign-off, `make measure`, `make handoff` and `make cross-report` ran in the same clone on that data; they are the parts of `make signoff` run one by one. Timing is from extracted parasitics, and paths through the SRAMs are estimates because their timing views are typical-only.

| target | specification | measured | run |
|---|---|---|---|
| testbench runs | all pass | 12 of 12 at both levels, gatesim passes | S11 sign-off, T23 sign-off |
| ingress throughput | at least 999 per 1000 cycles | 1000 | bench (workload) |
| slice enqueue throughput | at least 999 per 1000 cycles | 1000 | bench (burst) |
| idle latency, ingress to dispatch | at most 16 cycles | 14 | bench (latency) |
| coverage | 90% of lines and branches | 100% at both levels; one mirrored slice alone (u_slice4) 120 of 120 lines, 338 of 340 branches | sign-off, `make coverage-mirror` |
| setup at SS, 850 MHz | no negative slack | slice +11.0 ps, top +51.3 ps, flat +14.3 ps | S11 sign-off, T23 sign-off, T23 measure |
| hold at SS and FF | no negative slack | slice +7.1 ps, top +10.0 ps; flat +7.1 ps (SS), +1.8 ps (FF) | S11 sign-off, T23 sign-off, T23 measure |
| insertion delay | at most 595 ps | 512.9 ps | T23 measure |
| skew across both levels, every register but the slices' SRAM clock pins | at most 100 ps | 72.4 ps; the 466 output port registers at 488.3 to 498.1 ps | T23 measure |
| tap arrival spread | at most 20 ps at SS | 3.2 ps | T23 measure |
| `ring_clk` insertion, skew, tap spread | 595 ps, 100 ps, 20 ps | 370.4 ps, 21.4 ps, 2.9 ps | T23 measure |
| clock pin transition at the slice taps | at most 45 ps at SS | 23.1 ps | T23 measure |
| H-tree on M6 and M7, only drops to pins below | every tree net | 36 of 36 nets; every lower wire within 1.66 um of a pin of its net (drop reach 3.0 um) | T23 measure |
| hold on slice-to-spine and partner paths | met at SS and FF with 5% OCV | +7.1 ps at SS, +1.8 ps at FF over 5,714 paths | T23 measure |
| slice output load | at most 4 fF | 3.999 fF at FF (`u_slice5/dsp_msg[24]`, the closing ECO's count, which equals sign-off's, run by hand on the final parasitics); 3.68 fF at SS by the own measurement, which counts at SS only | T23 final, T23 measure |
| hold buffers | under 10% of cell area | slice 5.47%, top 2.58% | T23 measure |
| SLVT cells | at most 28% | slice 11.69%, top 10.50% | T23 measure |
| mutants caught | 85% of 30, 70% of 20 in control | slice 90%, 100% in control; top 96.7%, 95% in control | S11 sign-off, T23 sign-off |
| static IR drop | 3% per rail (0.5% slice, 2.5% top) | slice 0.33%, top 2.00% | S11 sign-off, T23 sign-off |
| slice die | at most 11,800 um2 | 11,793.0 um2 | S11 sign-off |
| top die | at most 123,500 um2 | 123,430.3 um2 | T23 sign-off |
| scan chains | at most 500 flops, one clock each | longest 402 (slice), 429 (spine), flush passes on both final netlists | S11, T23 |
| sign-off | SIGNOFF PASS at both levels | slice SIGNOFF PASS, 28 checks, and SIGNOFF PASS with `--release`, 29 checks; top SIGNOFF PASS, 29 checks, and SIGNOFF PASS with `--release`, 30 checks | S11 sign-off, S11 release, T23 sign-off, T23 release |

## Status

The slice is in SIGNOFF PASS, with `--record` and with `--release` (run S11). The top of run T23 passes every own measurement (flat timing at SS and FF, both clocks' insertion, skew over every register, tap spread, the H-tree's layers, cross-partition hold, every slice budget, hold buffers, SLVT, the scan input proof), the hand-off test and the cross-partition report, and its sign-off with `--record` ended in SIGNOFF PASS, 29 checks (setup +51.3 ps, hold +10.0 ps, DRC, LVS, IR drop 2.00%, mutants 96.7%, power 330.4 mW). Both levels then passed `signoff run --release` at commit b44a601, which holds their records. The design is not declared released: the release run as one `make signoff` call at one commit has not been made. The RTL is frozen (specification, section 12).

Closed:

- The H-tree runs on M6 and M7 with only drops to pins below on all 36 of its nets (finding C17): the routing stages take the layers from the head of `flow/rqs_top/htree.tcl`, a tap buffer beside each slice pin makes the crossbars non-leaf nets, the centre buffer stands clear of the spine's M5 supply pair, each vertical tree net gets an M7 lane of its own before the detailed route (`flow/rqs_top/tree_lanes.tcl`), and the closing ECO keeps the tree's wires.
- The output port registers are on the balanced tree and count in skew; sign-off's skew exemption for them is gone (findings S4, C3 and C16). The early output branch that clocked them before is in `flow/rqs_top/cts.tcl` and `early_branch.tcl` at commit 32fbb1e, which built runs T16 to T19.
- The closing ECO counts every slice output's load on its routed wires at both corners and repairs again until none is over the budget (T23's first ECO left `u_slice5/dsp_msg[32]` at 4.151 fF, which sign-off failed).
- Both levels built by `make` in one clone whose build folder began empty, with sign-off, measurements, hand-off and cross-partition report on that data (runs S11 and T23; finding C7 but for one `make signoff` call).
- The hand-off views and their test, the slice budgets, the budget SDCs' latency lines (run S11) and the H-tree script (findings H1, H2, H3); scan flush through every chain of both final netlists (S11, T23).

Open, each in the design review, the release notes or the specification's known limitations:

- One `make signoff` call from an empty build folder at one commit: runs S11 and T23 ran its parts one by one in one clone, and T23's ECO onward was built twice (finding C7).
- The own slice budget measurement counts output loads at SS only; at FF the largest is 3.999 fF against 4 fF by the ECO's count, which equals sign-off's.
- `make handoff-bad`: its Liberty fault found no top figure ending at a slice pin on T23's data and failed (listed miss); its other three cases failed their faults as they must.
- The slice's tree stage does not repeat exactly from the same inputs (finding C14: S10 and S11).
- The M7 lanes are chosen from the global router's guides; the detour that runs T22 and T22b met in the spine has no known cause.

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
