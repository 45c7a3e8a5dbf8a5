Run T6: the top on the routed slice's views, to GDS and sign-off
===============================================================

Made by ``make top-gds slice-final SLICE_THREADS=8 TOP_THREADS=10`` on a
machine with an empty build folder, at commit 1602a03 (the flow of run T5).
The slice was rebuilt from synthesis at eight threads. Its views stage
reports the figures of run S5r (setup +14.0 ps and hold +8.9 ps at SS, hold
-1.0 ps at FF), and its tree reaches the flops at a mean 207.8 ps. The run
repeats run T5 to global route and goes on to GDS, the whole sign-off run
and the project's own measurements.

Tree and routing
----------------

The tree stage (``reports/cts_tree.rpt``) gives the eight slice taps at
290.4 to 290.8 ps, the spine's register groups at 514.4 to 547.5 ps and the
early branch ``clk_early_4`` at 269.6 to 360.2 ps (465 registers). Global
route has no overflow. Before repair it reads setup +8.9 ps and hold
-17.8 ps at SS. After repair it reads the following.

.. code-block:: text

   route: slow corner, after repair
   u_slice6/scan_in[3] (rqs_slice)      1525.52 1877.84 -352.32 (VIOLATED)
   route: fast corner, after repair
   u_slice6/scan_in[3] (rqs_slice)      1427.87 1603.01 -175.14 (VIOLATED)

The detailed router ends with four M7 spacing markers, each between a VSS
strap and a clock crossbar (``clk_cross_0`` and ``clk_cross_2``) at the
west edge of slices 4 and 6 (x = 126.9 um). Extracted, the final stage
reads setup -425.7 ps at SS and -252.6 ps at FF on the same scan input, and
hold +13.5 ps at SS and -8.5 ps at FF.

Cause of the scan input miss
----------------------------

At placement and after the tree, the path from ``scan_in[99]`` to
``u_slice6/scan_in[3]`` met timing with 319 and 191 ps to spare. After
repair at global route it was 1,878 ps long at SS.

.. code-block:: text

   588.0 1191.0 v input external delay
    10.4 1201.5 v scan_in[99] (in)
    26.4 1227.8 v wire15008/Y (BUFx16f_ASAP7_75t_SL)
   372.0 1599.8 v wire15007/A (BUFx16f_ASAP7_75t_SL)    1120 ps slew, 67 fF
   145.8 1745.6 v wire15007/Y (BUFx16f_ASAP7_75t_SL)

The two buffers stand 75 um apart in the same column of the spine, at
x = 123.5 um. The net's global route runs down on M5 to the channel above
slice 6, east on M4 across the channel, up the die's east margin on M3 and
back west along its north margin on M2, 389 um in all. A count of the
global routes found 145 nets over 100 um long that run more than twice
their bounding box plus 20 um. Of these, 79 lie wholly beside row 3, at
the north end of the spine, and most of the rest at its south end. The
north end carries the dispatch buses, the completion bus and, since run T5,
the scan ports of both northern rows.

A global route of the whole design after the first repair round, with the
10% most critical nets routed first, was tried on this run's tree database.
It still missed by 284.1 ps at SS (``u_slice6/scan_in[9]``), so the vertical
capacity at the north end of the spine, not the incremental mode of the
reroute, is the cause. The row-2 scan ports now use the south edge, where
the spine's centre has room (run T7). On the same tree database that trial
missed setup by 17.6 ps at SS after repair at global route, on a scan input
of the spine's own chain.

Sign-off
--------

``signoff run signoff/rqs_top.toml -j 6`` ran every check on this layout in
2,856 s.

.. code-block:: text

   SIGNOFF FAIL rqs_top (not signed off): 19 passed; failed: gatesim, macros,
   routing, ir, lvs, electrical; open: drc, slack, clocks, levels, record

The failures of gatesim, macros, ir and lvs are pending rows under which
nothing failed any more, so the rows go. The run then stands as follows.

.. list-table::
   :header-rows: 1

   * - Check
     - Run T4
     - Run T6
   * - gatesim
     - assertions fired before reset reached the slices
     - pass
   * - lvs
     - 28 shorts, 2,624 n-wells without a tap
     - pass
   * - ir
     - 6.88% VDD, 7.64% VSS
     - 0.46% VDD, 0.44% VSS (slice power from its Liberty only)
   * - drc
     - 2,263 V6, one V3 and one V4 marker
     - 2 V4.S.1-2-3 markers at (90.37, 227.82) and (90.37, 509.48) um, on
       251 of 1,254 windows
   * - routing
     - pass
     - 2 M7 spacing markers, VSS against ``clk_cross_0`` and ``clk_cross_2``
   * - electrical
     - pass
     - slew on 31 pins at SS, worst ``place5820/A`` 1.82 ns, all on nets
       routed round the north end
   * - slack
     - setup -82.3 ps, hold -65.3 ps SS
     - setup -427.0 ps SS (the scan input above); output setup -143.3 ps SS
       (``u_slice3/scan_out[3]`` to ``scan_out[51]``); hold -8.5 ps FF on 4
       endpoints (``u_dsp_fifo/ready`` of dispatch 4)
   * - clocks
     - slew 193.2 ps at TT on 69 pins
     - slew 144.4 ps at TT on 45 of 6,631 pins, worst
       ``u_spine_regs/ring_out_valid``

Own measurements
----------------

``make measure`` with ``MEASURE_OUT=build/measure/t6`` on the final data of
the slice and of this run, flat across both levels from extracted
parasitics:

.. code-block:: text

   FAIL  setup func SS: worst -497.4 ps, 23 endpoints below zero
   FAIL  hold func FF: worst -9.1 ps, 717 endpoints below zero
   PASS  setup shift SS: worst 356.1 ps, 0 endpoints below zero
   PASS  insertion SS: 527.3 ps (limit 595 ps)
   PASS  skew SS: 67.7 ps (limit 100 ps)
   PASS  tap spread SS: 3.7 ps (limit 20 ps)
   FAIL  cross_hold SS: worst -1.2 ps over 5714 paths (slice_to_spine)
   FAIL  cross_hold FF: worst -9.1 ps over 5714 paths (slice_to_spine)
   FAIL  hold_buffers top: 13.11% of 4503.5 um2 cell area in 7965 cells named hold*
   PASS  hold_buffers slice: 5.32% of 5496.1 um2 cell area in 3880 cells named hold*
   PASS  slvt slice: 12.68%, 5057 of 39877 cells (limit 28%)
   PASS  slvt top: 7.84%, 2182 of 27821 cells (limit 28%)

The flat hold misses at FF run from the slices' dispatch registers into the
egress FIFOs, as in run T4 (-23.8 ps then). Across the partitions, with 5%
derate, the partner paths keep +154.0 ps at SS and +55.6 ps at FF, and the
spine-to-slice paths +40.9 and -0.0 ps.

Not checked
-----------

The slice's whole sign-off run was not repeated on this rebuild, so the
top's ``levels`` check stays open. The run was not recorded with
``--record``.
