# Rockfowl-RQS

Rockfowl-RQS is the preemptive shortest-remaining-first RPC scheduler of a 400G SmartNIC. A spine takes one 64-bit request descriptor per cycle from the NIC receive pipeline and steers it to one of eight slices. Each slice serves 16 of the host's 128 cores: it reads the method's service class and cost estimate from a method table, files the request into cost-ordered rings in four class SRAMs, dispatches the cheapest waiting request to an idle core, preempts the longest running call for a strictly cheaper one, and steals work from its partner across the spine. The slice is one hardened partition (`rqs_slice`) placed eight times around the spine in the top level (`rqs_top`), in ASAP7 at 850 MHz (SS, 0.63 V, 100 C), with 40 SRAM macros.

![Placed top level](doc/images/rqs_top_place.png)

**Status: both levels are signed off (SIGNOFF PASS); own flat measurements leave hold and the early branch open.** The RTL is frozen (specification, section 12; changes since are listed there with their reasons). The slice (run S7, views rewritten by commit 56d2510) ends in SIGNOFF PASS, with static drop of 0.33% and 0.31% and every register proved equal to the RTL. The top (run T13) is routed to GDS with no marker and ends in SIGNOFF PASS (29 checks); setup +15.5 ps at SS, hold +3.1 ps at FF, port-register skew 35.9 ps against 58.8 ps, drop 2.00%. Run T13 carries two fixes: the tree script undoes the tree builder's clone of a row's clock driver (commit 04f9774; flat insertion 522.0 ps, skew 59.1 ps and tap spread 8.7 ps now meet their targets), and the slice's timing views carry the slice's 5% on-chip variation in their input checks, which `write_timing_model` had left out (about 19 ps optimistic in setup and hold; `flow/rqs_slice/view_derate.tcl`). The derated views showed at the top the setup misses of the scan inputs in the functional mode that flat timing had shown; since `scan_en` holds every scan flop on D there, the func SDC leaves the scan inputs' setup to the shift mode, with a proof (`scripts/prove_scan_inputs.sh`). Open: flat hold at the ring_clk outputs (-16.5 ps at FF, against the flat mean ring_clk arrival), flat hold inside slices 2 and 6's ring node (-2.6 ps at FF) and at one dispatch output (-1.1 ps at SS), and the early branch (257.6 to 406.2 ps against 360 ps). Every open item stands in `signoff/pending`.

## Targets and results

The table gives every target of the specification against its measured figure. Runs S1 to S7 and S5r (slice) and T1 to T13 (top) are recorded in `runs/`. "S7 sign-off" is the slice's whole sign-off run on the layout of run S7 after its ECO, run by `make signoff THREADS=12 TOP_THREADS=8 SLICE_THREADS=8` (with `--record`) at commit 56d2510 in a second checkout: SIGNOFF PASS (as at commits 9753534 and 7f696db). "T13 sign-off" is the top's whole sign-off run (`signoff run signoff/rqs_top.toml -j 12 --record`) on the layout of run T13 with the constraints and configuration of the commit that records it; run T13's layout was built with the func SDC before its scan input exception, which only removes checks ("T13a sign-off", the run of the same `make signoff`, timed them). "T13 measure" is the `make measure` step of that `make signoff`, on the final data of runs S7 (views of commit 56d2510) and T13, with flat timing run again after the exception. "bench", "coverage" and "mutants" are the sign-off checks of that name, run inside those whole runs on the RTL of commit 258e1b5.

| target | specification | measured | run |
|---|---|---|---|
| function: testbench runs | all pass | 12 of 12 runs (16 bench items) pass at both levels; gatesim: every run passes on the synthesized and final netlists of both levels from random and all-ones starts | S7 sign-off, T13 sign-off |
| ingress throughput | at least 999 per 1000 cycles | 1000 | bench, workload |
| slice enqueue throughput | at least 999 per 1000 cycles | 1000 | bench, burst |
| idle latency, ingress to dispatch | at most 16 cycles | 14 | bench, latency |
| mutants caught | 85% of 30, 70% of 20 in control | slice 28 of 30 and 20 of 20; top 28 of 30 and 17 of 20 | S7 sign-off, T13 sign-off |
| coverage | 90% of lines and branches | 100% of lines and branches at both levels, three unreachable items excluded with reasons | coverage |
| slice size | planned about 35,800 cells, limit 44,000 | 35,765 synthesized at `NUM_BINS` 8, 40,391 after the tree, routing and repair | S7 sign-off |
| spine size | planned about 16,100 cells, limit 28,000 | 16,139 synthesized, 24,033 after the tree, routing and 2,737 hold buffers | T13 sign-off, T13 measure |
| core clock 850 MHz at SS | no negative slack | slice +9.3 ps setup at SS in every mode (extracted); top +15.5 ps at SS on the slice's derated timing views; flat across both levels +10.7 ps at SS in func, +353.8 ps in shift; the scan inputs' setup in func is left to the shift mode, with a proof (before that exception: top -22.3 ps, flat -31.3 ps, all scan inputs into the row-2 slices) | S7 sign-off, T13 sign-off, T13a sign-off, T13 measure |
| hold at FF and SS | no negative slack | slice +7.7 ps at FF, +20.4 ps at SS; top +3.1 ps at FF, +8.3 ps at SS; flat -16.5 ps at FF on 10 endpoints: the ring_clk outputs `ring_out_valid` (-16.5 ps) and `scan_out[143]` (-5.5 ps), whose flat reference is the mean ring_clk arrival of both levels, and 8 ring node paths inside slices 2 and 6 (-2.6 ps); -1.1 ps at SS on `dsp7_msg[19]` (open) | S7 sign-off, T13 sign-off, T13 measure |
| port budgets (530, 470, 590 ps; ring 2.0 ns) | met, from the mean clock arrival | output setup and hold pass at every corner; port registers' skew 35.9 ps against 58.8 ps | T13 sign-off |
| insertion delay | 595 ps across both levels | 522.0 ps at SS, flat from extracted parasitics of both levels (`scripts/measure_insertion.sh`) (run T11: 658.6 ps, before the clone was undone) | T13 measure |
| skew across both levels | 100 ps | 59.1 ps at SS, flat (same script and data), 462.9 to 522.0 ps (run T11: 261.5 ps) | T13 measure |
| tap arrival spread | 20 ps at SS | 8.7 ps, flat (same script and data) (run T11: 23.2 ps) | T13 measure |
| early output branch (review case S4) | at most 360 ps | dispatch registers 257.6 to 406.2 ps flat (T13 measure; 361.1 ps at the tree's balance point, target 320 ps), open; `ing_ready` 313.6 ps (tree stage); clock slew passes, 21.2 ps worst at TT | T13, T13 measure, T13 sign-off |
| hold on slice-to-spine and partner paths | met at SS and FF with 5% OCV | worst +19.3 ps at SS and +1.7 ps at FF over 5,714 paths: slice to spine +19.3 / +4.2 ps, partner +167.8 / +67.4 ps, spine to slice +64.8 / +1.7 ps (`scripts/measure_cross_hold.sh`) | T13 measure |
| hold buffers | under 10% of cell area | slice 5.61% (4,111 cells); top 4.93% (2,737 cells) | T13 measure |
| SLVT cells | at most 28% | slice 11.66%, top 9.35% | T13 measure |
| static IR drop | 3% per rail (0.5% slice, 2.5% top) | slice 0.33% VDD, 0.31% VSS at 40.6 mW with each regfile at 7.7 mW; top 2.00% VDD at slice 4, 1.77% VSS at slice 1, at 330.7 mW with the slices' power from their Liberty views (run T10: 0.89% and 2.04%, before the right column's M7 pairs were mirrored; not analysed) | S7 sign-off, T13 sign-off |
| slice outline | 2:3 at 52% starting utilization | core 87.912 x 131.76 um at 51.9% | S7 |
| slice die | at most 11,800 um2 | 88.776 x 132.84 um, 11,793.0 um2 | S7 sign-off |
| top die | at most 123,500 um2 | 217.552 x 567.36 um, 123,430.3 um2 | T13 sign-off |
| plain channels | at most 10 um | slice macro channels 9.24 um and 9.14 um, top row channels 8.0 um | S7, T2 |
| scan chains | at most 500 flops, one clock each | slice 16 chains, longest 402; spine 16 chains, longest 429, each clock gate's flops kept together and no chain starting on the early branch; scan flush passes every chain on the final netlists of runs S7 and T13 (`make slice-scan-flush-final`; the top's flush command run by hand on run T13's final netlist, 16 chains) | S7, T13 |
| sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS, 28 checks pass (antenna, frozen, rebuilt, levels, faults and record not applicable); top: SIGNOFF PASS, 29 checks pass, among them slack, clocks, drc, lvs, ir, gatesim, mutants, crossings and levels (frozen, antenna, rebuilt, faults and record not applicable); the scan inputs into the slices stand as a static crossing in func, which sign-off prints as not verified | S7 sign-off, T13 sign-off |

The timing figures are sign-off's or the flat measurement's, from extracted parasitics; the top's sign-off times each slice by its Liberty view. The SRAMs have typical-only timing views (derated 10%), so paths through them are estimates. The pictures in `doc/images/` are generated by `make pictures` from the flow's own picture stages.

The two slice-level survivors change no port behaviour that a test can observe: an inverted bit of the ring access wait counter, which still reaches its limit after 16 cycles, and a local register write that completes one core cycle later, which the asynchronous ring crossing hides. The top-level survivors are an inverted clock at one clock gate of a run table record, an inverted constant in a ring occupancy index, and three terms of the scheduler's requeue and class order logic that no test yet reaches; they are listed as open weaknesses of the bench.

## Known weaknesses

- The bench's requeue sweep covers bins 1, 3, 5 and 7, and its per-core preempt tests run on slices 0 to 3 only; the idle latency check expects exactly the specification's 14 cycles. Coverage is measured on `u_slice0`, and only lines and branches are counted.
- The refinement cancellation test is timed to the ring write's measured latency of about 25 cycles; a change of that latency leaves the check passing but may stop it from exercising the cancel.
- `scripts/measure_insertion.tcl` reads clock arrivals through the arrival procedures of the sign-off command's SDC helper, which is not a published interface.
- The flat-timing, insertion and cross-partition hold measurements ran on the final data of runs S7 (views of commit 56d2510) and T13. Their bad-input tests (`make measure-bad`) last ran on the final data of runs S7 and T10, where each doctored input failed as it must; the hold-buffer and SLVT tests failed their doctored databases as they must. The hold-buffer count relies on the names that OpenROAD's hold repair gives.
- The slice's stage summaries count fill cells among standard cells (`reports/route_summary.rpt`).
- Before the commit that records run T5, the flow's own "extracted" timing (the slice views stage, whose Liberty views the top reads, the top's detailed-route and final stages, and the trial ECO) ran without wire parasitics: `extract_parasitics` does not annotate the timer, and no `read_spef` followed. Earlier findings that rest on it are withdrawn, among them that the top's estimate is about twice as slow as extraction, and the slice views stage's hold of -17.0 ps at SS. `flow/common/extraction.tcl` now reads the written SPEF back for every corner. Sign-off's own figures were not affected, since it extracts for itself. With it, the rebuilt slice (run S5r) reports setup +14.0 ps and hold +8.9 ps at SS and -1.0 ps at FF in its views stage, against sign-off's +9.9 ps and +3.1 ps at FF on run S5.
- The closing repair on the routed top (`flow/rqs_top/eco.tcl`) routes every signal net again on its guides. On run T13 it added 99 cells and resized or moved 13, and its detailed route ended with no marker; its own extraction read setup -7.4 ps at SS (a scan input into slice 6, with scan input setup still timed in func) and hold +6.4 ps at FF, where sign-off read -22.3 ps and +3.1 ps (T13a sign-off). On run T12 the same stage went from -14.5 ps to -23.3 ps: because the nets are routed again, the slack after the repair differs from the slack the repair saw. The DRT-1231 stop of run T10's first form, which kept the other wires, was not diagnosed.
- The top's sign-off times each slice by its Liberty view, whose setup and hold arcs at an input are single numbers that do not depend on the input's slew. Since run S7 each data input of the view carries a 60 ps max_transition, which the top's repair meets and sign-off checks. Until commit 56d2510 those arcs also lacked the slice's 5% on-chip variation, which `write_timing_model` sets aside (about 19 ps optimistic on a scan input); `flow/rqs_slice/view_derate.tcl` now recomputes them, and stops where its own recomputation without derates differs from the model (`make slice-views-bad`). Two hold arcs of `scan_en` to `ring_clk`, which the SDC sets false, keep the model's value. The early views of the placed slice (`flow/rqs_top/slice_views.tcl`), which only CI's top synthesis and early checks read, are still written without that step. Where flat timing and the view-based sign-off differ, the flat figures are the ones that stand.
- The func SDC's setup false path from the core-clock scan inputs rests on `scripts/prove_scan_inputs.sh`, which ran on run T13's final netlists (`make prove-scan-inputs-bad` shows it fail on a tied scan enable and on a flop function that takes SI). Sign-off lists the scan inputs into the slices as a static crossing in func, which it prints as not verified. Run T13's layout was built before the exception, so its repair also worked on those paths; the next top build, with the exception, will differ from it.
- A stage's key includes its command line, thread counts and the checkout's absolute path among them, so a `make` without the same `SLICE_THREADS` and `TOP_THREADS`, or in a checkout at another path, builds the slice and the top again. Runs S7 and T10 to T13 used `SLICE_THREADS=8` and `TOP_THREADS=8` (sign-off with `THREADS=12`); run T13 was built in a second checkout bound onto the first one's path.
- `make signoff` ran as one invocation at commit 56d2510, but not from an empty build folder: its build folder held run S7's slice, built from empty in an earlier session, whose views stage ran again, and run T13's top stages, built there by `make top-gds`; every stage was up to date. The top's sign-off was then run again by itself after the func SDC's scan input exception and the static crossing entry, and flat timing by `scripts/measure_flat_timing.sh`; the committed SDC would make `make signoff` build the top again from its tree. One invocation from an empty folder would take about five hours, and has not been run.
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
| `make slice-views-bad` | the slice view's derate step on a model with one arc moved: it must stop |
| `make prove-scan-inputs`, `make prove-scan-inputs-bad` | proof for the func SDC's setup false path from the scan inputs, on the final netlists; and its runs on a tied scan enable and a wrong flop function, which must fail |
| `make slice-scan-flush`, `make top-scan-flush` | scan flush simulation through every chain of the placed netlist; `-final` targets do the same on the final netlist |

CI runs the model, the four-state check, the bench and the coverage check first, then the slice flow through global placement with the floorplan and scan check, the tests of the project's own checks and the early sign-off checks, side by side with the mutant checks of both levels. It took 32 minutes (1,913 s) at the last landing, longer than the 20 minutes aimed at, because each mutant check runs the twelve-run bench of the full design of about 302,000 cells once per mutant (about 35 minutes for the top-level draw with four jobs), and the coverage check adds about 7 minutes.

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
