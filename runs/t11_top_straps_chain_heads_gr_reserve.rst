..
   ==========================================================================
   t11_top_straps_chain_heads_gr_reserve.rst
   Top rebuilt with mirrored M7 pairs, chain heads off the early branch,
   split clock leaves, a slew margin and a larger routing reserve
   ==========================================================================

####################################################################
Run T11: mirrored straps, chain heads, clock leaves, routing reserve
####################################################################

1 Causes
========

Run T10's whole sign-off left four checks open. Each was traced on run
T10's final database and sign-off reports:

- routing: the two M7 markers at the crossbars ``clk_cross_0`` and
  ``clk_cross_2`` lay at x = 126.906 um. The right column's slices are
  mirrored (MY), so their ``clk`` pin (M6, 0.24 um long) is at the slice's
  west edge, x = 126.816 to 127.056 um for slices 4 and 6. The M7 pairs
  repeated the left column's pattern at the column pitch, which put a VSS
  strap at x = 126.932 to 127.476 um right over the pin. In the left
  column the pin keeps 0.42 um to the nearest strap, and had no marker.
- slack (setup): the worst path, -75.0 ps at SS, ran from ``scan_in[142]``
  to the scan input of ``u_egress_head/gen_dispatch[3].out_msg[20]``, the
  first flop of chain 142. That register is a dispatch output register, on
  the early branch: the capture clock reached it at 313.5 ps, against the
  mean arrival of 512.7 ps that the input budget counts from, and the
  scan input crossed about 400 um of spine through four buffers (390 ps).
- electrical: the 16 slew misses were the D pins of
  ``u_spine_regs/ring_out_data``, each driven straight by a
  ``ring_out_data`` pin of slice 7 about 100 um away. The slice's output
  transition is 190 ps at 11.5 fF and 340 ps at 23 fF (its Liberty view).
  The placement, tree and global-route stages' estimates kept them under
  320 ps, and only the extracted wires put them over.
- clocks: the one clock pin over 60 ps at TT,
  ``gen_dispatch[1].out_msg[0]``, hung on a leaf buffer beside six other
  registers, 80 um from it.

2 Fixes
=======

- ``flow/rqs_top/power.tcl``: the M7 pairs over each slice of the right
  column are the left column's mirrored about that slice's centre, one pair
  for each offset. The clk pins of slices 4 to 7 now keep 0.42 um to the
  nearest strap, as those of the left column do. The strap vias on the
  slices' M6 pin pairs are unchanged (9,216).
- ``flow/rqs_top/early_branch.tcl`` (new): the port register and early
  clock pin queries, now shared by the tree script and the scan order. A
  chain starts on the nearest flop that is not on the early branch
  (``flow/rqs_top/scan_order.tcl``; 466 registers kept off chain heads).
  Chain 142 now starts on a dispatch FIFO storage flop.
- ``flow/rqs_top/cts.tcl``: leaf sinks more than 40 um from the median of
  their leaf's sinks move to a copy of the leaf buffer, driven from the same
  net, which the next step moves to its registers (7 leaves split in run
  T11). ``repair_design`` after the tree, and in the ECO stage, keeps 20%
  slew margin.

3 Runs
======

Run T11 was built by ``make top-gds TOP_THREADS=8 SLICE_THREADS=8`` in the
clean checkout of run S7, whose slice stages were all up to date, so the
top ran from its synthesis on the final views of run S7.

The first attempt (commit a3d453b) reached the tree with the early branch
at 361.1 ps (run T10: 417.7 ps) and a tap spread of 18.4 ps. Its global
route stage ended with congestion (GRT-0115) at three gcells at the north
end of the spine (one track over each), and its report after repair read
-441.35 ps at SS into ``u_slice7/scan_in[10]``. The route guides of that net
(``write_guides`` in a trial session) ran from (123.7, 560.3) east on M6 to
the die's east edge, down M3 to y = 428 um, west on M2 and up again to the
next buffer at (123.5, 508.7): 52 um of placement distance, 70 fF. The
router proposed a reserve of 18% in place of 25% (GRT-0704). A trial of the
global route stage at 18% on the same tree (4 threads) ended its repairs at
-1.09 ps at SS and +10.5 ps of hold, with no congestion. The first
attempt's detailed route (0 markers, 30 min) was discarded and its ECO
stopped; the stage now keeps 18% (commit 7f696db), and run T11 went on from
the global route.

.. code-block:: text

   stage          result
   tree           early branch 361.1 ps (target 320 ps); tap spread 18.4 ps;
                  7 leaf buffers split, 32 moved
   global route   no overflow, no congestion; after repair -1.09 ps at SS,
                  hold +10.5 ps at SS, -4.9 ps at FF
   detailed route 0 markers (3,363 after the first pass), 30 min
   ECO            43 new cells, 19 resized or moved, 26,644 nets routed again,
                  0 markers; own extraction: setup -23.7 ps at SS (row-2
                  scan inputs into slice 2), hold +19.2 ps at SS, +5.3 ps at FF;
                  no slew, capacitance or fanout miss

4 Sign-off and measurements
===========================

``make signoff THREADS=12 TOP_THREADS=8 SLICE_THREADS=8`` ran at commit
7f696db in the same checkout, with every stage up to date. The slice's
whole run ended in SIGNOFF PASS (28 checks) with the figures of run S7.
The top's ended in SIGNOFF FAIL, 25 checks passed:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row rqs_top:electrical: remove the row
   OPEN  slack        26 of 30 items passed
           fail hold/func/FF: -0.000714 ns (at least 0), scan_in[132] to
                u_egress_head/gen_dispatch[0].u_dsp_fifo/storage[2][56]$_DFFE_PP_/SI
   OPEN  clocks       14 of 16 items passed
           fail port_skew/func/SS/clk: 0.08705 ns (at most 0.0588),
                u_egress_head/gen_dispatch[1].u_dsp_fifo/storage[3][49]$_DFFE_PP_/CLK at 0.4028, mean 0.4899
   FAIL  routing      6 of 7 items passed
           fail pending/*: nothing fails under the pending row rqs_top:routing: remove the row
   PASS  drc, lvs, ir (VDD 2.00%, VSS 1.77%), gatesim, mutants (28/30, 17/20), levels

Setup passes at every corner (+0.42 ps at SS, scan_in[36] into slice 2), no
pin misses slew or capacitance, clock slew is 21.1 ps at worst at TT, and
the router's rules, shorts and opens pass with no marker. The rows of
electrical and routing were removed from ``signoff/pending``.

``make measure`` (the last step of the same invocation):

.. code-block:: text

   FAIL  setup func SS: worst -29.3 ps, 6 endpoints below zero
   FAIL  hold func SS: worst -16.3 ps, 54 endpoints below zero
   FAIL  hold func FF: worst -16.2 ps, 114 endpoints below zero
   FAIL  insertion SS: 658.6 ps (limit 595 ps)
   FAIL  skew SS: 261.5 ps (limit 100 ps)
   FAIL  tap spread SS: 23.2 ps (limit 20 ps)
   FAIL  cross_hold SS: worst -16.3 ps over 5714 paths (slice_to_spine)
   FAIL  cross_hold FF: worst -13.0 ps over 5714 paths (slice_to_spine)
   PASS  hold_buffers slice: 5.61% of 5515.6 um2 cell area in 4111 cells named hold*
   PASS  hold_buffers top: 6.27% of 4304.4 um2 cell area in 3571 cells named hold*
   PASS  slvt slice: 11.66%, 4709 of 40391 cells
   PASS  slvt top: 9.07%, 2255 of 24875 cells

5 Diagnosis
===========

The port skew, the flat hold, insertion, skew and tap spread misses share
one cause. The tree builder cloned the root driver of row 2's capture leaf
(``clone_1_clk_spine_capture_2_driver``), as the installed tree builder
does for a driver whose sinks lie in clusters far apart, and the clone took its input from ``clk_half_1``, the
net in front of the original. The balance step then put its delay (14
buffers) in front of the original alone. At the tree stage the group's
registers spread from 405.4 to 688.5 ps against a target of 514.6 ps; flat,
the clone's registers (dispatch FIFO 1) were clocked at 397.0 ps and the
original's (dispatch FIFO 6) at up to 658.6 ps, 240 ps after slice 6's
dispatch registers that they capture from. The clone also loads
``clk_half_1``, and rows 2 and 3's taps arrived later (tap spread 23.2 ps).

The flat setup miss is the row-2 scan inputs (south pins, about 300 um of
spine to slices 2 and 6), where the views read +0.4 ps.

6 Fixes that followed
=====================

- ``flow/rqs_top/cts.tcl`` undoes a clone of a scripted driver right after
  the tree builder (commit 04f9774). A trial of the tree stage on run T11's
  placement (8 threads) gave the row-2 capture group 501.9 to 517.8 ps and a
  tap spread of 0.4 ps, with 52 delay buffers (run T11: 61).
- ``flow/rqs_top/eco.tcl`` repairs hold to 10 ps (was 5 ps).

Neither has run to GDS. The row-2 scan inputs' flat setup has no fix yet.

7 After the record
==================

- Scan flush (``scripts/scan_flush.sh``) passed all 16 spine chains on run
  T11's final netlist (30 s) and all 16 slice chains on run S7's
  (``make slice-scan-flush-final``, 39 s).
- ``make top-scan-flush-final`` was then started in the same checkout after
  commit 04f9774 had been pulled, so it built the top's tree and global
  route again with the clone undone before it stopped on a 20-minute
  time-out in the detailed route. That tree stage undid 1 clone and gave a
  tap spread of 0.4 ps; its global route ended its repairs at +5.7 ps of
  setup at SS and -0.4 ps of hold at FF (``u_slice6/scan_in[15]``), to be
  repaired by the ECO stage. This partial run is not a result: it was not
  routed, and T11's final data, GDS and sign-off above are unchanged.
