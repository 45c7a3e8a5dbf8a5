..
   ==========================================================================
   s8_t14_t15_clock_trees.rst
   Runs S8, T14 and T15: clock pin budget, ring_clk H-tree, egress fence
   ==========================================================================

#####################################################################
Runs S8, T14 and T15: clock pin budget, ring_clk tree, egress fence
#####################################################################

1 Causes found on run T13
=========================

Flat timing of runs S7 and T13 (``scripts/measure_flat_timing.sh``) missed
hold at FF on the ``ring_clk`` outputs and inside the ring node of slices 2
and 6, and the early output branch ran past 360 ps. A probe session on the
same flat data (paths with the clock expanded, and the slew at the first
cell inside each slice) showed three causes.

.. code-block:: text

   ring_clk tap      transition at SS   arrival at SS
   u_slice1          64.1 ps            209.7 ps
   u_slice2          284.5 ps           329.6 ps
   u_slice6          295.8 ps           333.5 ps
   clk taps          29.4 to 34.6 ps    293.1 to 302.0 ps

- C1 and C2. The CTS tree of ``ring_clk`` reached the taps through leaf
  buffers up to 80 um away (``clkbuf_leaf_0_ring_clk_far``, 44.7 fF). At
  296 ps of transition the slice's two first-level buffers
  (``clkbuf_0_ring_clk`` to the ring node's gate, ``delaybuf_0_ring_clk`` to
  its registers) part by more than the slice alone allowed, driven at its
  pin by a BUFx4, and ``reg_wdata[20]`` to ``in_data[5]/SI`` missed by
  2.6 ps at FF in slice 6. The same tree clocked the spine's ring registers
  at 187 ps (FF), against the mean ``ring_clk`` arrival of both levels that
  flat timing takes as the outputs' reference, so ``ring_out_valid`` missed
  by 16.5 ps.
- C3. The dispatch registers of one gate (``gen_dispatch[1].out_msg``)
  lay over 92 um of the spine, between 440 and 532 um, because the placer
  pulled them towards the dispatch FIFOs. The gate's own tree took 100 ps
  of the 435 ps at the latest register, and the output wire from there to
  the north pins 222 ps (``dsp1_msg[0]``: 723.5 ps from the ``clk`` edge
  against 551 ps).
- The early line itself took about 50 ps a stage at SS over stages of
  123 um, mostly in the wire.

2 Run S8: the slice at the clock pin budget
===========================================

Run S8 is the slice built from synthesis by ``make slice-final`` at commit
aece04b (slice SDC with a clock pin transition of 45 ps on ``clk`` and
``ring_clk``), in a checkout of its own with ``SLICE_THREADS=8``. Its views
stage ran again at commit b63129a, which adds the register count and mean
latency of each clock and a 4 fF max_capacitance on every output.

.. list-table::
   :header-rows: 1

   * - Figure (views stage, extracted)
     - S7
     - S8
   * - setup at SS
     - +14.9 ps
     - +10.5 ps
   * - hold at SS / TT / FF
     - +23.8 / +13.6 / +3.7 ps
     - +15.9 / +7.9 / +1.4 ps
   * - mean register latency, ``clk`` / ``ring_clk`` at SS
     - 209.9 / 124.7 ps
     - 222.7 / 137.0 ps
   * - latest ``clk`` register (view)
     - 237.2 ps
     - 254.9 ps
   * - standard cells
     - 194,303
     - 194,343

The budget moves every clock arrival inside the slice about 13 ps later,
which the top's balance takes up.

3 Run T14: the new trees on run S7's views
==========================================

Run T14 ran the top's stage scripts of commit 2a17619 and later (see
below) by hand, with ``TOP_BUILD`` in a folder of its own, on run T13's
synthesized netlist and run S7's views. It is a trial of the tree and
placement changes; its figures are not sign-off figures.

The tree stage reported (estimates at SS):

.. code-block:: text

   clk taps           291.5 to 292.8 ps, spread 1.4 ps, transition 36.6 to 37.4 ps
   ring_clk taps      262.1 to 285.7 ps, spread 21.6 ps, transition 42.1 to 46.4 ps
   spine ring leaves  397.7 to 413.2 ps, target 398.4 ps
   early branch       465 registers at 329.4 ps (max 334.1), target 330 ps, delay added

Three first attempts failed and were fixed:

- One ``ring_clk`` leaf for every spine ring register spread them over
  145 ps (337 to 482 ps), since the ring runs up and down the spine: the
  leaves now go by row.
- With a leaf per row, the tree builder crashed (signal 11) in its latency
  balancing. The ring's sinks were gathered after the tree's trunk buffer
  had joined the pin's net, so the trunk's own input became a sink of a
  leaf, a loop. They are now gathered first.
- The global route stopped in legalization (DPL-0036) on five repeaters
  over the slices, which found no row within the default reach of 27 um.
  Legalization after repair now reaches 150 um.

4 Run T15: the top on run S8's views
====================================

Run T15 is ``make top-gds`` in the checkout of run S8 (commit 3ee1827,
main with the stage runner of commit aece04b whose keys stamped run S8's
slice). Its tree stage gave the early branch at 329.3 ps and the spine's
ring leaves at 406.0 to 415.4 ps against 410.5 ps, with 3,104 hold buffers
(2,673 in run T14). Its first global route did not converge: after 62
minutes it was still removing overflow (138 extra iterations), and it was
stopped for the session's time. The cause is not analysed. The spine had
1,312 more cells after placement than run T14's (the repeaters that the new
4 fF limit on the slice outputs asks for) and 431 more hold buffers.
