..
   ==========================================================================
   s10_t20_t21_balanced_ports_tree_layers.rst
   Runs S10, T20 and T21: port registers on the balanced tree, tree layers
   ==========================================================================

###########################################################################
Runs S10, T20 and T21: port registers on the balanced tree, tree layers
###########################################################################

1 What ran
==========

The machine had been replaced, so the build folder of the earlier runs was
gone. A fresh clone of ``main`` (``/work/rel``) was given an empty build
folder and built from synthesis, with ``SLICE_THREADS=8`` and
``TOP_THREADS=8``:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What ran
   * - S10
     - 32fbb1e (slice inputs as at every later commit of this record)
     - ``make slice-final``: the slice from synthesis to its views, min
       views and GDS, 14:08 to 15:54 (detailed route 78 minutes, 0
       markers)
   * - T20
     - 2222548
     - ``make top-gds`` on S10's views: the top from synthesis with the
       port registers on the balanced tree, tap buffers and the clock
       layer range from ``htree.tcl``
   * - T21
     - e571885
     - a copy of T20's build folder, ``make top-gds`` again: every stage up
       to the global route kept by its key, the detailed route onward
       redone with the tap nets routed alone on M6 and M7
   * - C14 check
     - 2222548
     - T20's place stage run again by hand on its own ``power.odb`` at 8
       threads, into another folder

2 Run S10: the slice
====================

The slice passed its whole sign-off with ``--record``
(``signoff run signoff/rqs_slice.toml -j 4 --record``, in ``/work/rel``):
SIGNOFF PASS, 28 checks, setup +14.2 ps, hold +6.2 ps, IR drop 0.33%,
mutants 90% (100% in control), power 40.6 mW, 2,261 s. Its ECO swapped
three cells to SLVT (setup -1.8 ps before, +14.2 ps after). The views give
a mean register arrival at SS of 222.7 ps on ``clk`` and 136.2 ps on
``ring_clk`` (run S9: 221.4 ps and 136.1 ps), so S10 is not a copy of S9.
The budget SDCs' two latency lines now hold S10's figures.

3 Run T20: the top
==================

3.1 Tree stage
--------------

With the port registers on the row leaves, the tree stage balanced every
group to the spine target and inserted 440 hold buffers (run T16: 792,
with the early outputs). The tap buffers took the tap transitions from
about 37 ps to 16 ps on ``clk`` and from 41 to 44 ps to 22 ps on
``ring_clk``:

.. code-block:: text

   cts: taps at 302.2 ps, slice insertion 251.0 ps, spine target 553.2 ps
   cts: ring taps at 282.0 ps, slice ring insertion 136.8 ps, spine ring target 418.8 ps
   cts: clk_spine_gates_3    1232 registers at  556.7 ps, target  553.2 ps
   cts: clk_spine_flops_3     345 registers at  554.9 ps, target  553.2 ps
   clk tap spread                     1.1 ps
   ring_clk tap spread                1.7 ps
   port_hold: clk slow top mean 510.5 ps over 6431 registers, reference 510.6 ps, flat mean 503.3 ps, offset -7.3 ps

3.2 Route
---------

The global route ended without overflow (M6 0.72% and M7 2.33% used), and
its repair left setup at +18.3 ps (SS) and hold at +9.0 ps (FF) on the
estimate. The detailed route reached 0 markers at its fifth iteration in
38 minutes. Extracted, the route stage read setup +30.7 ps at SS and hold
+6.8 ps at FF.

3.3 Tree layers
---------------

``scripts/measure_tree_layers.sh`` on T20's route database
(``route.odb``) failed 9 of the 36 tree nets. The trunk, every bar and
every crossbar of both trees ran on M6 and M7, with drops of at most
0.7 um, but for two cases:

.. code-block:: text

   FAIL  net clk_centre         18 wires   17 vias off M6-M7, farthest   3.26 um, 2 farther than 3.0 um from every pin
   PASS  net clk_cross_0        18 wires   15 vias off M6-M7, farthest   0.47 um, all drops; M2 0.1, M3 0.2, M4 0.6, M5 0.1, M6 30.3 um
   FAIL  net clk_ring_tap_0_0    6 wires    4 vias off M6-M7, farthest   4.91 um, 1 farther than 3.0 um from every pin; M2 1.3, M3 0.5, M4 8.9, M5 1.8 um
   FIGURE tree_length_M6_um 281.6
   FIGURE tree_length_M7_um 1625.3
   FIGURE tree_length_outside_um 139.6

- The eight ``ring_clk`` tap nets ran about 10 um on M2 and M4. The
  ``ring_clk`` pins lie on the slices' south edges 9.0 um inside their
  spine-facing edges, and the nearest free row site lies in the spine, so
  each tap buffer stands about 10 um from its pin. A tap net drives a
  slice clock pin, so the global router counts it as a leaf and gives it
  the signal layers. The ``clk`` tap nets, whose pins face the spine,
  stayed within 1.1 um of their pins.
- ``clk_centre`` left its driver's output on M5 and ran 3.56 um up before
  its via to M7, 3.26 um from the pin at its far end.

Run T21 routes the tap nets again alone on M6 and M7 before the detailed
route (commit e571885). On T20's global route database that gave each ring
tap net an M6 guide along its length, with lower layers only in the gcells
of its two pins.

3.4 Closing ECO
---------------

The ECO put 31 buffers beside slice outputs over their load limit (15
new), routed 100 nets again and ended with setup +23.4 ps at SS and hold
+7.6 ps at FF, in 40.2 minutes. Its detailed route, however, routed the
held tree nets again although the repair had not touched them, and off
their guides. On the final database the layer check failed 20 of the 36
tree nets:

.. code-block:: text

   route.odb       PASS  net clk_trunk_0   ... M3 0.5, M4 0.2, M5 0.1, M6 0.7, M7 139.9 um
   eco_routed.odb  FAIL  net clk_trunk_0   ... M3 87.0, M4 0.5, M5 53.6 um
   final.odb       FAIL  net clk_half_1    ... farthest 35.12 um ... M5 141.3 um
   final.odb       FAIL  net clk_cross_0   ... farthest 7.77 um ... M2 13.6, M4 17.2 um

The guides of ``clk_trunk_0`` in the ECO's input (``eco_placed.odb``)
were those of the route stage (M6 and M7, lower layers only in its pin
gcells). The detailed router converts its later iterations from ripping up
only the nets with markers to ripping up every net, unless a net of the
design is fixed (read in the router's source), so an ECO route works over
every wire. The same mechanism most likely left ``clk_early_4`` open in
runs T18 and T19, which was not checked. The ECO now
writes every held tree net's wire again with its paths FIXED before its
route (``flow/rqs_top/fix_wires.tcl``, commit cb4bcaf). On T20's
``eco_placed.odb`` the rewritten nets kept their shapes exactly: the same
layer report, and the same DEF geometry with ``ROUTED`` become ``FIXED``.

4 Placement repeat (finding C14)
================================

T20's place stage, run again by hand with the same script, the same
``power.odb``, the same views and 8 threads, wrote a byte-identical
netlist (``place.v``, 21,254 cells). The databases differ only in
``optimize_mirroring``, which mirrored 8,608 cells in one run and 8,607 in
the other (HPWL 339,590.7 against 339,590.4 um). The difference between
runs T16 and T19 (21,326 against 21,194 cells) therefore came from the
stage's inputs or from an earlier stage, which were not kept, and not from
the place stage itself.

5 Run T21: the top again from its global route
==============================================

Run T21 kept every stage of T20 up to the global route by its key, and its
detailed route routed the 16 tap nets again alone on M6 and M7 first. The
route reached 0 markers at its fifth iteration, as T20's did, and read
setup +29.2 ps at SS and hold +7.1 ps at FF once extracted. On its route
database the layer check passed 35 of the 36 tree nets. The ring tap nets
now run on M6 (9.4 to 9.9 um each) with drops of at most 0.37 um:

.. code-block:: text

   PASS  net clk_ring_tap_0_0    6 wires    6 vias off M6-M7, farthest   0.23 um, all drops; M3 0.1, M4 0.0, M5 0.3, M6 9.9, M7 1.9 um
   FAIL  net clk_centre         18 wires   17 vias off M6-M7, farthest   3.26 um, 2 farther than 3.0 um from every pin; M2 0.3, M3 0.3, M4 0.7, M5 4.0, M6 0.7, M7 277.6 um
   FIGURE tree_length_M6_um 363.3
   FIGURE tree_length_M7_um 1642.0
   FIGURE tree_length_outside_um 41.9

``clk_centre`` is routed as in T20: its driver's output leaves on M5 and
runs 3.56 um north before its vias to M7, so its far end lies 3.26 um from
the pin against the drop reach of 3.0 um. The cause of the detour was not
found.

The closing ECO of T21 wrote the 40 held tree nets again as fixed and
reached 0 markers at its third iteration, in 26.6 minutes against T20's
40.2. Its final database keeps the tree as routed, ``clk_centre`` alone
failing the layer check as on the route database. Final timing: setup
+22.6 ps at SS, hold +10.0 ps at FF.

6 Sign-off
==========

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Result
   * - S10 sign-off
     - ``signoff run signoff/rqs_slice.toml -j 4 --record``
     - SIGNOFF PASS, 28 checks
   * - S10 release
     - ``signoff run signoff/rqs_slice.toml --release -j 4``
     - SIGNOFF PASS, 29 checks
   * - T20 sign-off
     - ``signoff run signoff/rqs_top.toml -j 7 --record``, stopped
     - every check that ended passed (clock, slack, routing, lvs and 21
       others); stopped in ``drc`` once T21 had its GDS
   * - T21 sign-off, first
     - ``signoff run signoff/rqs_top.toml -j 8 --record``
     - SIGNOFF FAIL, 28 checks passed; ``levels`` failed, "no run of its
       own has judged this GDS" for the slice, because S10's sign-off
       report stood in the other build folder; DRC and LVS pass
   * - T21 sign-off
     - the same, with S10's sign-off report copied into the folder
     - SIGNOFF PASS, 29 checks; setup +22.9 ps, hold +10.0 ps,
       DRC and LVS pass, IR drop 2.00%, mutants 96.7% (95% in control),
       power 330.3 mW (``runs/signoff.csv``)

7 Own measurements
==================

``make measure`` on T21's final data (commit 31cfe11) passed every script
but the tree layer check:

.. code-block:: text

   PASS  setup func SS: worst 17.6 ps, 0 endpoints below zero
   PASS  hold func FF: worst 1.9 ps, 0 endpoints below zero
   PASS  insertion SS: 507.3 ps (limit 595 ps)
   PASS  skew SS: 68.0 ps (limit 100 ps)
   PASS  tap spread SS: 3.6 ps (limit 20 ps)
   PASS  ring_clk insertion SS: 372.5 ps (limit 595 ps)
   PASS  clock pin transition SS: 22.9 ps (limit 45 ps)
   FIGURE port_registers 466
   FIGURE port_latency_least_ps 491.1
   FIGURE port_latency_most_ps 499.1
   PASS  cross_hold FF: worst 1.9 ps over 5714 paths (slice_to_spine)
   PASS  hold_buffers top: 2.44% of 4141.0 um2 cell area in 905 cells named hold*
   PASS  slvt top: 10.53%, 2461 of 23362 cells (limit 28%)
   measure_tree_layers: FAIL

The skew now counts the 466 output port registers, which lie within the
spine's own spread. The largest slice output load is 3.76 fF
(``u_slice7/dsp_msg[42]``), and the clock pin transitions at the slices
are 15.4 to 19.8 ps, from 43.5 ps in run T19, through the tap buffers.
``make slice-scan-flush-final`` and ``make top-scan-flush-final`` passed
all 16 chains of each final netlist.

The bad-input tests run on this data:

- ``tests/measure_flat_bad.sh port_skew``: skew 68.0 ps on the unchanged
  parasitics; with the clock of ``u_egress_head/dsp_valid[3]`` made late
  it read 2,872.0 ps and failed as it must (3 passed, 0 failed).
- ``tests/tree_layers_bad.sh``: the doctored crossbar, the unrouted tap net
  and the missing database fail as they must; the unchanged database fails
  too, on ``clk_centre`` (3 passed, 1 failed).
- ``make cross-report-bad``: a dropped boundary net and a missing FF
  corner fail as they must (2 passed, 0 failed).

8 Hand-off and cross-partition report
=====================================

``make handoff SLICE_RUN=S10 TOP_RUN=T21`` wrote every view, and ``make
handoff-test`` passed, every figure from the views within 0.05 ps of the
final stages' (largest difference 0.048 ps, slice fast setup). ``make
cross-report`` passed and is committed in ``runs/cross_partition/``.
``make handoff-bad`` was not run.

9 Not run or open
=================

- No single ``make signoff`` ran every stage: T21 reran the top from its
  detailed route in a copy of T20's folder.
- ``signoff run --release`` was run for the slice only.
- ``clk_centre``'s detour on M5 is open (``signoff/pending``).
- The bad-input tests of the other own measurements did not run on this
  data.

