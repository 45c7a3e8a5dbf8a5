..
   ==========================================================================
   design_review.rst
   Rockfowl-RQS review findings and their coverage
   ==========================================================================

##########################
Rockfowl-RQS design review
##########################

1 Findings
==========

The plan was reviewed twice before design work, against the requirements and
by working concrete cases through it. The first review gave findings R1 to R12
and the lesser findings L1 to L8. The second review gave cases S1 to S6. Each
finding is listed below with its failing case, its severity, the fix now in the
specification or the reason for none, and the test or run that covers it.
Bench runs are named by their test, and flow runs by their run name (S1 for
the first synthesis, S2 for the trial placement of the slice and T1 for the
placement and first global route of the top).

Rows C1 to C8 are faults that the results of runs S7 and T13 show, rows C9
to C11 faults that run T17 of the clean build showed, rows C12 to C15
faults that runs T18 and T19 showed, rows C16 and C17 faults in the top's
clock that the files and run T19 showed, and rows
H1 to H6 are parts of the hand-off that are not done. They come from those
results and from the hand-off list, not from a review of the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 24 20 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Result
   * - R1
     - A requeue stalls E0 while two descriptors launched on the stale ready
       are still in flight, and a one-entry receiver loses one of them.
     - high
     - Every registered boundary ends in a four-entry write-through FIFO with
       ready from its registered free space.
     - bench run test=backpressure, bench run test=burst
     - passed (bench at commit 0bd536f)
   * - R2
     - A core preempted again before it answers its first preempt overwrites
       its record, and the first victim's answer then matches nothing.
     - high
     - A core with an unanswered preempt is never a victim.
     - bench run test=preempt, bench run test=cases_b (preempt_slow_yield)
     - passed (bench at commit 0bd536f)
   * - R3
     - A victim pushed to the front of a held ring hides the entries behind
       it while other cores sit idle.
     - high
     - The victim waits in its core's preempt record with one slot reserved,
       is written at the front on yielded and dropped on finished. No ring is
       masked.
     - bench run test=preempt, bench run test=cases_a
       (preempt_victim_finishes), bench run test=cases_b (preempt_slow_yield)
     - passed (bench at commit 0bd536f)
   * - R4
     - With one core idle but disabled, no call is ever preempted, steals are
       refused, and the disabled core can be chosen as a victim.
     - high
     - Idle means idle and enabled in every rule, and victims are enabled
       cores only.
     - bench run test=enable, bench run test=cases_a (enable_mask_narrowing)
     - passed (bench at commit 0bd536f)
   * - R5
     - A header dropped in the last ring reset cycle makes its data word, and
       every later one, decode as a header.
     - high
     - Every ring word carries ``first``, and a node takes a header only on
       ``first``.
     - bench run test=ring
     - passed (bench at commit 0bd536f)
   * - R6
     - A stolen entry arrives after enqueues in E0 to E3 have filled its ring
       and is written as a ninth entry.
     - high
     - A stolen entry waits in a parking register until its ring has room.
     - bench run test=steal, bench run test=cases_b (steal_from_partner)
     - passed (bench at commit 0bd536f)
   * - R7
     - A requeue into a ring that E3 fills in the same cycle overwrites the
       new entry and the ring counts nine.
     - high
     - Each ring counts reserved slots (entries past E2 and preempt
       reservations), and E2 and D0 both test count plus reserved.
     - bench run test=full, bench run test=cases_a (full_ring_holds_enqueue)
     - passed (bench at commit 0bd536f)
   * - R8
     - With the class in the sort key, a younger class 0 request beats an
       older class 1 request of the same bin and can even preempt it.
     - high
     - Order is by bin, then by arrival across classes, and a preempt needs a
       strictly lower bin.
     - bench run test=preempt, bench run test=cases_a (class_order_one_bin,
       equal_bin_no_preempt)
     - passed (bench at commit 0bd536f)
   * - R9
     - Counting every register gave 15 to 16 cycles from ingress to dispatch
       against the 13 planned.
     - medium
     - Write-through FIFOs, hashing at the ingress pin register and single
       spine hops give 14 cycles counted register by register.
     - bench run test=latency
     - passed (bench at commit 0bd536f)
   * - R10
     - About 640 vertical nets north of station 3 do not fit the tracks of a
       20 um spine.
     - high
     - The spine is 36 um wide, M7 over the slices takes overflow, and the
       die follows from the slice outline.
     - run T1, placement and first global route of the top, with its
       congestion map
     - T1: die 224.03 x 586.80 um, slice outline 92.0 x 137.7 um, spine
       36.02 um, row channels 8 um. Spine placed with 19,277 cells, WNS
       +9.99 ps and hold +6.38 ps at SS with ideal clocks. Global route
       with 0 overflow, congestion over the spine median 53%, p90 73%, max
       97%.
   * - R11
     - Five macros on a 75 um edge leave 6.6 um channels, not 10 um, and the
       SRAM inputs need chains of hold buffers.
     - medium
     - The 6.6 um channels are stated, ``wmask_in`` is tied high and the SRAM
       clock pins get an early branch of about 50 ps.
     - run S2 (hold estimate), then the first clock tree of the slice with
       hold buffers counted per macro channel
     - S2: see L2. Clock tree not run yet.
   * - R12
     - Cell limits at twice the estimates let a slice of 40,000 cells pass
       the size check.
     - medium
     - No change. The limit is a ceiling because synthesis settings alone
       move the count by half. ``NUM_BINS`` sets the size at the first
       synthesis, and the utilization becomes a goal at RTL freeze.
     - run S1, first synthesis of both levels
     - S1: both levels under their limits and above their plans
       (specification, section 8.1).
   * - L1
     - An IR split of 1.0% in the slice and 2.0% at the top leaves the top,
       which carries the whole die's current, short of margin.
     - low
     - The split is 0.5% in the slice and 2.5% at the top.
     - static IR drop in sign-off at both levels
     - slice sign-off of run S4: 1.51% on VDD and 1.33% on VSS at the class
       SRAMs, over the slice's 0.5%. S7 sign-off: 0.33% and 0.31%. T13
       sign-off: 2.00% and 1.77% against 2.5%. Passed.
   * - L2
     - Hold buffers on the SRAM inputs and scan paths approach the 10% cap.
     - low
     - Early SRAM clock, tied ``wmask_in``, and hold buffer area tracked from
       the first placement.
     - run S2 (hold estimate with ideal clocks), then the first clock tree of
       the slice
     - S2 at 16 bins: 87 hold buffers, 0.1% of the cell area. S3 at 8 bins:
       103 hold buffers, 0.2%. S4 after the tree and global route:
       3,936 hold buffers, 5.4%. T3 top: 3,577, 6.4%.
   * - L3
     - Stolen entries and ring accesses took enqueue slots and cut the
       enqueue rate.
     - low
     - Each class SRAM has its own write port, and a ring access waits for a
       free method table cycle for up to 16 cycles.
     - bench run test=burst, bench run test=workload
     - passed (bench at commit 0bd536f)
   * - L4
     - Refinement wrote back an estimate computed from a stale copy.
     - low
     - The engine reads the current word and writes it back in a free cycle,
       one method at a time.
     - bench run test=cases_b (refinement_sequence), bench run test=ring
     - passed (bench at commit 0bd536f)
   * - L5
     - The longest running bin at D0 is up to two cycles old, so the plan's
       claim that it is exact was wrong.
     - low
     - The claim is removed. Victims are calls dispatched at least five
       cycles earlier, because the victim tree works on registered bins
       predicted ahead.
     - bench run test=preempt, bench run test=cases_a
       (preempt_youngest_victim)
     - passed (bench at commit 0bd536f)
   * - L6
     - The D0 budget ended at the flops and left out the class SRAM read
       address reaching the macro.
     - low
     - The D0 budget includes the address at the macro pin.
     - run S2, placed timing of the slice at SS
     - S2 at 16 bins, ideal clocks: WNS -25.6 ps, all on the unregistered
       ``rst_n`` pin, which the slice has registered since.
   * - L7
     - Call ids restart after a core reset, so a late completion could close
       a new call.
     - low
     - Calls dispatched before a core reset are abandoned by the host, and a
       completion that matches nothing is dropped.
     - bench run test=reset
     - passed (bench at commit 0bd536f)
   * - L8
     - A ring write to the method table during the reset walk would be
       overwritten by the walk.
     - low
     - The node answers busy until the walk has ended.
     - bench run test=reset
     - passed (bench at commit 0bd536f)
   * - S1
     - With ``dsp<k>_ready`` registered, the output register either repeats a
       message that a ready receiver took or drops one that a stalled
       receiver did not take.
     - high
     - ``dsp<k>_ready`` is not registered and loads the output register
       directly, budgeted from its 590 ps arrival.
     - bench run test=backpressure, top timing of the ready path in run T1
       and after the top clock tree
     - passed (bench at commit 0bd536f). T13 sign-off: the top's worst
       setup path runs from ``dsp4_ready`` into its dispatch FIFO, +15.5 ps
       at SS.
   * - S2
     - Two back-to-back requests to a ring with one free slot both pass E2,
       and the second overwrites the oldest entry.
     - high
     - The entry in E3 counts as reserved in the E2 and preempt room checks,
       and a preempt wins the last slot over E2.
     - bench run test=full, bench run test=cases_a (full_ring_holds_enqueue)
     - passed (bench at commit 0bd536f)
   * - S3
     - A requeue to the front of a ring that D0 pops in the same cycle reads
       and writes one slot, or leaves the popped entry to be sent twice.
     - high
     - The requeue is written from a register one cycle after its yielded
       completion, and D0 takes no action in a cycle in which that write
       lands in the best bin.
     - bench run test=preempt
     - passed (bench at commit 0bd536f)
   * - S4
     - Output registers at the full insertion of 560 ps miss the 590 ps
       dispatch budget, and the miss shows only after the top clock tree is
       built.
     - high
     - None needed. The port budgets count from the mean clock arrival at
       the registers, as the constraints and sign-off count them, and a
       register on the balanced tree meets the 590 ps dispatch budget with
       about 350 ps to spare (specification, section 9.2). The early branch
       first built for this case was removed (finding C16).
     - sign-off ``timing`` (port budgets) and flat timing at SS and FF
     - done on run T21: the 466 output registers are clocked at 491.1 to
       499.1 ps at SS with the rest of the spine, and sign-off's port
       budgets and flat setup at SS (+17.6 ps) pass
   * - S5
     - A refinement writes back the word it read over a ring write made in
       between, and the configured class and cost are lost.
     - medium
     - A ring write to the method between the refinement's read and write
       cancels the refinement.
     - bench run test=ring
     - passed (bench at commit 0bd536f)
   * - S6
     - A request stalled in E1 loses its method word when the idle table port
       serves another read, and is filed in the wrong bin.
     - medium
     - The stalled request keeps its word in a hold register captured in its
       first stalled cycle.
     - bench run test=full
     - passed (bench at commit 0bd536f)

   * - C1
     - Flat hold at FF misses at the ``ring_clk`` outputs, -16.5 ps at
       ``ring_out_valid`` and -5.5 ps at ``scan_out[143]``. The slices' ring
       registers are clocked later than the spine's (``u_slice4``'s ring
       node at about 240 ps, the spine's ``ring_out_valid`` register at
       187 ps), and flat timing takes the mean ``ring_clk`` arrival over
       both levels as the outputs' reference.
     - high
     - ``ring_clk`` gets the core clock's H-tree from its own pin, and the
       spine's ring registers hang off its bars by row, balanced to the
       middle of the slices' ring registers (specification, section 9.1).
       The own insertion measurement now checks ``ring_clk`` insertion,
       skew and tap spread over both levels.
     - flat timing and ``scripts/measure_insertion.sh``
     - done on run T18: ``ring_clk`` insertion 378.4 ps, skew 29.6 ps, tap
       spread 7.2 ps, and flat hold passes on every ``ring_clk`` endpoint
   * - C2
     - Flat hold at FF misses on seven paths inside the ring node of slices
       2 and 6 (-2.6 ps at worst), which the slice alone passes (+7.7 ps at
       FF). The slice's constraints set no clock arrival or slew at its
       ``clk`` and ``ring_clk`` pins, so its own check does not see the
       top's tree there.
     - medium
     - Cause: run T13's CTS ring tree put up to 296 ps of transition on the
       row-2 ``ring_clk`` taps, where the slice alone is driven by a BUFx4.
       The slice SDC now sets a 45 ps clock pin budget on both clocks
       (specification, section 9.4), the views are written at it, and the
       own insertion measurement checks each tap against it
       (``make measure-bad`` item ``clock_pins``).
     - flat timing and ``scripts/measure_insertion.sh``
     - done on run T18: the taps get at most 43.5 ps at SS, and flat hold
       passes inside every slice at SS and FF
   * - C3
     - The 466 registers behind the early output ports are clocked at 257.6
       to 406.2 ps at SS against 360 ps, and two of them miss flat hold by
       1.1 ps (``dsp5_msg[32]`` at FF, ``dsp7_msg[19]`` at SS). At the tree
       stage the branch's north registers balance at 361.1 ps before any
       delay is added.
     - high
     - The output registers and their gates are fenced beside their pins,
       the early line is at double width, and the repair stages time port
       hold against the mean over both levels (specification, section 9.2).
       The own measurement checks the branch, setup from the ``clk`` pin
       and hold against the mean.
     - ``scripts/measure_insertion.sh``
     - closed by finding C16: the early branch is removed and these
       registers are on the balanced tree
   * - C4
     - The closing repair of the routed top routes every signal net again,
       so the slack after it differs from the slack it saw. Run T12 went
       from -14.5 ps to -23.3 ps at SS, and on run T13 the repair's own
       extraction read -7.4 ps where sign-off read -22.3 ps.
     - medium
     - The ECO routes only the nets whose pins changed, keeps every other
       wire, locks routed cells through the hold repair, and times its own
       extraction. On run T13's routed top: 81 hold buffers, 160 nets
       routed again, 0 markers, own extraction against sign-off within
       1.2 ps. The DRT-1231 stop did not recur; its likely cause (kept
       scan enable wires of moved flops) is fixed, not proven.
     - sign-off ``--only slack`` on the ECO's result
     - done on run T13's data; not yet on a release run
   * - C5
     - A stage's key includes its command line, with the thread counts and
       the checkout's absolute path, so a ``make`` with other thread counts
       or in another checkout builds both levels again. Run T13 had to be
       built in a checkout bound onto the first one's path.
     - medium
     - The key writes the checkout and build/'s target as one token and
       hashes netlists without their source attributes; thread counts
       default to 8 at both levels.
     - ``tests/stage_keys.sh`` (CI), fails on the previous runner
     - done
   * - C6
     - The specification planned 22,000 cells per slice and 14,000 for the
       spine, about 190,000 in all, while synthesis at ``NUM_BINS`` 8 gives
       35,765 and 16,139, and its outline and die tables still gave the
       planned 75 x 112.5 um slice and 190 x 484 um die.
     - low
     - The planned size corrected. The specification gives the synthesized
       counts as the plan, with the cells of every unit from the synthesis
       reports, and its outline and die tables carry the built figures
       (specification, section 8).
     - synthesis reports of runs S7 and T13, sign-off die area
     - done (slice die 11,793.0 um\ :sup:`2` against 11,800, top
       123,430.3 um\ :sup:`2` against 123,500, S7 and T13 sign-off)
   * - C7
     - No ``make signoff`` has run from an empty build folder. The one at
       commit 56d2510 found every stage up to date, and with the committed
       SDC it would build the top again from its tree.
     - high
     - One clean build. Third attempt: runs S11 and T23, both levels built
       by ``make`` in one fresh clone whose build folder began empty, with
       sign-off, ``make measure``, ``make handoff`` and ``make
       cross-report`` on that data.
     - ``make signoff`` from an empty build folder
     - open: the parts of ``make signoff`` ran one by one, not as one call,
       and T23's ECO onward was built a second time after the ECO gained
       its post-route load check (commit 38978ce). S11 passed its sign-off
       with ``--record`` and ``--release``; T23 passed its sign-off with
       ``--record`` (SIGNOFF PASS, 29 checks) and with ``--release`` (SIGNOFF PASS, 30 checks, at commit b44a601)
   * - C8
     - The README's status paragraph, table notes and list of weaknesses
       had grown into a run log, so the table of targets was no longer
       what a reader found first.
     - low
     - A short README. It holds the design, one picture, the table of
       targets, the closed and open items, tools and use. The history moved
       to the runs, and each weakness to the specification's known
       limitations (section 13).
     - none, a document change
     - done
   * - C9
     - Flat hold misses at SS (-5.9 ps, 21 endpoints) and FF (-8.2 ps, 42)
       on ``u_slice6``'s dispatch outputs into the spine's FIFO, which the
       top passed at +41.2 ps (run T17). The slice's timing view gives one
       clock-to-output table per output, near the latest path with the
       SDC's 4 fF load added, and the top reads it for hold too.
     - high
     - The slice writes a min view of each corner from its earliest paths
       (``flow/rqs_slice/min_views.tcl``), which the top's ECO and final
       stages and the hand-off test read with ``read_liberty -min``
       (specification, section 9.4).
     - flat timing (``scripts/measure_flat_timing.sh``)
     - done: flat hold +15.3 ps at SS and +2.7 ps at FF on run T18 (T17:
       -5.9 and -8.2 ps), +14.5 and +2.5 ps on run T17b
   * - C10
     - Sign-off failed capacitance at ``u_slice0/stl_out_valid`` (4.8 fF
       against 4 fF, run T17), where the top's net had 1.35 fF. The model
       gives the output its internal load (3.46 fF) as pin capacitance, and
       the timer counts it into the load held to the limit.
     - medium
     - Each output's max_capacitance in the view is the 4 fF budget plus
       its own pin capacitance, and the budget measurement takes the pin's
       own capacitance off the net's load.
     - sign-off ``electrical`` and ``scripts/measure_budgets.sh``
     - done: ``u_slice0/stl_out_valid`` no longer over its limit in run
       T18's sign-off
   * - C11
     - The timer does not hold members of a Liberty bus (``dsp_msg``,
       ``scan_out``, ``ring_out_data``) to their max_capacitance, so the
       flow and sign-off passed ``u_slice3/dsp_msg[34]`` at 4.72 fF of top
       net (run T17b), which the budget measurement failed.
     - medium
     - The top's ECO counts every slice output's load itself at SS and FF
       and moves the buffer of any output over 3.8 fF beside its pin, onto
       free sites within 3 um of the pin's row or over cells that are then
       legalised round it; an output with several loads gets a new buffer
       there.
     - ``scripts/measure_budgets.sh``
     - done on run T19: every slice output within its budget at all eight
       instances in the budget measurement, and sign-off's electrical check
       passes; run T18 had left ``u_slice3/ring_out_data[14]`` (no free site
       nearer its pin) and ``u_slice4/dsp_msg[44]`` (more than one load, and
       counted at SS only). The timer's reason for passing bus members was
       not found
   * - C12
     - The top's ECO router routed again ``clk_early_4``, which the repair
       had not touched, and wrote its M6 wire between two vias as a point:
       an open net with 0 markers (runs T18 and T19), which sign-off's
       routing, lvs and parasitics checks failed.
     - high
     - After its route the ECO lists every net that the extraction does
       not annotate in full, and its repair and route run again with those
       nets' wires destroyed as well, twice at most.
     - the ECO's own check (``eco_open_nets.rpt``), sign-off ``routing``,
       ``lvs`` and ``parasitics``
     - done: run T19's first round left ``clk_early_4`` open again and the
       second round routed it with no open; sign-off's routing, lvs and
       parasitics checks pass on run T19b
   * - C13
     - ``repair_design`` in the ECO split a long spine net with a BUFx2 that
       then drove 164 um of routed wire to ``place13818/A`` at 338.9 ps
       against 320 ps (run T19, pass 1).
     - medium
     - After the route, the driver of each load still over its slew limit
       takes the SLVT cell of its own size, which has the same footprint,
       so no wire changes.
     - the ECO's electrical check, sign-off ``electrical``
     - done: no slew miss after the ECO of run T19
   * - C14
     - The top's placement stage did not repeat its result at the same
       thread count: rebuilt in run T19, it gave 21,194 cells against run
       T16's 21,326, from the same netlist.
     - medium
     - The place stage was run twice on one input: T20's ``power.odb``,
       views and 8 threads.
     - T20's place stage run again into another folder
     - open: the two runs wrote a byte-identical netlist (21,254 cells) and
       differ only in ``optimize_mirroring`` (8,608 against 8,607 cells
       mirrored), so the place stage itself repeats. The difference of
       runs T16 and T19 lies in their inputs or an earlier stage, which
       were not kept. The slice built twice from empty folders at the same
       stage keys (runs S10 and S11) has byte-identical databases up to its
       placement; its tree stage's logs differ in one line, the wire length
       after the legaliser's mirroring (170,613.3 against 170,613.5 um),
       and every later stage differs from there (setup +14.2 against
       +11.0 ps at sign-off)
   * - C15
     - The ECO's slew step wrote the routed database again after an
       extraction, which reorders the wires and drops the router's
       patches: 1,004 of 36,157 kept, and sign-off read 20,985 Min_Area
       and spacing markers and two M2 shapes missing from the GDS (run T19,
       passes 2 and 3).
     - high
     - The slew step lists its swaps in a session of its own, and the views
       session makes them before it extracts.
     - sign-off ``routing`` and ``lvs``
     - done: both pass on run T19b
   * - C16
     - The 466 registers of ``dsp<k>_valid``, ``dsp<k>_msg``, ``cpl_ready``
       and ``ing_ready`` were exempt from sign-off's skew check as clocked
       apart "for pin timing", but their setup counted from the ``clk`` pin
       missed by 444.2 ps (run T19), and the early branch served no budget
       that the limits set. Counted with them, the skew across both levels
       was far over 100 ps (364.2 ps against 462 to 535 ps at SS).
     - high
     - The early branch, its exemption, its SLVT gates, its non-default
       rule and its scan head rule are removed. The registers hang off the
       nearest row leaf of the balanced tree, and the own skew measurement
       counts them (``make measure-bad`` item ``port_skew`` makes one of
       them late and must fail).
     - sign-off ``clock`` and ``timing``, ``scripts/measure_insertion.sh``
     - done on runs T20 and T21: over every register but the slices' SRAM
       clock pins the skew across both levels is 68.0 ps at SS, the port
       registers among them (T21 measure), and sign-off's clock check
       passes with no offset entry. ``port_skew`` on T21's data: skew
       68.0 ps unchanged, 2,872.0 ps with one port register's clock made
       late, which fails as it must
   * - C17
     - The H-tree's layers were named at the head of ``htree.tcl`` but read
       by no script. Every routing stage gave all clock nets M5 to M7, and
       the router gives that range to non-leaf clock nets only, so the
       crossbars, which drive the slices' clock pins, took the signal
       layers. Nothing reported the routed layers of the tree.
     - medium
     - The routing stages take the clock range from the script's head, and
       every slice tap gets a buffer of its own on the free site nearest its
       pin, so the crossbars become non-leaf nets on M6 and M7 and only the
       tap drops go lower; the tap nets are routed again alone on M6 and M7
       before the detailed route, and the ECO fixes the held tree wires
       before its route. The centre buffer stands clear of the spine's M5
       supply pair, and each vertical tree net gets an M7 lane of its own
       before the detailed route (``tree_lanes.tcl``).
       ``scripts/measure_tree_layers.sh`` reports every tree net's routed
       layers and fails on a wire outside M6 and M7 more than 3 um from a
       pin of its net (``make tree-layers-bad``).
     - ``scripts/measure_tree_layers.sh``
     - closed (run T23): 36 of 36 tree nets on M6 and M7, every lower wire
       within 1.66 um of a pin of its net, on the route and the final
       database. The check failed before each mend on the data of runs
       T20 (20 nets on the final database), T21 (``clk_centre``), T22 (two
       nets) and T22b (one net). T22b's ``clk_trunk_1`` left M7 for 3.9 um
       of M5 at a place in the spine where no cause was found; T23's lanes
       do not pass there, and the lanes do not know that place
   * - H1
     - No ``make`` target gathers the hand-off views of both levels (GDS,
       LEF, Liberty, netlist, SPEF, SDC) as one set.
     - medium
     - ``make handoff`` writes both levels' views and a manifest;
       ``make handoff-test`` reproduces the final stages' slack from the
       views within 1 ps, ``make handoff-bad`` fails on a moved arc and a
       changed SPEF value.
     - runs S7 and T13
     - open: ``make handoff`` passes on runs S9 and T18, but
       ``make handoff-test`` passes on runs S9 and T19, every figure within
       0.05 ps of the final stages' (run T18: up to 23.5 ps off, from the
       top SDC's reference registers picked without parasitics and the
       slice SDC's missing clock pin transition)
   * - H2
     - The slice's port budgets exist only in the slice SDC, which sources
       the sign-off command's SDC helper for the mean clock arrival, and in
       the specification (section 9.4). No budget set is written to hand
       over with the slice abstract.
     - medium
     - Budget SDCs by mode, section 5 of the integration notes, and
       ``make measure-budgets`` (part of ``make measure``) with its bad-input
       test.
     - ``scripts/measure_budgets.sh`` on runs S7 and T13
     - done on run T19: every budget passes at all eight instances (clock
       pin transitions at most 42.2 ps, tap arrivals at most 301.8 ps,
       output loads at most 3.75 fF); the budget SDCs' two latency lines
       are still typed from run S7
   * - H3
     - The H-tree is built inside the top's clock tree stage
       (``flow/rqs_top/cts.tcl``), together with the spine and ring trees
       and their repair, so it cannot be handed over as a script of its
       own.
     - medium
     - ``flow/rqs_top/htree.tcl`` with its parameters at the head, used for
       both clocks; ``make top-htree`` prints each tap's arrival at SS.
     - tree stage of run T14 (spread 0.4 ps)
     - done: ``make top-htree`` on the clean build's placed top gives a tap
       spread of 0.4 ps at SS over the 8 taps (run T19; that placement was
       rebuilt in the run, finding C14)
   * - H4
     - The cross-partition report (``scripts/measure_cross_hold.sh``) gives
       the hold slack of the worst path to each endpoint at SS and FF, but
       not the insertion at its launch and capture registers or their skew.
     - medium
     - ``make cross-report``: every path through a slice pin with its
       launch and capture clocks, skew, hold at SS and FF and setup at SS,
       summaries by class and slice, taps and levels; committed under
       ``runs/cross_partition/``; ``make cross-report-bad`` fails on a
       dropped net and a missing corner.
     - runs S7 and T13
     - done on runs S9 and T19b (``runs/cross_partition/``: 5,714 paths,
       worst hold +15.3 ps at SS and +2.6 ps at FF, slice to spine); not
       yet from a release run
   * - H5
     - No integration notes are written. How the top places, clocks,
       powers and checks the slice abstract stands only in the flow
       scripts and the specification.
     - medium
     - ``doc/integration.rst``.
     - none, a document
     - done for runs S7 and T13
   * - H6
     - The testbench items of the specification's known limitations
       (section 13.1) are open, among them the untested requeue bins, the
       preempt tests on slices 0 to 3 only and the five top mutant
       survivors.
     - medium
     - The per-core preempt tests run on all eight slices, and the bench
       accounts for entries that a partner takes. The requeue sweep covers
       every bin of every slice. The cancellation test holds the refinement
       with an enqueue stream and counts its cancels. R7 kept a victim that
       had left the filled ring, so it never met the last-slot rule, and
       now sweeps rings with the victim held in the ring's bin. A new test
       meets a stolen entry with a requeue of its class. Two top survivors
       are equivalent at the ports, with the reasons beside the run list.
       The refinement queue and cancellation tests run on slices 0 and 4,
       and ``make coverage-mirror`` measures one instance alone.
     - bench, coverage, mutants and ``make coverage-mirror``
     - bench and coverage pass at both levels; top mutants 29 of 30 and 19
       of 20 in control; u_slice4 alone 120 of 120 lines and 338 of 340
       branches (``rqs_ring_node.sv:129`` reached only outside the
       slices, ``rqs_rx_fifo.sv:36`` not counted by Verilator)
