..
   ==========================================================================
   t10_top_gate_groups_capture_leaf.rst
   Top rebuilt on the new slice with gate-grouped chains and a capture leaf
   ==========================================================================

###########################################################
Runs T8 to T10: gate-grouped chains and a capture leaf
###########################################################

1 Cause
=======

Run T7's top took 7,699 hold buffers, 12.78% of its cell area against the
limit of under 10%. Each chain of hold buffers was followed to the pin it
ends on (a script on run T7's final database):

.. code-block:: text

   1959  u_egress_head/gen_dispatch[N].u_dsp_fifo/storage[N][N]/D
   1859  u_egress_head/gen_dispatch[N].u_dsp_fifo/storage[N][N]/SI
   1101  gen_station[N].u_station/gen_slice[N].u_enq_fifo/storage[N][N]/SI
   1057  gen_station[N].u_station/gen_slice[N].u_cpl_fifo/storage[N][N]/SI
    446  input buffers of top ports
    209  output buffers of top ports

Most of them sat on shift paths. The spine's chains were stitched by
distance alone, and the FIFO entries' flops, each entry behind a clock gate
of its own, lie interleaved bit by bit, so 4,580 of 6,602 chain steps went
from one gate's subtree to another's. The rest sat on the slice to FIFO
paths: the spine is balanced to the slice's latest flop, and the slice's
dispatch registers run about 30 ps (SS) ahead of it. Flat timing still
read -5.9 ps of FF hold there.

2 Fix
=====

- The spine's chains finish the flops behind one clock driver before they
  move on (``flow/rqs_top/scan_order.tcl``). Cross-driver steps fell from
  4,580 to 206 on the same placement.
- The clock gates of the dispatch FIFOs' storage get a leaf of their own
  at each row, branched off the half-tree point ahead of the row driver and
  balanced 25 ps earlier than the rest of the spine.
- Ring clock leaf buffers more than 15 um from the centre of their
  registers move there (run T7: one stood 50 um from its twelve ring node
  registers, with 75.2 ps of TT clock slew).
- The slice's views (run S7) bound the input slew at 60 ps and show the
  slice's edge cuts to the top's router.

A trial from run T7's power database (place, tree, global route, 4 threads)
gave 3,206 hold buffers, 5.88% of the cell area.

3 Runs
======

Run T8 stopped in the global route stage with GRT-0232 inside the hold
repair's incremental reroute, after a first route with no overflow. Both
incremental sessions now allow congestion. Run T9 ran on and was stopped in
its detailed route once it held four markers, because the slice's views
had to be written again (see run S7). Run T10 went from synthesis to GDS
at ``TOP_THREADS=8`` in a clean checkout (commit e5bbc04) on the views of
run S7 after its ECO.

.. code-block:: text

   stage          result
   tree           2,067 hold buffers; capture leaves 506.6 to 520.3 ps
                  against 513.7 ps, the other spine leaves 525.3 to 537.8 ps
                  against 538.7 ps; 23 leaf buffers moved
   global route   14.95% usage, no overflow; 1,014 hold buffers
   detailed route 4 markers, 30 min
   final (flow)   slow setup -87.9 ps, hold +8.7 ps; fast hold -9.0 ps;
                  max slew over 320 ps on 16 ring node inputs (437 ps worst)

.. code-block:: text

   PASS  hold_buffers top: 5.56% of 4257.3 um2 cell area in 3114 cells named hold*
   PASS  hold_buffers slice: 5.61% of 5515.6 um2 cell area in 4111 cells named hold*
   PASS  slvt top: 9.06%, 2201 of 24289 cells
   PASS  slvt slice: 11.66%, 4709 of 40391 cells

The four router markers are the M7 jogs at the clk pins of slices 4 and 6,
52 nm from the VSS strap that lies over each pin, as in runs T6, T7 and T9,
though clocks could now use M5 as well. The setup misses are scan inputs:
``scan_in[142]`` into the first flop of its chain, a dispatch output
register on the early branch at the north end of the spine, and the row-2
scan inputs into slices 2 and 6 over chains of BUFx3 repeaters.

4 Sign-off and measurements
===========================

The whole sign-off run (``signoff run signoff/rqs_top.toml -j 10 --record``,
out folder ``rqs_top``) read the final views of run S7.

.. code-block:: text

   OPEN  slack      setup/func/SS: -0.074993 ns, scan_in[142] to
                    u_egress_head/gen_dispatch[3].out_msg[20]$_DFFE_PP_/SI;
                    5 of 14959 endpoints miss, by 0.131 ns in all
                    hold/func/FF: -0.009048 ns, gen_dispatch[5].u_dsp_fifo/head[3]
                    to gen_dispatch[5].u_dsp_fifo/ready/SI; 1 of 14921 endpoints
   OPEN  clocks     slew/func/TT: 68.83 ps (at most 60),
                    u_egress_head/gen_dispatch[1].out_msg[0]$_DFFE_PP_/CLK; 1 of 6631
   OPEN  electrical slew/func/SS: 16 pins over; worst u_spine_regs/ring_out_data[27]/D
                    0.4372 ns (at most 0.32)
   OPEN  routing    rules/Metal_Spacing/M7: 2, VSS and clk_cross_0 at 126.906 72.456 um,
                    VSS and clk_cross_2 at 126.906 354.304 um
   FAIL  drc        fail pending/*: nothing fails under the pending row rqs_top:drc
   FAIL  levels     fail pending/*: nothing fails under the pending row rqs_top:levels
   PASS  ir         drop/VDD 0.88686 %, drop/VSS 2.0441 % (at most 2.5)
   PASS  mutants    27 of 30 caught, 17 of 20 in control
   SIGNOFF FAIL rqs_top (not signed off): 23 passed; failed: drc, levels;
   open: routing, slack, clocks, electrical

``make measure`` on the final data of runs S7 and T10 (out folder
``measure/t10``):

.. code-block:: text

   FAIL  setup func SS: worst -78.9 ps, 13 endpoints below zero
   FAIL  hold func FF: worst -9.0 ps, 4 endpoints below zero
   PASS  insertion SS: 519.5 ps (limit 595 ps)
   PASS  skew SS: 68.1 ps (limit 100 ps)
   PASS  tap spread SS: 19.4 ps (limit 20 ps)
   PASS  cross_hold SS: worst 15.1 ps over 5714 paths (slice_to_spine)
   PASS  cross_hold FF: worst 1.6 ps over 5714 paths (slice_to_spine)
   PASS  hold_buffers top: 5.56% of 4257.3 um2 cell area in 3114 cells named hold*
   PASS  slvt top: 9.06%, 2201 of 24289 cells (limit 28%)

.. list-table::
   :header-rows: 1

   * - Item
     - Run T7
     - Run T10
   * - Hold buffers (top)
     - 12.78%, 7,699 cells
     - 5.56%, 3,114 cells
   * - Cross-partition hold, slice to spine, FF
     - -5.9 ps
     - +1.6 ps
   * - Flat setup on row-2 scan inputs, SS
     - -115.4 ps
     - -43.1 ps
   * - Ring node clock slew at TT
     - 75.2 ps on 57 pins
     - passes (one early-branch pin at 68.8 ps)
   * - V4 markers in the deck
     - 2
     - 0
   * - Sign-off setup at SS
     - -0.5 ps
     - -75.0 ps
   * - Tap arrival spread
     - 5.8 ps
     - 19.4 ps
   * - Static drop VSS
     - 0.46%
     - 2.04%

5 Open
======

The ECO stage, now in the main chain, would repair the setup, hold and
slew misses and route the two crossbars again without their spacing rule.
On this database it added 34 cells and resized 12, and with the other
wires kept its detailed route stopped four times with DRT-1231 on the scan
enable pin of ``gen_station[0].u_station/gen_slice[1].u_enq_fifo/storage[3][27]``:
with only the changed nets routed again, with the nets of every cell
within 2 um of a changed cell, with resized cells legalized as well, and
with the scan enable tree held and its wires kept. A probe of the
legalized repair found no new or changed cell within 1 um of that flop,
and the cause was not found.

The stage now destroys every signal wire and routes the whole top again
on its guides (commit 7442f7f). On run T10's routed database that form ran
to the end in 25 min at 10 threads:

.. code-block:: text

   eco: 34 new cells, 12 resized or moved cells, 26092 nets to route again
   eco: after repair   slow setup -67.1 ps  hold 25.2 ps
   eco: after repair   fast setup  99.9 ps  hold  6.0 ps
   router markers: 2 (M7 at clk_cross_0, a short, and clk_cross_2, spacing,
                   both against the VSS strap over the slice's clk pin)
   max slew: u_spine_regs/ring_out_data[13]/D 405.2 ps (limit 320), and
             u_slice2/ring_in_data[10] 61.5 ps, ring_in_valid 60.1 ps (limit 60)

That database was not taken through the final stage and GDS, and sign-off
did not run on it: with the setup misses on the scan inputs and the
crossbar markers it could not have passed, and the session's remaining
time was kept for landing. The crossbars end on M7 beside the strap also
without their spacing rule, so the cause is the pin's place under the
strap, which the M7 strap pattern over the slices must leave clear.

The worst setup path starts at the south pin of chain 142, whose band of
flops lies at the north end of the spine and begins with an early-branch
register; the chain's port side or its first flop should change. The tap
spread rose from 5.8 to 19.4 ps, not analysed. The VSS drop rose from
0.46% to 2.04%, with the top's sign-off power at 330.7 mW against 5.7 mW
in run T7, about the eight slices' 40.6 mW more; why run T7's power left
the slices out was not analysed.
