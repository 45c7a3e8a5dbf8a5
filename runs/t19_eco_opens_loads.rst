..
   ==========================================================================
   t19_eco_opens_loads.rst
   Run T19: the closing ECO's open net, output loads and slew
   ==========================================================================

##################################################################
Run T19: the closing ECO's open net, output loads and slew
##################################################################

1 What ran
==========

Run T19 is the top of the clean build (runs S9 and T16 to T18) with its
closing ECO, final stage and GDS built again in the clean checkout, whose
build folder held every earlier stage up to date. Nothing before the ECO
changed, so its input is run T18's routed database. The ECO ran twice:

.. list-table::
   :header-rows: 1

   * - Pass
     - Commit
     - Result
   * - 1
     - ea2cc62 (open nets routed again, loads at both corners, buffers
       at multi-load pins)
     - 35 buffers beside slice outputs, 130 hold buffers, 377 nets routed
       again in 20 minutes to 0 markers; ``clk_early_4`` open again and
       routed again in 31 minutes to 0 markers and no open; stopped by
       FLW-0082 on ``place13818/A`` at 338.9 ps of slew (limit 320 ps)
   * - 2
     - c09092d (a driver over its slew limit after the route takes its
       SLVT twin)
     - passed every check of its own; sign-off found 20,985 routing
       markers left by the second route (section 5)
   * - 3
     - f195305 (an open net is routed again by a new repair and route
       with it on the list)
     - see section 6

Every pass ran at ``TOP_THREADS=8``. Passes 1 and 2 give the same marker
count in every routing iteration, in the ECO's route and in the second
route of ``clk_early_4`` alike, so the stage repeats exactly at a fixed
thread count.

2 Cause: the open on ``clk_early_4``
====================================

Run T18's record put the open on the detailed route stage. The route
stage's database shows otherwise. There the net's M6 wire runs from
109.260 to 114.060 um at y 549.776 um, and the branch to
``clk_early_leaf_4_driver/A`` climbs to it on M5:

.. code-block:: text

   route.odb       NEW M6 ( 109260 549776 32 ) ( 114060 * 32 )
   eco_routed.odb  NEW M6 ( 112716 549776 32 )
                   NEW M5 ( 114060 549776 ) VIA56
                   NEW M5 ( 112716 549776 ) VIA56

The ECO's router routed the net again, though its pins did not change and
it was not among the nets whose wires the ECO had destroyed, and wrote its
M6 wire between the two vias as a single point. The router reported 0
markers, and the two via landings left on M6 are the two Min_Area markers
that sign-off found. Run T19's first ECO pass did the same to the same
net.

Fix, first form (commit f3f5a05): after its route the ECO extracts the
routed database and reads ``report_parasitic_annotation``. Every net whose
driver is partially annotated, or unannotated with more than one pin, is
open. The check lists ``clk_early_4`` alone on run T18's ECO database (it
failed there, as it must). The 56 unannotated drivers that it passes are
slice outputs with no load at the top (``dsp_msg[1]`` to ``[7]`` of
unused bins, for example). In this first form an open net was routed
again on the routed database: its wire destroyed, the global route run
incrementally and the detailed route run once more. That closed the open
in 35 minutes with 0 markers reported. Sign-off then found the markers of
section 5, which were first put on this second route and later found to
have another cause (section 7).

Fix, second form (commit f195305): the ECO's repair and route run again
from the route stage's database, with the open nets on the list of nets
whose wires are destroyed, at most twice, and the stage stops (FLW-0098)
if a net is still open. Each round costs a repair and a route, about 21
minutes.

3 Cause: the slice output loads
===============================

Run T18 left two slice outputs over their limit in sign-off:

- ``u_slice3/ring_out_data[14]`` at 4.42 fF at SS against 4.17 fF: the
  ECO searched free sites only in the row at the pin's height, found none
  nearer than 18.2 um, and left the buffer where it was;
- ``u_slice4/dsp_msg[44]`` at 4.85 fF at FF against 4.46 fF: the output
  drives four flops of the dispatch FIFO and no single buffer, so the ECO
  left it, and its own count at SS gave only 3.94 fF of top net, since the
  loads' input pins weigh more at FF.

Fix (commit f3f5a05):

- the load is counted at SS and FF, each less the pin's own capacitance in
  that corner's view (35 outputs over 3.8 fF on run T18's route database,
  against 16 at SS alone);
- an output that drives more than one cell gets a new BUFx4f beside its
  pin, which drives them all (18 such outputs); the setup repair now runs
  after these buffers, since they add a stage to the slice-to-spine path;
- the site search covers the rows within 3 um of the pin's height, and
  where no free site is nearer the pin than the buffer already is, the
  buffer takes the nearest sites, locked, and the cells under it are
  legalised round it (12 buffers).

4 Cause: a slew miss after the route
====================================

Pass 1 stopped on one slew miss on its extracted wires:

.. code-block:: text

   place13818/A                          320.00  338.94  -18.94 (VIOLATED)

``repair_design`` had split a long spine net with a BUFx2 (``wire17327``)
that then drove 164 um of wire to ``place13818``. Its estimate of that
wire passed, and the routed wire did not; the net was not on the list of
long nets that get a repeater, which is taken before the route. Fix
(commit c09092d): after the route, the driver of each load still over its
slew limit takes the SLVT cell of its own size, which has the same
footprint and pins, so no wire changes. On pass 1's routed database this
cleared the miss and left every slack as it was.

5 Pass 2: the second route of the routed database
=================================================

Pass 2 ran ``make top-gds`` at commit c09092d:

- repair: one repeater (``place13747/A``), 35 buffers beside slice outputs
  (18 new, 12 over other cells), 130 hold buffers; 153 new cells and 32
  resized or moved, 377 nets routed again;
- route: 971 markers in the first iteration, 0 after 18 iterations, in
  18.6 minutes;
- open nets: ``clk_early_4`` alone, routed again on the routed database
  in 34.9 minutes to 0 markers, after which the extraction found no open
  net;
- slew: ``wire17327`` from BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL for
  ``place13818/A``, and no slew, capacitance or fanout miss left.

The stage took 61.1 minutes, and its own extraction and the final stage
agreed:

.. code-block:: text

   eco: before repair  slow setup    -24.1 ps  hold     -6.0 ps
   eco: before repair  fast setup    189.1 ps  hold     -8.8 ps
   eco: after repair   slow setup     16.8 ps  hold     23.4 ps
   eco: after repair   fast setup    188.7 ps  hold      9.6 ps
   final: slow setup     16.8 ps  hold     23.4 ps
   final: fast setup    188.7 ps  hold      9.6 ps

``make measure`` passed flat setup and hold at SS and FF in both modes
(setup +21.2 and +192.8 ps, hold +16.0 and +2.5 ps), every parasitics
check, cross-partition hold and every slice budget at all eight
instances, the largest output load being 3.75 fF (``u_slice3/dsp_msg[39]``).
The early branch (364.9 ps) and the early outputs' setup from the ``clk``
pin (-443.4 ps) missed as before. ``make top-scan-flush-final`` passed on
all 16 chains.

The top's sign-off run was stopped after 880 s, once routing had failed.
Parasitics and electrical passed on every item (they failed only on their
pending rows, which were then taken out), but the routing check read
20,985 markers in the final layout that the router had not reported:

.. code-block:: text

   15116 Min Area/M2      1148 Corner Spacing/M3     247 Corner Spacing/M2
    1848 Min Area/M4       528 Corner Spacing/M4      76 Min Area/M6
    1478 Min Area/M3       475 Min Area/M5            63 Corner Spacing/M5

and lvs found two M2 shapes of the database missing from the GDS. Runs
T17 and T18, whose ECO routed once, had no such markers, so they were
taken to come from the second detailed route of the routed database, and
the second form of the fix (section 2) replaced that route. Pass 3 showed
this to be wrong (section 7).

The placement stages of the top ran once more during this run. ``make
top-htree TOP_THREADS=4``, run beside the ECO, rebuilt the top's synthesis,
floorplan and placement at four threads, since the thread count is part of
each stage's key, and pass 2 then rebuilt them at eight. The synthesis gave
the same netlist and every stage from the tree on stayed up to date, but
the placement did not repeat run T16's: 21,194 cells against 21,326
(``place_cells.rpt``). The trees and routes of T19 come from run T16's
placement; ``place.odb`` and its reports in the build folder now come from
the rebuilt one. Why the placement did not repeat at the same thread count
was not looked into. ``make top-htree`` at eight threads on the rebuilt
placement gives a tap spread of 0.4 ps at SS over the 8 taps.

6 Pass 3: the open net routed by a second repair and route
==========================================================

Pass 3 ran ``make top-gds`` at commit f195305. Its first round repeated
pass 2 up to the open-net check: the same repair, 377 nets routed again in
19.0 minutes to 0 markers, and ``clk_early_4`` open. The second round ran
the repair again with that net's wire destroyed as well (378 nets) and
routed in 16.6 minutes, from 969 markers to 0 in 5 iterations. The
extraction then found no open net. The slew step swapped ``wire17327`` to
its SLVT twin, as in pass 2, and the stage ended clean after 44.5
minutes:

.. code-block:: text

   eco: before repair  slow setup    -24.1 ps  hold     -6.0 ps
   eco: before repair  fast setup    189.1 ps  hold     -8.8 ps
   eco: after repair   slow setup     20.0 ps  hold     20.3 ps
   eco: after repair   fast setup    189.3 ps  hold      9.9 ps
   final: slow setup     20.0 ps  hold     20.3 ps
   final: fast setup    189.3 ps  hold      9.9 ps

``make top-scan-flush-final`` passed on all 16 chains, and ``make
release-picture`` drew the README's picture from this pass.

``make measure`` on pass 3's final data passed every flat check at SS and
FF in both modes (setup +21.4 and +192.9 ps, hold +15.3 and +2.6 ps, every
net annotated), both clocks' insertion, skew and tap spread, the clock pin
transitions, cross-partition hold and every slice budget at all eight
instances (largest output load 3.75 fF, ``u_slice3/dsp_msg[39]``). The early
branch (364.2 ps) and the early outputs' setup from the ``clk`` pin
(-444.2 ps) missed as before. ``make handoff SLICE_RUN=S9 TOP_RUN=T19`` and
``make handoff-test`` passed, every figure from the views within 0.05 ps
of the final stages'.

The top's sign-off run on pass 3 passed lock, design, bench, coverage,
gatesim, mutants, ir, power, parasitics, electrical, slack and the
constraint checks, but routing again read the same markers as pass 2
(15,115 Min_Area on M2, 20,984 in all) and lvs the same two missing M2
shapes. The run was stopped in its DRC step. So the markers did not come
from the second route of pass 2, as section 5 had taken them to, but from
what both passes shared: the slew step.

7 Cause: the router's patches dropped by a write after extraction
=================================================================

The slew step of commit c09092d swapped its driver and then wrote the
database, DEF and netlist a second time, after the first extraction had
run. The extraction reorders the routed wires and drops the router's
patches on the way, so the database written after it lost them:

.. code-block:: text

   patches (RECT) in the DEF     eco_routed.odb   eco.def, final.def
   run T19, pass 3               36,157           1,004

Fix (commit 28083a8): the slew step runs in a session of its own that only
lists the swaps (``eco_swaps.rpt``), and the views session makes them
right after it reads the routed database, before any extraction. Every
other stage writes its database before it extracts.

8 Run T19b: pass 3's route with the fixed views step
====================================================

Run T19b is pass 3's routed database with the ECO's slew and views steps,
the final stage and the GDS run again by hand at commit 28083a8, in a
second checkout with a copy of the build folder (``/work/c9``). The ECO
stage was not run through ``make`` at that commit, so its key there is
not written. The views step made the same SLVT swap, and the figures did
not move:

.. code-block:: text

   eco: after repair   slow setup     20.0 ps  hold     20.3 ps
   eco: after repair   fast setup    189.3 ps  hold      9.9 ps
   final: slow setup     20.0 ps  hold     20.3 ps
   final: fast setup    189.3 ps  hold      9.9 ps

The final DEF holds all 36,157 patches. ``signoff run
signoff/rqs_top.toml --only routing,lvs`` then passed every item of both
checks except the pending rows, which had nothing left under them and are
now taken out of ``signoff/pending``.

The top's whole sign-off on run T19b, ``signoff run signoff/rqs_top.toml
-j 8 --record``, with ``signoff/pending`` as committed after it (only
``early_branch`` left), ended in:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1936 s
   PASS  drc          3 of 3 items passed, 2184 s
   SIGNOFF PASS rqs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with setup +17.6 ps, hold +9.9 ps, IR drop 2.00%, mutants 96.7% (95% in
control) and power 330.5 mW (``runs/signoff.csv``). ``make handoff
SLICE_RUN=S9 TOP_RUN=T19`` and ``make handoff-test`` on T19b's data
passed (within 0.05 ps), and ``make cross-report`` (runs S9 and T19b)
passed and is committed in ``runs/cross_partition/``.

9 Open after this run
=====================

- The early branch at 364.2 ps against 360 ps (best 363.6 ps, run T18)
  after three attempts, and the early outputs' setup from the ``clk`` pin
  (listed miss).
- Run T19b's last stages ran by hand, so the clean build is not yet one
  ``make signoff`` at one commit; the release run (issue 15) is not made.
- The top's placement did not repeat at the same thread count (design
  review, finding C14).
- ``make measure`` on run T19b's data gave the same figures as on pass
  3's (flat setup +21.4 and +192.9 ps, hold +15.3 and +2.6 ps, 184 checks
  passing), with the same two early-branch misses.
- ``make handoff-bad`` and ``make cross-report-bad`` were not run again
  after the hand-off fixes.
- The hand-off manifest names run T19; its views were written from run
  T19b's final data.
