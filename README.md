# Rockfowl-RQS

Rockfowl-RQS is the preemptive shortest-remaining-first RPC scheduler of a 400G SmartNIC. A spine takes one 64-bit request descriptor per cycle from the NIC receive pipeline and steers it to one of eight slices. Each slice serves 16 of the host's 128 cores: it reads the method's service class and cost estimate from a method table, files the request into cost-ordered rings in four class SRAMs, dispatches the cheapest waiting request to an idle core, preempts the longest running call for a strictly cheaper one, and steals work from its partner across the spine. The slice is one hardened partition (`rqs_slice`) placed eight times around the spine in the top level (`rqs_top`), in ASAP7 at 850 MHz (SS, 0.63 V, 100 C), with 40 SRAM macros.

![Placed top level](doc/images/rqs_top_place.png)

**Status: the slice is signed off; the top is not.** The RTL is frozen (specification, section 12; changes since are listed there with their reasons). The slice (run S7) is routed to GDS with no router marker and its whole sign-off run ends in SIGNOFF PASS, with static drop of 0.33% and 0.31% and every register proved equal to the RTL. The top (run T10) is routed to GDS on the routed slice's views. Its whole sign-off run misses setup by 75.0 ps at SS on scan inputs, hold by 9.0 ps at FF on one spine scan path, slew on 16 ring node inputs, clock slew at TT on one early-branch clock pin (68.8 ps against 60 ps), and the router left two M7 spacing markers at the clock crossbars to slices 4 and 6. The top's closing repair (`flow/rqs_top/eco.tcl`) stopped in its detailed route on a pin without an access point and has no result yet. Every open item stands in `signoff/pending`.

## Targets and results

The table gives every target of the specification against its measured figure. Runs S1 to S7 and S5r (slice) and T1 to T10 (top) are recorded in `runs/`. "S7 sign-off" is the slice's whole sign-off run on the layout of run S7 after its ECO (`signoff run signoff/rqs_slice.toml --record` at commit 9753534, SIGNOFF PASS); "T10 sign-off" is the top's whole sign-off run on the layout of run T10 (`signoff run signoff/rqs_top.toml --record`); both ran in a clean checkout whose build folder began empty (section "Use"). "T10 measure" is `make measure` on the final data of runs S7 and T10. "bench", "coverage" and "mutants" are the sign-off checks of that name, run inside those whole runs on the RTL of commit 258e1b5; the slice run had the bench of commit e1e21e6, the top run (commit ddc6904) the one before it.

| target | specification | measured | run |
|---|---|---|---|
| function: testbench runs | all pass | 12 of 12 runs (16 bench items) pass at both levels; gatesim: every run passes on the synthesized and final netlists of both levels from random and all-ones starts | S7 sign-off, T10 sign-off |
| ingress throughput | at least 999 per 1000 cycles | 1000 | bench, workload |
| slice enqueue throughput | at least 999 per 1000 cycles | 1000 | bench, burst |
| idle latency, ingress to dispatch | at most 16 cycles | 14 | bench, latency |
| mutants caught | 85% of 30, 70% of 20 in control | slice 28 of 30 and 20 of 20; top 28 of 30 and 17 of 20 with the bench of commit e1e21e6 (`signoff run signoff/rqs_top.toml --only mutants` at commit 8111cb8), where the bench before it let one more survive (27 of 30 in run T10's whole run): a class bit of the requeued entry, which the new test catches | S7 sign-off, top mutant check, T10 sign-off |
| coverage | 90% of lines and branches | 100% of lines and branches at both levels, three unreachable items excluded with reasons | coverage |
| slice size | planned 22,000 cells, limit 44,000 | 35,765 synthesized, 40,391 after the tree, routing and repair, `NUM_BINS` 8 | S7 sign-off, T10 measure |
| spine size | planned 14,000 cells, limit 28,000 | 24,289 cells after the tree, routing and 3,114 hold buffers | T10 measure |
| core clock 850 MHz at SS | no negative slack | slice +9.3 ps setup at SS in every mode (extracted); top -75.0 ps at SS on five scan-input paths, on the slice's timing views (open); flat across both levels -78.9 ps at SS on 13 scan-input endpoints, -43.1 ps on the row-2 scan inputs into slices 2 and 6 (open) | S7 sign-off, T10 sign-off, T10 measure |
| hold at FF and SS | no negative slack | slice +7.7 ps at FF, +20.4 ps at SS; top -9.0 ps at FF and -3.9 ps at TT on one spine scan path (open); flat +8.7 ps at SS, -9.0 ps at FF on 4 endpoints (open) | S7 sign-off, T10 sign-off, T10 measure |
| port budgets (530, 470, 590 ps; ring 2.0 ns) | met, from the mean clock arrival | met: output setup and hold and the port registers' skew pass at every corner | T10 sign-off |
| insertion delay | 595 ps across both levels | 519.5 ps at SS, flat from extracted parasitics of both levels (`scripts/measure_insertion.sh`) | T10 measure |
| skew across both levels | 100 ps | 68.1 ps at SS, flat (same script and data) | T10 measure |
| tap arrival spread | 20 ps at SS | 19.4 ps, flat (same script and data) | T10 measure |
| early output branch (review case S4) | at most 360 ps | `ing_ready` 321.8 ps; dispatch registers 266.0 to 417.7 ps, mean 355.5 ps (tree stage estimate), open; clock slew at TT 68.8 ps on 1 of 6,631 clock pins, on the early branch, open | T10, T10 sign-off |
| hold on slice-to-spine and partner paths | met at SS and FF with 5% OCV | slice to spine +15.1 ps at SS and +1.6 ps at FF over 5,714 paths; partner +170.4 / +68.5 ps; spine to slice +72.0 / +10.1 ps (`scripts/measure_cross_hold.sh`) | T10 measure |
| hold buffers | under 10% of cell area | slice 5.61% (4,111 cells); top 5.56% (3,114 cells) | T10 measure |
| SLVT cells | at most 28% | slice 11.66%, top 9.06% | T10 measure |
| static IR drop | 3% per rail (0.5% slice, 2.5% top) | slice 0.33% VDD, 0.31% VSS at 40.6 mW with each regfile at 7.7 mW; top 0.89% VDD, 2.04% VSS at 330.7 mW, with the slices' power from their Liberty views (0.39% and 0.46% at 5.7 mW in run T7, whose power left the slices out; not analysed) | S7 sign-off, T10 sign-off |
| slice outline | 2:3 at 52% starting utilization | 88.8 x 132.8 um | S3 |
| plain channels | at most 10 um | slice macro channels 9.9 um, top row channels 8.0 um | S3, T2 |
| scan chains | at most 500 flops, one clock each | slice 16 chains, longest 402; spine 16 chains, longest 429, each clock gate's flops kept together | S7, T10 |
| sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS, 28 checks pass (antenna, frozen, rebuilt, levels, faults and record not applicable); top: SIGNOFF FAIL, 23 checks pass, among them gatesim, mutants, lvs, ir, macros and rtl; drc (no marker in 251 of 1,254 windows; the V4 markers of runs T6 and T7 are gone) and levels failed only on their pending rows, since removed; open: slack (setup -75.0 ps, hold -9.0 ps at FF), clocks (slew on one pin), electrical (slew on 16 pins) and routing (two M7 spacing markers) | S7 sign-off, T10 sign-off |

The timing figures are sign-off's or the flat measurement's, from extracted parasitics; the top's sign-off times each slice by its Liberty view. The SRAMs have typical-only timing views (derated 10%), so paths through them are estimates. The pictures in `doc/images/` are generated by `make pictures` from the flow's own picture stages.

The two slice-level survivors change no port behaviour that a test can observe: an inverted bit of the ring access wait counter, which still reaches its limit after 16 cycles, and a local register write that completes one core cycle later, which the asynchronous ring crossing hides. The top-level survivors are an inverted clock at one clock gate of a run table record, an inverted constant in a ring occupancy index, and three terms of the scheduler's requeue and class order logic that no test yet reaches; they are listed as open weaknesses of the bench.

## Known weaknesses

- The bench's requeue sweep covers bins 1, 3, 5 and 7, and its per-core preempt tests run on slices 0 to 3 only; the idle latency check expects exactly the specification's 14 cycles. Coverage is measured on `u_slice0`, and only lines and branches are counted.
- The refinement cancellation test is timed to the ring write's measured latency of about 25 cycles; a change of that latency leaves the check passing but may stop it from exercising the cancel.
- `scripts/measure_insertion.tcl` reads clock arrivals through the arrival procedures of the sign-off command's SDC helper, which is not a published interface.
- The flat-timing, insertion and cross-partition hold measurements ran on the final data of runs S7 and T10; their bad-input tests (`make measure-bad`) were last run on placed data. The hold-buffer and SLVT tests failed their doctored databases as they must. The hold-buffer count relies on the names that OpenROAD's hold repair gives.
- The slice's stage summaries count fill cells among standard cells (`reports/route_summary.rpt`).
- Before the commit that records run T5, the flow's own "extracted" timing (the slice views stage, whose Liberty views the top reads, the top's detailed-route and final stages, and the trial ECO) ran without wire parasitics: `extract_parasitics` does not annotate the timer, and no `read_spef` followed. Earlier findings that rest on it are withdrawn, among them that the top's estimate is about twice as slow as extraction, and the slice views stage's hold of -17.0 ps at SS. `flow/common/extraction.tcl` now reads the written SPEF back for every corner. Sign-off's own figures were not affected, since it extracts for itself. With it, the rebuilt slice (run S5r) reports setup +14.0 ps and hold +8.9 ps at SS and -1.0 ps at FF in its views stage, against sign-off's +9.9 ps and +3.1 ps at FF on run S5.
- The closing repair on the routed top (`flow/rqs_top/eco.tcl`) is now a stage of the main chain, between detailed route and the final stage, and has not yet produced a signed-off layout. On run T10 it added 34 cells and resized 12, and with the other wires kept its detailed route stopped four times with DRT-1231 on the scan enable pin of one station FIFO flop (`gen_station[0].u_station/gen_slice[1].u_enq_fifo/storage[3][27]`), whose cause is not known. Routing every signal net again on its guides ran to the end (25 min): hold +6.0 ps at FF, setup -67.1 ps at SS on the scan inputs, slew over the limit on one ring node input, and two M7 markers at the crossbars; that database was not taken to GDS or sign-off. Run T10's final data were therefore written by the final stage of commit e5bbc04 from the routed database, before the ECO stage entered the chain.
- The top's sign-off times each slice by its Liberty view, whose setup arc at an input is one number that does not depend on the input's slew. Since run S7 each data input of the view carries a 60 ps max_transition, which the top's repair meets and sign-off checks; on the row-2 scan inputs flat timing now reads -43.1 ps where run T7 read -115.4 ps, against about -30 ps on the views. The flat figure is the one that stands.
- A stage's key includes its command line, thread counts among them, so a `make` without the same `SLICE_THREADS` and `TOP_THREADS` builds the slice and the top again. Runs S7 and T10 used `SLICE_THREADS=8` and `TOP_THREADS=8`.
- Run T10 was placed and routed on slice views written from the database of the slice ECO's second, faulty form, in which the swapped buffer's two nets were open. They equal the final views in abstract, netlist and parasitics but for those two nets, and their timing values differ by up to about 0.01 ps; the top's sign-off and measurements read the final views. Because the views' bytes differ, `make` would build the top again. `make signoff` was therefore not run as one invocation: the slice was built by `make slice-final`, its ECO, GDS and views again by `make slice-gds slice-views`, the top by `make top-gds` (commit e5bbc04), and the sign-off runs and `make measure` were started by hand, all in one clean checkout whose build folder began empty.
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
| `make slice-scan-flush`, `make top-scan-flush` | scan flush simulation through every chain |

CI runs the model, the four-state check, the bench and the coverage check first, then the slice flow through global placement with the floorplan and scan check, the tests of the project's own checks and the early sign-off checks, side by side with the mutant checks of both levels. It took 31 minutes at the last landing, longer than the 20 minutes aimed at, because each mutant check runs the twelve-run bench of the full 190,000-cell design once per mutant (about 35 minutes for the top-level draw with four jobs), and the coverage check adds about 7 minutes.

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
