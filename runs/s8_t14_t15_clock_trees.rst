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

Four first attempts failed and were fixed:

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
- The row-3 ring taps were 17 ps late (spread 21.6 ps). The tree builder
  had taken the row-3 ring leaf driver, whose leaf needed no buffer, from
  its branch point at 429 um to its registers at 523 um, and the delay put
  in front of it then hung a 94 um stub on the ring's bar
  (``clk_ring_half_1``: 37.3 fF of wire, 75.9 ps of transition at
  ``clk_ring_cross_3_driver``). The leaf drivers are now held at their
  branch points. The tree stage run again:

.. code-block:: text

   ring_clk taps      263.5 to 266.7 ps, spread 3.2 ps, transition 41.9 to 45.4 ps
   spine ring leaves  384.9 to 396.4 ps, target 392.2 ps
   early branch       465 registers at 329.8 ps, target 330 ps
   clk taps           spread 0.4 ps

The right column's ring taps read up to 45.4 ps of transition on the
placement estimate, at the budget. Run T13's core taps read 36.7 ps there
and 29.4 to 34.6 ps routed.

The global route of the first tree (before the last fix) ran 86 minutes
and was stopped: the first route ended without overflow after extra
iterations, the hold repair (292 buffers after the tree stage's 2,673) took
about 30 minutes, and the incremental route that follows it had not ended
after 18 more. Run T13's whole global route stage took 13 minutes. The
tree stage's 2,673 hold buffers (1,727 in run T13) are mostly on the early
outputs: fenced beside their pins, they reach the pin about 80 ps before
the mean clock arrival that their hold counts from, where run T13's long
output wires gave that delay. Not analysed further in this session: the
route's congestion map and a repair with delay cells.

An own insertion measurement on the tree stage's database (top parasitics
estimated by ``scripts/measure_parasitics.tcl`` with the platform's wire
RC, not the tree's M7 figure) read 753.4 ps of insertion and is not
comparable with routed figures. It confirmed the late row-3 ring taps
(ring tap spread 57.2 ps) before the fix.

4 Run S8's sign-off
===================

``signoff run signoff/rqs_slice.toml -j 6`` on run S8 (no ``--record``)
gave SIGNOFF FAIL, 27 checks passed, two failed:

.. code-block:: text

   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_in_valid
   FAIL  sdc          fail driver/func: clk, ring_clk: no set_driving_cell for both edges, min and max

- The budget had replaced the clock pins' driving cell with an input
  transition, and sign-off requires the specification's BUFx4 on every
  input. A BUFx2 there failed the early check too (driver BUFx2 against
  BUFx4). The clock pins now keep the BUFx4 with its input edge slowed to
  320 ps, about 45 ps into 6 fF at SS, and the views take 45 ps as the
  pins' input transition (commit 92570ba). The early checks of both levels
  pass with it in a fresh checkout.
- The slice flow buffered only ``enq_valid`` and ``scan_en`` at their pins.
  In run S7 a hold buffer stood at ``ring_in_valid`` by chance, in run S8
  none did. Every input that reaches logic now gets a buffer (nine ports,
  commit 2a20300).

Both need the slice built again, which this session did not do.

5 Run T15: the top on run S8's views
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
