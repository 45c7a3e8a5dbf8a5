# Rockfowl-RQS

Rockfowl-RQS is the preemptive shortest-remaining-first RPC scheduler of a 400G SmartNIC. A spine takes one 64-bit request descriptor per cycle from the NIC receive pipeline and steers it to one of eight slices. Each slice serves 16 of the host's 128 cores: it reads the method's service class and cost estimate from a method table, files the request into cost-ordered rings in four class SRAMs, dispatches the cheapest waiting request to an idle core, preempts the longest running call for a strictly cheaper one, and steals work from its partner across the spine. The slice is one hardened partition (`rqs_slice`) placed eight times around the spine in the top level (`rqs_top`), in ASAP7 at 850 MHz (SS, 0.63 V, 100 C), with 40 SRAM macros.

![Placed top level](doc/images/rqs_top_place.png)

**Status: not signed off.** The RTL is frozen (specification, section 12; one simulation-only change since, listed there). The slice (run S5, rebuilt unchanged for runs T6 and T7) is routed to GDS with no router marker, and its whole sign-off run passes every check but two: static IR drop (0.69% against 0.5%) and the RTL comparison check `rtl`, whose register pairing fails on merged register arrays. A slice trial (run S6) paired every register at global route and halved OpenROAD's own drop estimate there; its changes are not yet in the flow. The top (run T7) is routed to GDS on the routed slice's views. Its whole sign-off run misses setup by 0.5 ps on a row-2 scan input, hold by 2.0 ps at FF on two spine scan paths, slew on five pins and clock slew at TT (75.2 ps against 60 ps), and the router left four M7 spacing markers at two clock crossbars; the DRC deck finds two V4 spacing markers at the east edge of slices 1 and 3. Flat timing across both levels misses setup by 115.4 ps on the row-2 scan inputs. Every open item stands in `signoff/pending`.

## Targets and results

The table gives every target of the specification against its measured figure. Runs S1 to S6 and S5r (slice) and T1 to T7 (top) are recorded in `runs/`. "bench", "coverage" and "mutants" are the sign-off checks of that name at both levels on the RTL and bench of commit d388d05, repeated inside the top's whole runs T6 and T7; "S5 sign-off" is the slice's whole sign-off run on the layout of run S5 (`signoff run signoff/rqs_slice.toml`); "T7 sign-off" is the top's whole sign-off run on the layout of run T7 (`signoff run signoff/rqs_top.toml --record`); "T7 measure" is `make measure` on the final data of the slice and of run T7.

| target | specification | measured | run |
|---|---|---|---|
| function: testbench runs | all pass | 12 of 12 runs (16 bench items) pass at both levels, 29.5 s of simulation; gatesim: every run passes on the synthesized and final netlists of both levels from random and all-ones starts | bench, S5 sign-off, T7 sign-off |
| ingress throughput | at least 999 per 1000 cycles | 1000 | bench, workload |
| slice enqueue throughput | at least 999 per 1000 cycles | 1000 | bench, burst |
| idle latency, ingress to dispatch | at most 16 cycles | 14 | bench, latency |
| mutants caught | 85% of 30, 70% of 20 in control | slice 28 of 30 and 20 of 20; top 28 of 30 and 17 of 20 | mutants, T6 sign-off |
| coverage | 90% of lines and branches | 100% of lines and branches at both levels, three unreachable items excluded with reasons | coverage |
| slice size | planned 22,000 cells, limit 44,000 | 35,597 synthesized, 39,877 placed after the tree, routing and the scan enable tree, `NUM_BINS` 8 | S5 sign-off |
| spine size | planned 14,000 cells, limit 28,000 | 27,533 cells after the tree, routing and 7,699 hold buffers | T7 measure |
| core clock 850 MHz at SS | no negative slack | slice +9.9 ps setup at SS in every mode (extracted); top -0.5 ps at SS on one row-2 scan input, on the slice's timing views (open); flat across both levels -115.4 ps at SS on 16 row-2 scan inputs (open) | S5 sign-off, T7 sign-off, T7 measure |
| hold at FF and SS | no negative slack | slice +3.1 ps at FF, +14.6 ps at SS; top -2.0 ps at FF on two spine scan paths (open); flat +2.3 ps at SS and -7.6 ps at FF on 279 endpoints, from the slices' dispatch registers into the egress FIFOs among them (open) | S5 sign-off, T7 sign-off, T7 measure |
| port budgets (530, 470, 590 ps; ring 2.0 ns) | met, from the mean clock arrival | met: every port path of the top passes setup and hold at every corner | T7 sign-off |
| insertion delay | 595 ps across both levels | 519.6 ps at SS, flat from extracted parasitics of both levels (`scripts/measure_insertion.sh`) | T7 measure |
| skew across both levels | 100 ps | 63.4 ps at SS, flat (same script and data); slice skew 47.8 ps at sign-off | T7 measure, S5 sign-off |
| tap arrival spread | 20 ps at SS | 5.8 ps, flat (same script and data) | T7 measure |
| early output branch (review case S4) | at most 360 ps | `ing_ready` 320.1 ps; dispatch registers 264.9 to 402.8 ps (tree stage estimate; 360.2 ps in run T6), open; clock slew at TT 75.2 ps on 57 of 6,631 clock pins, at the ring node's registers, open | T7, T7 sign-off |
| hold on slice-to-spine and partner paths | met at SS and FF with 5% OCV | slice to spine +2.3 ps at SS and -5.9 ps at FF over 5,714 paths, open; partner +155.4 / +56.2 ps; spine to slice +58.6 / +12.4 ps (`scripts/measure_cross_hold.sh`) | T7 measure |
| hold buffers | under 10% of cell area | slice 5.32% (3,880 cells); top 12.78% (7,699 cells), open | T7 measure |
| SLVT cells | at most 28% | slice 12.68%, top 7.89% | T7 measure |
| static IR drop | 3% per rail (0.5% slice, 2.5% top) | slice 0.58% VDD, 0.69% VSS at 40.6 mW with each regfile at 7.7 mW, open (run S6 estimate 0.41% and 0.31% with M5 straps at 2.7 um, not signed off); top 0.39% VDD, 0.46% VSS, with the slices' power from their Liberty views | S5 sign-off, T7 sign-off |
| slice outline | 2:3 at 52% starting utilization | 88.8 x 132.8 um | S3 |
| plain channels | at most 10 um | slice macro channels 9.9 um, top row channels 8.0 um | S3, T2 |
| scan chains | at most 500 flops, one clock each | slice 16 chains, longest 402; spine 16 chains, longest 429 | S3, T2 |
| sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF OPEN, the whole run of layout S5 passes every check but ir and rtl (antenna, frozen, rebuilt, levels and faults not applicable); top: SIGNOFF FAIL, 23 checks pass, among them gatesim, mutants, lvs, ir, macros and rtl; open: slack (setup -0.5 ps, hold -2.0 ps at FF), clocks (slew), electrical (slew on five pins), routing (two M7 spacing markers), drc (two V4 spacing markers on 251 of 1,254 windows) and levels; record failed only on its pending row, and the run wrote the top's figures to `runs/signoff.csv` | S5 sign-off, T7 sign-off |

The timing figures are sign-off's or the flat measurement's, from extracted parasitics; the top's sign-off times each slice by its Liberty view. The SRAMs have typical-only timing views (derated 10%), so paths through them are estimates. The pictures in `doc/images/` are generated by `make pictures` from the flow's own picture stages.

The two slice-level survivors change no port behaviour that a test can observe: an inverted bit of the ring access wait counter, which still reaches its limit after 16 cycles, and a local register write that completes one core cycle later, which the asynchronous ring crossing hides. The top-level survivors are an inverted clock at one clock gate of a run table record, an inverted constant in a ring occupancy index, and three terms of the scheduler's requeue and class order logic that no test yet reaches; they are listed as open weaknesses of the bench.

## Known weaknesses

- The bench's requeue sweep covers bins 1, 3, 5 and 7, and its per-core preempt tests run on slices 0 to 3 only; the idle latency check expects exactly the specification's 14 cycles. Coverage is measured on `u_slice0`, and only lines and branches are counted.
- The refinement cancellation test is timed to the ring write's measured latency of about 25 cycles; a change of that latency leaves the check passing but may stop it from exercising the cancel.
- `scripts/measure_insertion.tcl` reads clock arrivals through the arrival procedures of the sign-off command's SDC helper, which is not a published interface.
- The flat-timing, insertion and cross-partition hold measurements ran on the final data of runs T6 and T7 with the slice rebuilt for them; their bad-input tests (`make measure-bad`) were last run on placed data. The hold-buffer and SLVT tests failed their doctored databases as they must. The hold-buffer count relies on the names that OpenROAD's hold repair gives.
- The slice's stage summaries count fill cells among standard cells (`reports/route_summary.rpt`).
- Before the commit that records run T5, the flow's own "extracted" timing (the slice views stage, whose Liberty views the top reads, the top's detailed-route and final stages, and the trial ECO) ran without wire parasitics: `extract_parasitics` does not annotate the timer, and no `read_spef` followed. Earlier findings that rest on it are withdrawn, among them that the top's estimate is about twice as slow as extraction, and the slice views stage's hold of -17.0 ps at SS. `flow/common/extraction.tcl` now reads the written SPEF back for every corner. Sign-off's own figures were not affected, since it extracts for itself. With it, the rebuilt slice (run S5r) reports setup +14.0 ps and hold +8.9 ps at SS and -1.0 ps at FF in its views stage, against sign-off's +9.9 ps and +3.1 ps at FF on run S5.
- The closing repair on the routed top (`flow/rqs_top/eco.tcl`, outside the main chain) has not yet produced a signed-off layout. On run T7's routed database it added 26 cells for slew, setup and hold and sent 53 nets and the two crossbars to be routed again; the detailed router then worked over the whole design (375,312 markers at 30% of its first iteration) and was stopped for time. Its result is not known.
- The top's sign-off times each slice by its Liberty view, whose setup arc at an input is one number that does not depend on the input's slew. On run T7 it finds 0.5 ps of setup miss on the row-2 scan inputs, which reach the slices over about 300 um of spine, where flat timing across both levels finds 115.4 ps. The flat figure is the one that stands.
- A stage's key includes its command line, thread counts among them, so a `make` without the same `SLICE_THREADS` and `TOP_THREADS` builds the slice and the top again. Runs T6 and T7 used `SLICE_THREADS=8`.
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
| `make slice-final` | slice clock trees, routing, GDS, views for the top and the routed picture |
| `make top-gds` | top H-tree, clock trees and routing on the routed slice's views, final views, GDS |
| `make top-eco` | closing repair of slew, setup and hold on the routed top (outside the main chain) |
| `make coverage` | sign-off coverage check at both levels |
| `make measure` | the project's own measurements: flat timing, insertion and skew, cross-partition hold, hold buffers, SLVT share |
| `make signoff` | both levels to GDS, the whole sign-off run of each and the own measurements |
| `make slice-scan-flush`, `make top-scan-flush` | scan flush simulation through every chain |

CI runs the model, the four-state check, the bench and the coverage check first, then the slice flow through global placement with the floorplan and scan check, the tests of the project's own checks and the early sign-off checks, side by side with the mutant checks of both levels. It took 48 minutes at the last landing, longer than the 20 minutes aimed at, because each mutant check runs the twelve-run bench of the full 190,000-cell design once per mutant (about 35 minutes for the top-level draw with four jobs), and the coverage check adds about 7 minutes.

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
