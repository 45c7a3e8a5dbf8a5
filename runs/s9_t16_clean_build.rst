..
   ==========================================================================
   s9_t16_clean_build.rst
   Runs S9 and T16: the first build from an empty build folder
   ==========================================================================

##############################################################
Runs S9 and T16: the first build from an empty build folder
##############################################################

1 What ran
==========

``make signoff`` started on a fresh machine at commit 37ba74d, in a clean
checkout with an empty build folder, at the pinned thread counts
(``SLICE_THREADS=8``, ``TOP_THREADS=8``). Run S9 is its slice, run T16 its
top. Two fixes were pulled into the same checkout while the slice was still
routing, each before the first stage that reads it, so that no stage ran
twice:

- commit 21a252e, the top's hold repair with the HB delay cells and the
  early branch at 340 ps (read first by the top's tree stage);
- commit c69a550, the views' SDC filter (read first by the slice's views
  stage).

Every stage of both levels therefore ran once, from an empty folder, on
the files of commit c69a550. The build is the first attempt at the clean
build of the closure work.

2 Run S9: the slice
===================

The slice ran from synthesis to its views in 80 minutes, 55 of them in
detailed routing (0 markers after the router's iterations).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS
     - Cells
   * - placement (ideal clocks)
     - +37.3 ps
     - -9.7 ps (before repair)
     - 34,823
   * - tree
     - +23.5 ps
     - +8.6 ps (SS)
     - 39,970
   * - global route, after repair
     - +4.4 ps
     - +10.0 ps (FF)
     -
   * - views, extracted
     - +22.3 ps
     - +6.7 ps (FF)
     -

The views stage gives a mean register latency of 221.4 ps on ``clk`` and
136.1 ps on ``ring_clk`` at SS (6,018 and 163 registers). Sign-off on the
layout, every check but bench, coverage and mutants (``signoff run
signoff/rqs_slice.toml -j 4 --only ...``, output folder
``build/signoff/slice_s9``), passed 24 checks. Its only failure was
``goals``, whose throughput figure only the bench measures. Setup was
+19.0 ps and hold +6.3 ps, power 40.6 mW. ``make slice-scan-flush-final``
passed on all 16 chains of the final netlist.

3 Run T16: the top, first attempt
=================================

The top's synthesis, floorplan and placement took 4 minutes, its tree
stage 2. The tree stage reported (placement estimates at SS):

.. code-block:: text

   cts: taps at 297.0 ps, slice insertion 250.6 ps, spine target 547.6 ps
   cts: ring taps at 266.5 ps, slice ring insertion 136.5 ps, spine ring target 403.0 ps
   cts: clk_early_4           465 registers at  347.8 ps, target  340.0 ps
   port_hold: clk slow top mean 487.9 ps over 6431 registers, reference 487.2 ps, flat mean 494.4 ps, offset 7.2 ps
   [INFO RSZ-0032] Inserted 792 hold buffers.

The eight ``clk`` taps lay within 0.3 ps (36.6 to 37.1 ps of transition),
the ``ring_clk`` taps within 2.5 ps (40.9 to 44.1 ps of transition, under
the 45 ps budget), and the early registers at 275.8 to 353.2 ps. Setup
after the tree was +9.7 ps at SS and hold +3.7 ps at FF.

With the HB delay cells free for hold repair, the tree stage put 792 hold
buffers in place of run T14's 2,673, and the global route stage ended in 7
minutes without overflow (26 extra iterations in the first route, four
hold buffers in its repair), where run T14's had been stopped after 86.
The congestion map shows the north end of the spine, where the early
outputs, their delay cells and the dispatch pins meet, as the only crowded
area.

Detailed routing then came down from 10,329 markers to 10 in 30
iterations, all but three in the north end of the spine, and stayed at 10
for the next three:

.. code-block:: text

   violation type: Rect Only
           srcs: net:clk_early_4
           bbox = (102.0180, 551.5110) - (102.0360, 551.5380) on Layer M2
   violation type: Rect Only
           srcs: net:clk_early_0
           bbox = (108.0120, 100.9320) - (108.0360, 100.9680) on Layer M4

Nine of the ten are Rect Only markers on the early line's nets, whose
double-width rule applied on every layer and so also to the short wires
that drop to the leaf drivers' pins. The route was stopped in its 34th
iteration. The rule now doubles the width on M6 and M7 only, where the
line runs (commit 142dbb0), and the top was built again from its tree
stage in the same build folder.

One figure of the global route stage is not understood yet. Its repair
ended with a setup miss of -386.5 ps at ``u_egress_head/pin_msg[34]`` at SS
on the global route estimate, while a fresh global route of the same
database read that endpoint at +297 ps, with its worst misses (up to -217.6
ps) on the internal paths into thirteen early registers of the dispatch
ports 5 and 6. The stage's estimate of the H-tree's wires, which do not
carry their double width in the global route's parasitics, put the spine's
mean clock arrival at 565.6 ps against 487.9 ps at the tree stage, which
makes the paths from the spine into the early registers look too long. The
closing ECO works on extracted parasitics, where these figures are decided.

4 Run T16b: the top again from its tree stage
=============================================

Run T16b is run T16 built again from its tree stage at commit 142dbb0, in
the same checkout and build folder (``make signoff``, every earlier stage
up to date). The tree stage reported the same taps, spine groups and
``ring_clk`` figures as run T16, and 723 hold buffers. The early branch
moved:

.. code-block:: text

   cts: clk_early_4           465 registers at  369.8 ps, target  340.0 ps
   cts: 68 delay buffers

with the early registers at 297.2 to 374.6 ps on the placement estimate,
one delay buffer fewer than in run T16 and about 22 ps later. A probe
session on the tree stage's database (not part of the flow) read the early
line's leaf drivers at 279.4 ps with the rule as built and at 238.8 ps
after giving the same nets the double width on every layer, so the
placement estimate does not take the rule's M7 width, where the line runs.
The routed branch should therefore come in well under the tree stage's
figure, with more hold delay to add on the outputs in the closing repair.
Only the routed figure decides the branch against its 360 ps limit.

The global route stage took 3 minutes and ended without overflow, with
303 hold buffers in its repair, setup +3.5 ps at SS and hold +6.2 ps at FF
on the global route estimate.

Detailed routing started from 11,106 markers and came down to 2 by its
19th iteration, where it stayed through the 38th (the router runs up to
64). Both are on M4 at (119.05, 562.67) to (119.15, 562.70) um, a short and
a spacing marker against VSS, in the north end of the spine:

.. code-block:: text

   violation type: Short
           srcs: net:VSS net:net13896
           bbox = (119.0480, 562.6680) - (119.1520, 562.6800) on Layer M4

A 3 um square around them overlaps 91 cells, among them 36 HB4xp67 delay
cells of the hold repair, 19 BUFx2, 15 scan flops (early output
registers of dispatch ports 5 and 6 and storage of port 7's dispatch
FIFO) and that FIFO's read multiplexer, the densest spot of the
congestion map. The route was still running when this record was written,
so the closing ECO, the final stage and sign-off of this build have not
run.

5 Run S9 sign-off with record
============================

The slice's whole sign-off run on run S9's layout, ``signoff run
signoff/rqs_slice.toml -j 4 --record --out build/signoff/rqs_slice`` in the
clean checkout at commit 12af9db (whose flow files build the same slice as
commit c69a550): SIGNOFF PASS, 28 checks passed in 30 minutes, with bench,
coverage and mutants. Setup +19.0 ps, hold +6.3 ps, power 40.6 mW, cell
area 5,511.5 um2 (``runs/signoff.csv``).

6 Run T17: the top again from its placement
===========================================

Run T17 is the top built again from its placement stage in the same build
folder, at commit b6cc089 and later (every earlier stage up to date).

- Placement (commit b6cc089): the egress fence is sized at 30% of its
  cells' area (18.8 um deep, was 12.5) and stands 6 um from the north
  edge (was 3). A density probe of the global route database (4 x 2.2 um
  bins, not part of the flow) still found 90 to 111% in some bins at the
  north end, now beside the pins of dispatch ports in the outer columns;
  the fence's middle stays nearly empty.
- Tree stage: ``clk`` taps 0.3 ps apart (291.6 to 292.0 ps, 36.6 to 36.9 ps
  of transition), ``ring_clk`` taps 3.4 ps apart (263.1 to 266.5 ps, 40.9
  to 44.7 ps), early registers at 296.3 to 371.2 ps on the placement
  estimate (the estimate that section 4 found too slow), 745 hold buffers.
- Global route: 2 minutes, no overflow, 368 hold buffers; setup +5.5 ps at
  SS, hold +8.5 ps at FF on the estimate.
- Detailed route (commit e71ea08, capped at 25 iterations): 9,736 markers,
  then 0 at the 7th iteration, in about 45 minutes. Extracted: setup -9.6
  ps at SS at ``ing_ready``, hold -0.7 ps at FF.
- ECO, first pass: setup -23.0 ps at SS before repair (the port budgets'
  reference at the extracted mean), two cells resized and 53 hold buffers;
  after its route (0 markers, 37 minutes) setup +26.7 ps at SS and hold
  +4.0 ps at FF. The stage failed on five slice outputs over their 4 fF
  limit: ``stl_out_valid`` of slices 3 to 7 at 5.3 to 6.6 fF, each driving
  10 to 15 um of wire to its one buffer in the spine.
- ECO, second pass (commits after e71ea08): those buffers are moved to the
  free sites nearest their slice pins before the hold repair. The pass
  placed cleanly and was in its detailed route when this record was
  written; the final stage, GDS, the top's sign-off, ``make measure`` and
  the hand-off of this build have not run.

7 Open after these runs
=======================

- The top of the clean build: the ECO's second pass, then the final
  stage, GDS, the top's whole sign-off with ``--record``, ``make measure``,
  the top's scan flush and the hand-off. The north end of the spine is
  still the densest area (section 6).
- The early branch's placement estimate (section 4), which the tree
  stage's balance relies on. The routed figure decides the branch.
- The dispatch outputs' setup counted from the ``clk`` pin, which cannot
  be met together with their hold against the mean clock arrival at the
  built trees' mean (specification, section 9.2).
