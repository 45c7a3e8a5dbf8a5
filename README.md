# Rockfowl-RQS

Rockfowl-RQS is the preemptive shortest-remaining-first RPC scheduler of a 400G SmartNIC. A spine takes one 64-bit request descriptor per cycle from the NIC receive pipeline and steers it to one of eight slices. Each slice serves 16 of the host's 128 cores: it reads the method's service class and cost estimate from a method table, files the request into cost-ordered rings in four class SRAMs, dispatches the cheapest waiting request to an idle core, preempts the longest running call for a strictly cheaper one, and steals work from its partner across the spine. The slice is one hardened partition (`rqs_slice`) placed eight times around the spine in the top level (`rqs_top`), in ASAP7 at 850 MHz (SS, 0.63 V, 100 C), with 40 SRAM macros.

![Placed top level](doc/images/rqs_top_place.png)

**Status: the slice is signed off; the top is not.** The RTL is frozen (specification, section 12; changes since are listed there with their reasons). Both levels were taken to GDS and through their whole sign-off runs and the own measurements by one `make signoff` in a clean checkout (commit 7f696db; run S7's slice stages and run T11's top stages were up to date in its kept build folder). The slice (run S7) ends in SIGNOFF PASS, with static drop of 0.33% and 0.31% and every register proved equal to the RTL. The top (run T11) is routed to GDS with no marker, passes setup (+0.4 ps at SS), slew, routing, DRC, LVS and drop, and misses hold by 0.7 ps at FF on one scan input and the port-register skew by 28 ps on one chain's first flop. The flat measurements miss hold across the slice-to-spine boundary by 16.3 ps, insertion, skew and the tap spread. The port-register skew and the flat misses of hold, insertion, skew and tap spread trace to one cause, a clone of a row's clock driver that the tree builder made and the balance did not see; the tree script now undoes it, and the closing repair keeps 10 ps of hold margin (commit 04f9774, checked at the tree stage, not yet run to GDS). The row-2 scan inputs' flat setup (-29.3 ps) has no fix yet. Every open item stands in `signoff/pending`.

## Targets and results

The table gives every target of the specification against its measured figure. Runs S1 to S7 and S5r (slice) and T1 to T11 (top) are recorded in `runs/`. "S7 sign-off" is the slice's whole sign-off run on the layout of run S7 after its ECO and "T11 sign-off" the top's on the layout of run T11, both run by `make signoff` (with `--record`) at commit 7f696db in a clean checkout: SIGNOFF PASS for the slice (as at commit 9753534), SIGNOFF FAIL for the top. "T11 measure" is the `make measure` step of the same invocation, on the final data of runs S7 and T11. "bench", "coverage" and "mutants" are the sign-off checks of that name, run inside those whole runs on the RTL of commit 258e1b5 and the bench of commit 7f696db.

| target | specification | measured | run |
|---|---|---|---|
| function: testbench runs | all pass | 12 of 12 runs (16 bench items) pass at both levels; gatesim: every run passes on the synthesized and final netlists of both levels from random and all-ones starts | S7 sign-off, T11 sign-off |
| ingress throughput | at least 999 per 1000 cycles | 1000 | bench, workload |
| slice enqueue throughput | at least 999 per 1000 cycles | 1000 | bench, burst |
| idle latency, ingress to dispatch | at most 16 cycles | 14 | bench, latency |
| mutants caught | 85% of 30, 70% of 20 in control | slice 28 of 30 and 20 of 20; top 28 of 30 and 17 of 20 | S7 sign-off, T11 sign-off |
| coverage | 90% of lines and branches | 100% of lines and branches at both levels, three unreachable items excluded with reasons | coverage |
| slice size | planned 22,000 cells, limit 44,000 | 35,765 synthesized, 40,391 after the tree, routing and repair, `NUM_BINS` 8 | S7 sign-off, T11 measure |
| spine size | planned 14,000 cells, limit 28,000 | 24,875 cells after the tree, routing and 3,571 hold buffers | T11 measure |
| core clock 850 MHz at SS | no negative slack | slice +9.3 ps setup at SS in every mode (extracted); top +0.4 ps at SS (scan_in[36] into slice 2), on the slice's timing views; flat across both levels -29.3 ps at SS on 6 endpoints, the row-2 scan inputs into slices 2 and 6 (open) | S7 sign-off, T11 sign-off, T11 measure |
| hold at FF and SS | no negative slack | slice +7.7 ps at FF, +20.4 ps at SS; top -0.7 ps at FF and -0.2 ps at SS on one scan input of a spine chain (open); flat -16.3 ps at SS on 54 endpoints and -16.2 ps at FF on 114, slice 6 into the row-2 capture leaf (open) | S7 sign-off, T11 sign-off, T11 measure |
| port budgets (530, 470, 590 ps; ring 2.0 ns) | met, from the mean clock arrival | output setup and hold pass at every corner; the port registers' skew misses on one register, the first flop of a spine chain, 87.1 ps at SS against 58.8 ps (open) | T11 sign-off |
| insertion delay | 595 ps across both levels | 658.6 ps at SS, flat from extracted parasitics of both levels (`scripts/measure_insertion.sh`), on the row-2 capture leaf (open; run T10: 519.5 ps) | T11 measure |
| skew across both levels | 100 ps | 261.5 ps at SS, flat (same script and data), from 397.0 ps at the clone's registers to 658.6 ps (open; run T10: 68.1 ps) | T11 measure |
| tap arrival spread | 20 ps at SS | 23.2 ps, flat (same script and data), rows 2 and 3 later (open; run T10: 19.4 ps) | T11 measure |
| early output branch (review case S4) | at most 360 ps | dispatch registers 257.7 to 405.9 ps flat (T11 measure; 265.0 to 407.8 ps, mean 355.2 ps at the tree stage), open; `ing_ready` 321.3 ps (tree stage); clock slew passes, 21.1 ps worst at TT | T11, T11 measure, T11 sign-off |
| hold on slice-to-spine and partner paths | met at SS and FF with 5% OCV | slice to spine -16.3 ps at SS and -13.0 ps at FF over 5,714 paths (open); partner +167.6 / +67.3 ps; spine to slice +56.5 / -2.5 ps (open, a reset trunk register to slice 4) (`scripts/measure_cross_hold.sh`) | T11 measure |
| hold buffers | under 10% of cell area | slice 5.61% (4,111 cells); top 6.27% (3,571 cells) | T11 measure |
| SLVT cells | at most 28% | slice 11.66%, top 9.07% | T11 measure |
| static IR drop | 3% per rail (0.5% slice, 2.5% top) | slice 0.33% VDD, 0.31% VSS at 40.6 mW with each regfile at 7.7 mW; top 2.00% VDD at slice 4, 1.77% VSS at slice 1, at 330.8 mW with the slices' power from their Liberty views (run T10: 0.89% and 2.04%, before the right column's M7 pairs were mirrored; not analysed) | S7 sign-off, T11 sign-off |
| slice outline | 2:3 at 52% starting utilization | 88.8 x 132.8 um | S3 |
| plain channels | at most 10 um | slice macro channels 9.9 um, top row channels 8.0 um | S3, T2 |
| scan chains | at most 500 flops, one clock each | slice 16 chains, longest 402; spine 16 chains, longest 429, each clock gate's flops kept together and no chain starting on the early branch; scan flush passes every chain on the final netlists of runs S7 and T11 (`make slice-scan-flush-final`; the top's flush command run by hand on run T11's final netlist) | S7, T11 |
| sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS, 28 checks pass (antenna, frozen, rebuilt, levels, faults and record not applicable); top: SIGNOFF FAIL, 25 checks pass, among them drc, lvs, ir, gatesim, mutants, levels and rtl; electrical and routing failed only on their pending rows (nothing under them failed; removed); open: slack (hold -0.7 ps at FF) and clocks (port skew on one register) | S7 sign-off, T11 sign-off |

The timing figures are sign-off's or the flat measurement's, from extracted parasitics; the top's sign-off times each slice by its Liberty view. The SRAMs have typical-only timing views (derated 10%), so paths through them are estimates. The pictures in `doc/images/` are generated by `make pictures` from the flow's own picture stages.

The two slice-level survivors change no port behaviour that a test can observe: an inverted bit of the ring access wait counter, which still reaches its limit after 16 cycles, and a local register write that completes one core cycle later, which the asynchronous ring crossing hides. The top-level survivors are an inverted clock at one clock gate of a run table record, an inverted constant in a ring occupancy index, and three terms of the scheduler's requeue and class order logic that no test yet reaches; they are listed as open weaknesses of the bench.

## Known weaknesses

- The bench's requeue sweep covers bins 1, 3, 5 and 7, and its per-core preempt tests run on slices 0 to 3 only; the idle latency check expects exactly the specification's 14 cycles. Coverage is measured on `u_slice0`, and only lines and branches are counted.
- The refinement cancellation test is timed to the ring write's measured latency of about 25 cycles; a change of that latency leaves the check passing but may stop it from exercising the cancel.
- `scripts/measure_insertion.tcl` reads clock arrivals through the arrival procedures of the sign-off command's SDC helper, which is not a published interface.
- The flat-timing, insertion and cross-partition hold measurements ran on the final data of runs S7 and T11. Their bad-input tests (`make measure-bad`) last ran on the final data of runs S7 and T10, where each doctored input failed as it must; the hold-buffer and SLVT tests failed their doctored databases as they must. The hold-buffer count relies on the names that OpenROAD's hold repair gives.
- The slice's stage summaries count fill cells among standard cells (`reports/route_summary.rpt`).
- Before the commit that records run T5, the flow's own "extracted" timing (the slice views stage, whose Liberty views the top reads, the top's detailed-route and final stages, and the trial ECO) ran without wire parasitics: `extract_parasitics` does not annotate the timer, and no `read_spef` followed. Earlier findings that rest on it are withdrawn, among them that the top's estimate is about twice as slow as extraction, and the slice views stage's hold of -17.0 ps at SS. `flow/common/extraction.tcl` now reads the written SPEF back for every corner. Sign-off's own figures were not affected, since it extracts for itself. With it, the rebuilt slice (run S5r) reports setup +14.0 ps and hold +8.9 ps at SS and -1.0 ps at FF in its views stage, against sign-off's +9.9 ps and +3.1 ps at FF on run S5.
- The closing repair on the routed top (`flow/rqs_top/eco.tcl`) routes every signal net again on its guides. On run T11 it added 43 cells and resized or moved 19, and its detailed route ended with no marker; its own extraction read setup -23.7 ps at SS (row-2 scan inputs into slice 2) and hold +5.3 ps at FF, where sign-off read +0.4 ps and -0.7 ps. Because the nets are routed again, the scan inputs' slack after the repair differs from the slack the repair saw (+1.7 ps). The DRT-1231 stop of run T10's first form, which kept the other wires, was not diagnosed.
- The top's sign-off times each slice by its Liberty view, whose setup arc at an input is one number that does not depend on the input's slew. Since run S7 each data input of the view carries a 60 ps max_transition, which the top's repair meets and sign-off checks. On the row-2 scan inputs flat timing reads -29.3 ps in run T11 (run T10: -43.1 ps) where the views read +0.4 ps, and across the slice-to-spine boundary flat hold reads -16.3 ps where sign-off passes; the flat figures are the ones that stand.
- A stage's key includes its command line, thread counts among them, so a `make` without the same `SLICE_THREADS` and `TOP_THREADS` builds the slice and the top again. Runs S7, T10 and T11 and the `make signoff` of commit 7f696db used `SLICE_THREADS=8` and `TOP_THREADS=8` (sign-off with `THREADS=12`).
- `make signoff` ran as one invocation at commit 7f696db, but not from an empty build folder: its clean checkout kept the build folder of run S7, whose slice was built there from empty, and run T11's top stages, built there by `make top-gds` at commits a3d453b and 7f696db; every stage was up to date. The invocation ends in an error, since the top's sign-off and the measurements fail. Its sign-off runs and measurements took 1 h 45 min; with the slice's and the top's stages (about 1 h 45 min each on 8 threads in runs S7 and T11), one invocation from an empty folder would take about five hours, and has not been run.
- The scan enable tree of the slice (`flow/common/fanout.tcl`) is built by bisection of the loads' positions and is not balanced for delay. In a trial on the stitched database of run S5 (ideal clocks) its last pin was 0.42 ns from the port at the placement and global-route estimates; sign-off times every scan enable pin of run S5 without a miss.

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
| `make slice-scan-flush`, `make top-scan-flush` | scan flush simulation through every chain of the placed netlist; `-final` targets do the same on the final netlist |

CI runs the model, the four-state check, the bench and the coverage check first, then the slice flow through global placement with the floorplan and scan check, the tests of the project's own checks and the early sign-off checks, side by side with the mutant checks of both levels. It took 32 minutes (1,913 s) at the last landing, longer than the 20 minutes aimed at, because each mutant check runs the twelve-run bench of the full 190,000-cell design once per mutant (about 35 minutes for the top-level draw with four jobs), and the coverage check adds about 7 minutes.

Build results go to `build/`, which may be a link to a kept folder. A stage is redone when the content of its inputs changes (`scripts/run_stage.sh`), so a kept build folder is reused by a fresh checkout.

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
| `runs/` | table of runs and a record of each run that decided something |
