Run T7: row-2 scan ports on the south edge
=========================================

Made by ``make top-gds TOP_BUILD=build/rqs_top_t7 SLICE_THREADS=8
TOP_THREADS=8`` at commit 2e8d015, on the slice rebuilt for run T6, in a
build folder of its own so that run T6's sign-off could read its own
layout meanwhile. The folder was then put in the place of
``build/rqs_top`` for sign-off. The only change from run T6 is the edge of
the row-2 scan ports (``flow/rqs_top/pins.tcl``), which run T6's record
gives the cause of.

Flow figures
------------

The tree stage gives the spine's register groups at 511.1 to 545.3 ps and
the early branch ``clk_early_4`` at 264.9 to 402.8 ps (360.2 ps in run T6).
Global route has no overflow. After repair it reads the following, against
-352.3 ps of setup in run T6.

.. code-block:: text

   route: slow corner, after repair
   u_egress_head/gen_dispatch[3].out_msg[17]$_DFFE_PP_/SI   -17.64 (VIOLATED)
   route: fast corner, after repair
   u_spine_regs/u_ring_node/request$_SDFFE_PP0P_/SI          -0.85 (VIOLATED)

The detailed router ends with the same four M7 spacing markers as run T6,
between a VSS strap and the clock crossbars ``clk_cross_0`` and
``clk_cross_2`` at x = 126.9 um. The final stage, extracted, reads:

.. code-block:: text

   final: slow setup     -9.3 ps  hold     19.7 ps
   final: fast setup    155.5 ps  hold     -2.6 ps

Sign-off
--------

``signoff run signoff/rqs_top.toml -j 12 --record`` ran every check on this
layout and wrote the top's figures to ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF FAIL rqs_top (not signed off): 23 passed; failed: record; open:
   routing, drc, slack, clocks, electrical, levels

``record`` failed only because its pending row had nothing left to cover.
The table compares the open items with run T6.

.. list-table::
   :header-rows: 1

   * - Check
     - Run T6
     - Run T7
   * - slack, setup at SS
     - -427.0 ps, 12 endpoints
     - -0.5 ps, 1 endpoint (``scan_in[102]`` to ``u_slice6/scan_in[6]``)
   * - slack, output setup at SS
     - -143.3 ps
     - pass
   * - slack, hold at FF
     - -8.5 ps, 4 endpoints
     - -2.0 ps, 2 endpoints (a spine scan path into
       ``gen_dispatch[1].out_msg[34]``)
   * - electrical, slew at SS
     - 31 pins, worst 1.82 ns
     - 5 pins, worst ``wire4276/A`` 0.393 ns (limit 0.32 ns)
   * - clocks, slew at TT
     - 144.4 ps on 45 pins
     - 75.2 ps on 57 pins, at the ring node's registers
   * - routing
     - 2 M7 spacing markers
     - the same 2
   * - drc
     - 2 V4.S.1-2-3 markers
     - the same 2, at (90.37, 227.82) and (90.37, 509.48) um, on 251 of
       1,254 windows
   * - ir
     - 0.46% VDD, 0.44% VSS
     - 0.39% VDD, 0.46% VSS
   * - mutants
     - 28 of 30, 17 of 20 in control
     - 28 of 30, 17 of 20 in control

Flat timing across both levels
------------------------------

``make measure`` with ``MEASURE_OUT=build/measure/t7``:

.. code-block:: text

   FAIL  setup func SS: worst -115.4 ps, 16 endpoints below zero
   PASS  hold func SS: worst 2.3 ps, 0 endpoints below zero
   PASS  setup func FF: worst 74.1 ps, 0 endpoints below zero
   FAIL  hold func FF: worst -7.6 ps, 279 endpoints below zero
   PASS  insertion SS: 519.6 ps (limit 595 ps)
   PASS  skew SS: 63.4 ps (limit 100 ps)
   PASS  tap spread SS: 5.8 ps (limit 20 ps)
   PASS  cross_hold SS: worst 2.3 ps over 5714 paths (slice_to_spine)
   FAIL  cross_hold FF: worst -5.9 ps over 5714 paths (slice_to_spine)
   FAIL  hold_buffers top: 12.78% of 4468.2 um2 cell area in 7699 cells named hold*
   PASS  slvt top: 7.89%, 2171 of 27533 cells (limit 28%)

The flat setup misses all run from the row-2 scan inputs into the first
flop of a slice chain. The top's sign-off, which times the slice by its
Liberty view, finds only 0.5 ps there. The view's setup arc at each slice
input is one number that does not depend on the input's slew, and these
nets reach the slice pins over about 300 um of spine with slow edges, which
the slice's own input buffers then pass on. The flat figure is the one to
close.

Open
----

The last misses of sign-off (setup 0.5 ps, hold 2.0 ps at FF, slew on five
pins and the four router markers) are for the ECO stage
(``flow/rqs_top/eco.tcl``). On this database it added 26 cells and sent 53
nets and the two crossbars to be routed again, and the detailed router then
worked over the whole design (375,312 markers at 30% of its first
iteration); it was stopped for time. The flat setup misses need the row-2
scan inputs' slew at the slice pins brought down, which the ECO does not
address. The top's hold buffers are 12.78% of its cell area against under
10%. The early branch reaches the dispatch registers at up to
402.8 ps against 360 ps. The slice of this run is the one of run S5's flow,
not run S6's.
