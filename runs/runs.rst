..
   ==========================================================================
   runs.rst
   Table of implementation runs
   ==========================================================================

######################
Implementation runs
######################

1 Table of runs
===============

The table lists every run that decided something. Timing is setup and hold
at SS with ideal clocks, 5% derates and 35 ps setup uncertainty, as the
placement stage reports it; hold after placement is before any hold repair.
Overflow is that of global routing, and the DRC count that of the router's
checker. A dash means the stage was not reached. Each run has a record in
this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - S1
     - slice, spine
     - 355f786
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 6,442.4 (slice)
     - s1_slice_first_synthesis.rst
   * - S2
     - slice
     - 355f786
     - detailed placement
     - -25.6
     - -478.5
     - -7.5
     - \-
     - \-
     - 5,484.9
     - s2_slice_trial_placement.rst
   * - T1
     - top
     - 355f786
     - global route
     - +9.99
     - 0
     - +6.38
     - 0
     - \-
     - spine 19,277 cells
     - t1_top_trial_placement.rst
   * - S3
     - slice
     - 0bd536f
     - detailed placement
     - -1.6
     - -10.9
     - -9.6
     - \-
     - \-
     - 4,965.1
     - s3_slice_placement_8_bins.rst
   * - T2
     - top
     - 0bd536f
     - global route
     - +0.21
     - 0
     - +9.74
     - 0
     - \-
     - spine 19,049 cells
     - t2_top_placement_8_bins.rst
   * - S4
     - slice
     - 0bd536f
     - detailed route, first attempt, stopped (out of memory)
     - -26.4 (global route)
     - \-
     - +8.3 (FF)
     - 0
     - 30,194 (iteration 0)
     - \-
     - s4_slice_clock_tree_and_route.rst
   * - S4
     - slice
     - 0bd536f
     - clock tree
     - +9.9
     - 0
     - +6.7 (FF)
     - \-
     - \-
     - 5,508.0
     - s4_slice_clock_tree_and_route.rst
   * - S4
     - slice
     - 0bd536f
     - global route
     - -1.8
     - \-
     - +5.2 (FF)
     - 0
     - \-
     - \-
     - s4_slice_clock_tree_and_route.rst
   * - S4
     - slice
     - 0bd536f
     - detailed route, third attempt, four iterations
     - +26.8 (estimate)
     - 0
     - +5.2 (FF)
     - 0
     - 984
     - \-
     - s4_slice_clock_tree_and_route.rst
   * - T3
     - top
     - 0bd536f
     - detailed route
     - +101.6
     - 0
     - -67.1 (SS), -39.9 (FF)
     - 0
     - 0
     - spine 23,644 cells, 4,230.4
     - t3_top_clock_tree_and_route.rst
   * - S5
     - slice
     - d388d05
     - global route, first pass (scan enable chain)
     - -27.4
     - \-
     - +7.7 (FF)
     - 0
     - \-
     - \-
     - s5_slice_grid_scan_enable_route.rst
   * - S5
     - slice
     - d388d05
     - GDS and sign-off (extracted)
     - +9.9
     - 0
     - +3.1 (FF)
     - 0
     - 0
     - 5,496.1
     - s5_slice_grid_scan_enable_route.rst
   * - S5r
     - slice
     - 70258c4
     - views stage, S5 rebuilt (extracted, read back)
     - +14.0
     - \-
     - -1.0 (FF)
     - 0
     - \-
     - \-
     - t5_top_routed_views.rst
   * - T5
     - top
     - 70258c4
     - global route, after repair (stopped in detailed route)
     - -361.1
     - \-
     - +7.1 (SS)
     - 0
     - \-
     - \-
     - t5_top_routed_views.rst
   * - T6
     - top
     - 70258c4
     - sign-off, whole run (extracted)
     - -427.0
     - -1,274
     - -8.5 (FF)
     - 0
     - 4
     - 4,503.5
     - t6_top_routed_views_signoff.rst
   * - S6
     - slice
     - trial RTL (see record)
     - detailed route, stopped (out of memory) after iteration 10
     - -3.4 (global route)
     - \-
     - +10.0 (FF, global route)
     - 0
     - 1 (iteration 10)
     - 5,515.8 (global route)
     - s6_slice_rtl_pairing_grid_pitch.rst
   * - T7
     - top
     - 70258c4
     - sign-off, whole run (extracted), recorded
     - -0.5
     - -0.5
     - -2.0 (FF)
     - 0
     - 4
     - 4,468.2
     - t7_top_row2_scan_south.rst
   * - S7
     - slice
     - 258e1b5
     - sign-off, whole run (extracted), SIGNOFF PASS, recorded
     - +9.3
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 5,515.6
     - s7_slice_flow_s6_eco.rst
   * - T8
     - top
     - 258e1b5
     - global route, stopped (GRT-0232 in the hold repair)
     - \-
     - \-
     - \-
     - 0 (first route)
     - \-
     - \-
     - t10_top_gate_groups_capture_leaf.rst
   * - T9
     - top
     - 258e1b5
     - detailed route, stopped (slice views written again)
     - \-
     - \-
     - \-
     - 0
     - 4 (iteration 15)
     - \-
     - t10_top_gate_groups_capture_leaf.rst
   * - T10
     - top
     - 258e1b5
     - sign-off, whole run (extracted), recorded
     - -75.0
     - -131.0
     - -9.0 (FF)
     - 0
     - 4
     - 4,257.3
     - t10_top_gate_groups_capture_leaf.rst
   * - T11
     - top
     - 258e1b5
     - sign-off, whole run (extracted), recorded by make signoff
     - +0.4
     - 0.0
     - -0.7 (FF)
     - 0
     - 0
     - 4,304.4
     - t11_top_straps_chain_heads_gr_reserve.rst
   * - T12
     - top
     - 258e1b5
     - ECO (own extraction), sign-off not run
     - -23.3
     - \-
     - +8.7 (FF)
     - 0
     - 0
     - \-
     - t13_top_derated_views_scan_inputs.rst
   * - T13
     - top
     - 258e1b5
     - sign-off, whole run (extracted), recorded
     - +15.5
     - 0.0
     - +3.1 (FF)
     - 0
     - 0
     - 4,242.1
     - t13_top_derated_views_scan_inputs.rst
   * - S8
     - slice
     - 258e1b5
     - views (extracted); sign-off failed sdc and electrical
     - +10.5
     - 0.0
     - +1.4 (FF)
     - 0
     - 0
     - \-
     - s8_t14_t15_clock_trees.rst
   * - T14
     - top
     - 258e1b5
     - global route, stopped; tree stage run again
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - s8_t14_t15_clock_trees.rst
   * - T15
     - top
     - 258e1b5
     - global route, stopped unconverged
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - s8_t14_t15_clock_trees.rst
   * - S9
     - slice
     - 258e1b5
     - views (extracted), sign-off on layout passed
     - +22.3
     - 0.0
     - +6.7 (FF)
     - 0
     - 0
     - 5,483.4 (tree)
     - s9_t16_clean_build.rst
   * - T16
     - top
     - 258e1b5
     - detailed route, stopped at 10 markers
     - +9.7 (tree)
     - 0.0
     - +3.7 (FF, tree)
     - 0
     - 10
     - \-
     - s9_t16_clean_build.rst
   * - T16b
     - top
     - 258e1b5
     - detailed route, 2 markers from its 19th iteration (running at the
       record)
     - +3.5 (global route)
     - 0.0
     - +6.2 (FF, global route)
     - 0
     - \-
     - \-
     - s9_t16_clean_build.rst
   * - T17
     - top
     - 258e1b5
     - GDS and measurement; flat hold -5.9 (SS), -8.2 (FF)
     - +26.9 (final, extracted)
     - 0.0
     - +4.0 (FF, final, extracted)
     - 0
     - 0
     - \-
     - s9_t16_clean_build.rst, t17_t18_hold_views.rst
   * - T17b
     - top
     - 258e1b5
     - GDS and measurement (ECO again on the min views); flat hold +14.5
       (SS), +2.5 (FF)
     - +26.9 (final, extracted)
     - 0.0
     - +4.0 (FF, final, extracted)
     - 0
     - 0
     - \-
     - t17_t18_hold_views.rst
   * - T18
     - top
     - 258e1b5
     - GDS, measurement and sign-off; flat hold +15.3 (SS), +2.7 (FF);
       one open clock net after the ECO
     - +20.1 (final, extracted)
     - 0.0
     - +9.9 (FF, final, extracted)
     - 0
     - 0
     - \-
     - t17_t18_hold_views.rst
   * - T19
     - top
     - 258e1b5
     - closing ECO again from T18's route (three passes); open nets routed
       again, slice output loads and slew closed
     - +20.0 (final, extracted)
     - 0.0
     - +9.9 (FF, final, extracted)
     - 0
     - 0
     - \-
     - t19_eco_opens_loads.rst
   * - T19b
     - top
     - 258e1b5
     - T19's route with the ECO's fixed views step, final stage and GDS by
       hand; router patches kept
     - +20.0 (final, extracted)
     - 0.0
     - +9.9 (FF, final, extracted)
     - 0
     - 0
     - \-
     - t19_eco_opens_loads.rst
   * - S10
     - slice
     - 258e1b5
     - GDS and views, from an empty build folder on a new machine
     - +14.2 (final, extracted)
     - 0.0
     - +6.2 (FF, final, extracted)
     - 0
     - 0
     - 5,508.4
     - s10_t20_t21_balanced_ports_tree_layers.rst
   * - T20
     - top
     - 258e1b5
     - GDS; port registers on the balanced tree, tap buffers; the ECO
       routed the tree again off M6 and M7
     - +23.4 (final, extracted)
     - 0.0
     - +7.6 (FF, final, extracted)
     - 0
     - 0
     - \-
     - s10_t20_t21_balanced_ports_tree_layers.rst
   * - T21
     - top
     - 258e1b5
     - GDS from T20's global route; tap nets routed on M6 and M7, tree
       wires fixed through the ECO
     - +22.6 (final, extracted)
     - 0.0
     - +10.0 (FF, final, extracted)
     - 0
     - 0
     - \-
     - s10_t20_t21_balanced_ports_tree_layers.rst
   * - S11
     - slice
     - 258e1b5
     - GDS and views again from an empty build folder at S10's stage keys;
       differs from S10 from the tree stage's legaliser on
     - +11.0 (final, extracted)
     - 0.0
     - +7.1 (FF, final, extracted)
     - 0
     - 0
     - 5,508.4
     - s11_t22_t23_tree_lanes_release.rst
   * - T22
     - top
     - 258e1b5
     - T21's folder, tree stage onward with the centre buffer clear of the
       M5 supply pair; stopped in the ECO, two tree nets off M6 and M7
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - s11_t22_t23_tree_lanes_release.rst
   * - T22b
     - top
     - 258e1b5
     - T22's global route, detailed route with M7 lanes for the vertical
       tree nets; one tree net off M6 and M7
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - s11_t22_t23_tree_lanes_release.rst
   * - T23
     - top
     - 258e1b5
     - GDS from an empty build folder on S11's views, centre buffer rule
       and lanes; the ECO onward again with the post-route load check
     - +50.4 (final, extracted)
     - 0.0
     - +10.0 (FF, final, extracted)
     - 0
     - 0
     - \-
     - s11_t22_t23_tree_lanes_release.rst

2 Sign-off and measurement runs
===============================

The figures of the table of targets and of the specification name the
sign-off and measurement runs below. The detail behind those figures and
the status of the design after each run are kept in Result history.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Name
     - What ran
     - Data
   * - S7 sign-off
     - The slice's whole sign-off run, by ``make signoff THREADS=12
       TOP_THREADS=8 SLICE_THREADS=8`` with ``--record`` at commit 56d2510
       in a second checkout. SIGNOFF PASS, as at commits 9753534 and
       7f696db
     - Layout of run S7 after its ECO
   * - T13a sign-off
     - The top's sign-off inside the same ``make signoff``, with the scan
       inputs' setup still timed in ``func``
     - Layout of run T13
   * - T13 sign-off
     - The top's whole sign-off run, by ``signoff run signoff/rqs_top.toml
       -j 12 --record``, with the constraints and configuration of the
       commit that records run T13. Run T13's layout was built with the
       func SDC before its scan input false path, which only removes checks
     - Layout of run T13
   * - T13 measure
     - The ``make measure`` step of that ``make signoff``, with flat timing
       run again after the scan input false path
     - Final data of runs S7 (views of commit 56d2510) and T13
   * - bench, coverage, mutants
     - The sign-off checks of those names, run inside the whole runs above
     - RTL of commit 258e1b5
   * - S9 sign-off
     - The slice's sign-off run on its layout without bench, coverage and
       mutants (``signoff run signoff/rqs_slice.toml -j 4 --only`` the
       other checks, no ``--record``) at commit c69a550: 24 checks passed,
       ``goals`` failed for want of the bench's throughput figure
     - Layout of run S9
   * - S9 sign-off (record)
     - The slice's whole sign-off run, ``signoff run signoff/rqs_slice.toml
       -j 4 --record``, at commit 12af9db: SIGNOFF PASS, 28 checks, setup
       +19.0 ps, hold +6.3 ps
     - Layout of run S9
   * - T18 sign-off
     - The top's whole sign-off run, ``signoff run signoff/rqs_top.toml -j
       8 --record``, in the clean checkout at commit 50938f3: SIGNOFF FAIL,
       25 checks passed; routing, lvs and parasitics failed on the open
       ``clk_early_4``, electrical on two slice output loads
     - Layout of run T18 with run S9's slice
   * - T18 measure
     - ``make measure`` on the same data: flat timing, insertion, cross
       hold, hold buffers and SLVT pass; the early branch, the outputs'
       setup from the ``clk`` pin, one output load and the parasitics
       check fail
     - Final data of runs S9 and T18
   * - S9 flush
     - ``make slice-scan-flush-final``: all 16 chains of the final netlist
       passed
     - Final netlist of run S9
   * - bench, coverage, mutants (H6)
     - ``make bench`` and ``make coverage`` at ``THREADS=4``, and the top's
       mutant check alone (``signoff run signoff/rqs_top.toml -j 1 --only
       mutants``) on the bench of commit 6a61a67: bench and coverage pass
       at both levels, the top catches 29 of 30 mutants and 19 of 20 in
       control logic (28 and 17 before), with two survivors equivalent at
       the ports
     - RTL of commit 258e1b5
   * - T19 measure
     - ``make measure`` on the final data of run T19's third pass: every
       flat, tree, cross-partition and budget check passes; the early
       branch (364.2 ps) and the early outputs' setup from the ``clk`` pin
       miss
     - Final data of runs S9 and T19
   * - T19 hand-off
     - ``make handoff SLICE_RUN=S9 TOP_RUN=T19`` and ``make
       handoff-test``: every view written, every figure from the views
       within 0.05 ps of the final stages'
     - Final data of runs S9 and T19
   * - T19b routing
     - ``signoff run signoff/rqs_top.toml --only routing,lvs``: both pass
       but for their pending rows, then taken out
     - Layout of run T19b
   * - T19b sign-off
     - The top's whole sign-off run, ``signoff run signoff/rqs_top.toml -j
       8 --record``, in the second checkout at commit 28083a8 with the
       pending list of the next commit: SIGNOFF PASS, 29 checks, setup
       +17.6 ps, hold +9.9 ps, IR drop 2.00%, mutants 96.7% (95% in
       control), power 330.5 mW
     - Layout of run T19b
   * - S10 sign-off
     - The slice's whole sign-off run, ``signoff run signoff/rqs_slice.toml
       -j 4 --record``, in the release clone at commit 2222548: SIGNOFF
       PASS, 28 checks, setup +14.2 ps, hold +6.2 ps, IR drop 0.33%,
       mutants 90% (100% in control)
     - Layout of run S10
   * - S10 release
     - ``signoff run signoff/rqs_slice.toml --release -j 4`` on the same
       data: SIGNOFF PASS, 29 checks, ``record`` among them
     - Layout of run S10
   * - T21 sign-off
     - The top's whole sign-off run, ``signoff run signoff/rqs_top.toml -j
       8 --record``, in the copy at commit 31cfe11: SIGNOFF PASS,
       29 checks, setup +22.9 ps, hold +10.0 ps, IR drop 2.00%, mutants
       96.7% (95% in control), power 330.3 mW. A first run failed
       ``levels`` only, with the slice's report in another folder
     - Layout of run T21 with run S10's slice
   * - T21 measure
     - ``make measure`` at commit 31cfe11: flat timing, insertion and
       skew over every register, cross-partition hold, slice budgets, hold
       buffers, SLVT and the scan input proof pass; the H-tree layer check
       fails on ``clk_centre`` (listed in ``signoff/pending``)
     - Final data of runs S10 and T21
   * - T21 hand-off
     - ``make handoff SLICE_RUN=S10 TOP_RUN=T21`` and ``make
       handoff-test``: every view written, every figure from the views
       within 0.05 ps of the final stages'
     - Final data of runs S10 and T21
   * - S11 sign-off
     - The slice's whole sign-off run, ``signoff run signoff/rqs_slice.toml
       -j 4 --record``, in the release clone (``/work/rel3``) at commit
       0a3547c: SIGNOFF PASS, 28 checks, setup +11.0 ps, hold +7.1 ps, IR
       drop 0.33%, mutants 90% (100% in control), power 40.63 mW
     - Layout of run S11
   * - S11 release
     - ``signoff run signoff/rqs_slice.toml -j 4 --release`` at commit
       514127b, which holds S11's record: SIGNOFF PASS, 29 checks
     - Layout of run S11
   * - T23 sign-off
     - The top's whole sign-off run, ``signoff run signoff/rqs_top.toml -j
       8 --record``, in the release clone at commit 9cfb659: SIGNOFF PASS,
       29 checks, setup +51.3 ps, hold +10.0 ps, IR drop 2.00%, mutants
       96.7% (95% in control), power 330.4 mW. A run on the first ECO's
       layout failed ``electrical`` on one slice output's load and was
       stopped
     - Layout of run T23 with run S11's slice
   * - T23 release
     - ``signoff run signoff/rqs_top.toml -j 12 --release`` at commit
       b44a601, which holds T23's record: SIGNOFF PASS, 30 checks,
       ``record`` 21 of 21 and ``levels`` among them
     - Layout of run T23 with run S11's slice
   * - T23 measure
     - ``make measure`` at commit 9cfb659: flat timing, insertion and skew
       over every register, the H-tree layer check (36 of 36 nets),
       cross-partition hold, slice budgets, hold buffers, SLVT and the scan
       input proof pass
     - Final data of runs S11 and T23
   * - T23 hand-off
     - ``make handoff SLICE_RUN=S11 TOP_RUN=T23`` and ``make
       handoff-test``: every view written, every figure from the views
       within 0.05 ps of the final stages'; ``make cross-report`` passes
     - Final data of runs S11 and T23
