..
   ==========================================================================
   s11_t22_t23_tree_lanes_release.rst
   Runs S11, T22, T22b and T23: the H-tree's lanes, both levels from empty
   ==========================================================================

###########################################################################
Runs S11, T22, T22b and T23: the H-tree's lanes, both levels from empty
###########################################################################

1 What ran
==========

All runs used ``SLICE_THREADS=8`` and ``TOP_THREADS=8``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What ran
   * - S11
     - 356d155 (slice inputs as at every later commit of this record)
     - a fresh clone (``/work/rel3``) with an empty build folder, ``make
       slice-final``: the slice from synthesis to its views, min views and
       GDS, 20:19 to 22:00
   * - T22
     - 3c7cda8
     - a copy of run T21's build folder (S10's slice), ``make top-gds``:
       every stage up to placement kept by its key, the tree stage onward
       redone with the centre buffer clear of the M5 supply pair; stopped
       in the ECO once the layer check of its route had failed
   * - T22b
     - 0a3547c
     - T22's folder, ``make top-route``: the detailed route again on T22's
       global route, with the M7 lanes of ``tree_lanes.tcl``
   * - T23
     - 0a3547c, ECO onward again at 38978ce
     - S11's folder, ``make top-gds``: the top from synthesis on S11's
       views, with the centre buffer's rule and the lanes. Its first ECO
       left one slice output over its load budget (section 5.3); the ECO
       onward ran again with the post-route load check

2 Run S11: the slice
====================

S11 is the slice at the same inputs as S10 (every stage key equal), built
again from an empty folder. Every stage database up to placement is
byte-identical to S10's (``place.odb``, ``place.v``). The tree stage is
the first to differ: its log differs from S10's in one line, the
legaliser's wire length after mirroring (170,613.5 against 170,613.3 um),
so the stage's detailed placement does not repeat exactly (finding C14).
The rest follows from there: the views give a mean register arrival at SS
of 222.4 ps on ``clk`` and 136.1 ps on ``ring_clk`` (S10: 222.7 and
136.2 ps), which the budget SDCs now hold.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Result
   * - S11 sign-off
     - ``signoff run signoff/rqs_slice.toml -j 4 --record``
     - SIGNOFF PASS, 28 checks; setup +11.0 ps, hold +7.1 ps, power
       40.63 mW (S10: +14.2 ps, +6.2 ps, 40.62 mW)
   * - S11 release
     - ``signoff run signoff/rqs_slice.toml -j 4 --release``, with S11's
       record committed (514127b)
     - SIGNOFF PASS, 29 checks, ``record`` 21 of 21

3 Run T22: the centre buffer clear of the M5 supply pair
========================================================

In runs T20 and T21 the one tree net that failed the layer check was
``clk_centre``. Its driver's output pin lay under the spine's M5 VSS/VDD
pair (108.24 to 108.55 um), the router reached it on M4 west of the pair,
and the north branch's vias, kept from the south branch's by the cut
spacing, came up 3.6 um further north on M5. The tree stage now moves the
centre buffer west by whole sites until it is one M5 pitch clear of every
supply wire on its row (26 sites, 1.40 um, in T22 and T23), where its
output pin spans the bar buffers' inputs.

T22 copied T21's folder, so the slice is S10. Its tree stage moved
``clk_centre_driver`` as planned and gave the same tap spreads as T21 (1.1
and 1.7 ps) with 440 hold buffers. The detailed route reached 0 markers in
30 minutes. On its route database the layer check failed two nets, each
with a 3.9 um run of M5 in the middle of the trunk, across an M6 supply
pair (T22b later ran in the same folder, so T22's route database is not
kept; the lines are from its check's log):

.. code-block:: text

   FAIL  net clk_centre         17 wires   17 vias off M6-M7, farthest  70.23 um, 3 farther than 3.0 um from every pin; M3 0.5, M4 1.4, M5 3.9, M6 1.8, M7 277.3 um
   FAIL  net clk_half_0         30 wires   28 vias off M6-M7, farthest  17.02 um, 3 farther than 3.0 um from every pin; M2 1.1, M3 3.0, M4 0.7, M5 4.0, M6 1.7, M7 136.1 um

The drops at the centre buffer now lay within 0.5 um of its pin. The global
route guides show the cause of the new runs: the router had put
``clk_centre``'s north branch (283 to 424 um) in the same gcell column as
``clk_half_1`` (354 to 425 um), and ``clk_half_0`` in a column beside two
of the spine's leaf clock nets on M7 (``clk_spine_gates_1`` at x 108.88 um
and ``clknet_0_clk_spine_capture_1`` at 109.58 um). In T21 the same nets
had held columns of their own. The run was stopped in its ECO.

4 Run T22b: M7 lanes on T22's global route
==========================================

``flow/rqs_top/tree_lanes.tcl`` now replaces the guides of the ten
vertical tree nets (the two trunk nets, the centre net and the two bars of
each tree) before the detailed route: one M7 gcell column over the net's
whole span, at least one column from every other lane, within four columns
of its driver and with the least M7 of other nets' guides, joined on M6 to
each pin's stack over three gcell rows. T22b ran the detailed route stage
again on T22's global route with the lanes: 0 markers, and the layer check
failed one net:

.. code-block:: text

   FAIL  net clk_trunk_1        11 wires   12 vias off M6-M7, farthest  56.30 um, 3 farther than 3.0 um from every pin; M2 0.1, M3 0.7, M4 0.5, M5 3.9, M6 2.4, M7 136.1 um

Its lane (108.87 to 109.44 um) shared 80 of its 251 rows with other nets'
M7 guides, and its M5 run lies at x 109.068 um from 195.536 to 199.376
um, the same place and the same length as ``clk_half_0``'s in T22. No M7
shape of another net, no M7 supply wire and no obstruction was found
there; the M8 strap and M8-M9 via above it (196.68 to 198.28 um) do not
reach M7. The cause of that detour is not known.

5 Run T23: the top from empty on S11
====================================

5.1 Tree stage and route
------------------------

.. code-block:: text

   [INFO FLW-0045] htree: clk_centre_driver stands 26 sites west of the trunk line
   [INFO FLW-0045] htree: clk_ring_centre_driver stands 0 sites west of the trunk line
   cts: taps at 303.1 ps, slice insertion 250.6 ps, spine target 553.7 ps
   cts: ring taps at 281.8 ps, slice ring insertion 136.7 ps, spine ring target 418.5 ps
   port_hold: clk slow top mean 511.2 ps over 6431 registers, reference 511.2 ps, flat mean 503.3 ps, offset -7.9 ps
   [INFO RSZ-0032] Inserted 432 hold buffers.
   clk tap spread                     0.4 ps
   ring_clk tap spread                1.7 ps

The global route ended without overflow (M7 3.35% used). The lanes
(``reports/tree_lanes.rpt``) put every vertical tree net in a column of
its own, 0 to 4 columns from its driver:

.. code-block:: text

   clk_centre         M7 lane  107.160- 107.730 um, rows  141.930- 425.220 um, +0 columns from its driver, 15 of 497 rows shared, 3 pins
   clk_half_0         M7 lane  109.440- 110.010 um, rows   70.680- 214.890 um, +1 columns from its driver, 0 of 253 rows shared, 7 pins
   clk_half_1         M7 lane  108.870- 109.440 um, rows  352.830- 496.470 um, +0 columns from its driver, 8 of 252 rows shared, 7 pins
   clk_trunk_1        M7 lane  108.300- 108.870 um, rows  141.930- 285.000 um, -1 columns from its driver, 23 of 251 rows shared, 2 pins
   clk_trunk_0        M7 lane  110.580- 111.150 um, rows    1.710- 143.640 um, +3 columns from its driver, 17 of 249 rows shared, 2 pins
   clk_ring_trunk_1   M7 lane  103.740- 104.310 um, rows  108.870- 218.310 um, -4 columns from its driver, 2 of 192 rows shared, 2 pins

The detailed route reached 0 markers in 25.2 minutes. On its route
database the layer check passed every tree net:

.. code-block:: text

   FIGURE tree_drop_farthest_um 1.66
   FIGURE tree_drop_reach_um 3.00
   PASS  tree layers: 36 nets on M6-M7, every other shape within 3.0 um of a pin

5.2 First ECO and sign-off
--------------------------

The ECO at commit 0a3547c put 36 buffers beside slice outputs over the
repair's 3.8 fF threshold (19 new), routed 169 nets again in 18.8 minutes
and ended with setup +51.2 ps at SS and hold +10.0 ps at FF. The top's
sign-off (``-j 8 --record``) failed ``electrical`` on one pin, and every
other check that ended before it was stopped passed (lock, placement,
size, structure, design, grid, equiv, parasitics, corners, slack,
crossings, macros, power, exceptions, constrained, clocks, sdc, routing,
lvs, coverage, bench, rtl, ir, gatesim):

.. code-block:: text

   fail capacitance/func/FF: 1 pins over; worst u_slice5/dsp_msg[32] 4.238 fF (at most 4.087)

The ECO's own count on the final parasitics gave the pin 4.151 fF of top
net against the 4 fF budget, the same as sign-off's figure less the pin's
own 0.087 fF; the next two were 3.981 and 3.954 fF. Before the ECO's
route the pin had been under 3.8 fF: the route's new neighbours added the
rest. The timer does not hold a Liberty bus member to its
max_capacitance, so the final stage's electrical report did not show it.

5.3 Second ECO
--------------

The ECO's opens step now also counts every slice output's load on the
extracted routed wires, and an output over the budget gets a buffer beside
its pin in the next repair and route pass (commit 38978ce). The ECO ran
again from T23's route: pass 0 repeated the first ECO exactly (36 buffers,
60 new cells, 169 nets) and found ``u_slice5/dsp_msg[32]`` over the
budget; pass 1 put a new buffer beside it (37 buffers, 20 new, 167 nets)
and found no output over the budget and no open net. 34.8 minutes in all;
final setup +50.4 ps at SS, hold +10.0 ps at FF.

6 Sign-off
==========

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Result
   * - T23 sign-off, first ECO
     - ``signoff run signoff/rqs_top.toml -j 8 --record``, stopped
     - ``electrical`` failed (section 5.2); every other check that ended
       passed
   * - T23 sign-off
     - ``signoff run signoff/rqs_top.toml -j 8 --record`` after the second
       ECO, with the commits up to 9cfb659 pulled (documents and the
       emptied pending list only)
     - SIGNOFF PASS, 29 checks; setup +51.3 ps, hold +10.0 ps, DRC (2,287
       s) and LVS pass, IR drop 2.00% (VDD) and 1.77% (VSS), mutants 96.7%
       (95% in control), power 330.4 mW (``runs/signoff.csv``)
   * - T23 release
     - ``signoff run signoff/rqs_top.toml -j 12 --release`` at commit b44a601, which holds T23's record
     - SIGNOFF PASS, 30 checks (``record`` 21 of 21, ``levels``)

7 Own measurements
==================

``make measure`` on T23's final data passed every script:

.. code-block:: text

   PASS  setup func SS: worst 14.3 ps, 0 endpoints below zero
   PASS  hold func SS: worst 7.1 ps, 0 endpoints below zero
   PASS  hold func FF: worst 1.8 ps, 0 endpoints below zero
   PASS  insertion SS: 512.9 ps (limit 595 ps)
   PASS  skew SS: 72.4 ps (limit 100 ps)
   PASS  tap spread SS: 3.2 ps (limit 20 ps)
   PASS  ring_clk insertion SS: 370.4 ps (limit 595 ps)
   PASS  ring_clk skew SS: 21.4 ps (limit 100 ps)
   PASS  clock pin transition SS: 23.1 ps (limit 45 ps)
   FIGURE port_latency_least_ps 488.3
   FIGURE port_latency_most_ps 498.1
   PASS  cross_hold FF: worst 1.8 ps over 5714 paths (slice_to_spine)
   PASS  tree layers: 36 nets on M6-M7, every other shape within 3.0 um of a pin
   PASS  hold_buffers top: 2.58% of 4151.8 um2 cell area in 966 cells named hold*
   PASS  slvt top: 10.50%, 2463 of 23464 cells (limit 28%)
   PASS  prove_scan_inputs: 144 scan inputs, 144 chain heads with SE at 0

Every slice budget passed at all eight instances. The largest output
load in the budget measurement is 3.68 fF (``u_slice7/ring_out_data[20]``)
at SS, the only corner it reads. Counted as the ECO and sign-off count it,
at both corners, the largest are 3.999 fF on ``u_slice5/dsp_msg[24]`` and
3.977 fF on ``u_slice5/dsp_msg[22]``, both at FF (``eco.tcl``'s count run
by hand on ``final.spef``); the budget is 4 fF, met. On the final database
the tree layer check gives the same figures as on the route database
(farthest drop 1.66 um, 39.6 um of tree wire below M6, all of it drops).
``make slice-scan-flush-final`` and ``make top-scan-flush-final`` passed
all 16 chains of each final netlist.

8 Hand-off and cross-partition report
=====================================

``make handoff SLICE_RUN=S11 TOP_RUN=T23`` wrote every view and its
manifest, and ``make handoff-test`` passed, every figure from the views
within 0.05 ps of the final stages' (largest difference 0.044 ps).
``make cross-report`` passed over 5,714 paths, hold met, and is
committed in ``runs/cross_partition/``. The README picture is from
``make release-picture`` on T23.

The bad-input tests on this data:

- ``make measure-bad``: flat timing (slow net, dropped net, missing
  parasitics), insertion, port skew (one port register's clock made late:
  skew 72.4 ps to 2,910.4 ps) and cross-partition hold each passed the
  unchanged data and failed every doctored input (3 passed, 0 failed
  each), as did the clock pins (3 passed, 0 failed); the cell counts
  passed their unchanged databases and failed a doctored slice and a
  missing database for hold buffers and SLVT (6 passed, 0 failed), and
  the tree layer cases ran again inside it with the result below.
- ``make tree-layers-bad``: the unchanged database passes, and a
  crossbar wire moved to M5, an unrouted tap net and a missing database
  fail (4 passed, 0 failed).
- ``make measure-budgets-bad`` (into another output folder): 4 passed, 0
  failed.
- ``make cross-report-bad``: a dropped boundary net and a missing FF
  corner fail (2 passed, 0 failed).
- ``make handoff-bad``: the SPEF value, the mirrored abstract and the SDC
  view that sources a helper fail as they must; the Liberty case failed
  (3 passed, 1 failed, section 9).

9 Not run or open
=================

- No single ``make signoff`` call ran: its parts (both levels' builds,
  sign-offs and ``make measure``) ran one by one in the same clone, and
  T23's ECO onward was built twice.
- ``make handoff-bad``'s Liberty case failed on this data: no reproduced
  top figure ends at a slice pin, so the fault had no place (the slow hold
  path starts at ``u_slice5/dsp_msg[15]``, which the test does not use).
  The test stays in as a listed miss.
- The budget measurement reads output loads at SS only (section 7).
- The cause of the M5 detour of runs T22 and T22b is not known.
