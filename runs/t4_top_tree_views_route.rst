..
   ==========================================================================
   t4_top_tree_views_route.rst
   Top rebuilt on the slice of run S5
   ==========================================================================

###########################################################
Run T4: top on the slice of run S5, routed on tree views
###########################################################

1 Setup
=======

The top was rebuilt from synthesis with 4 threads on the slice of run S5:
synthesis, floorplan and placement on views of the placed slice, the tree
and both routing stages on views written from the slice's tree database
(``make top-tree-views``: clocks propagated, clock wires estimated on M5,
one session per corner), so that the top was routed while the slice was.
The final stage (``flow/rqs_top/final.tcl``) then times the routed top with
extraction on the views of the routed slice. Against run T3:

- the tree stage names its buffers ``NAME_driver`` (T3's netlist could not
  be read: buffer and net shared a name);
- the global route repairs hold to 10 ps (5 ps in T3);
- the scan outputs take a quarter period outside in ``func`` (half in T3):
  a chain that ends in a row-3 slice reaches its south pin over 500 um of
  spine, and the first global route of this run missed that budget by
  72.2 ps after repair. The ``func`` SDC and the scan port entry of
  ``signoff/rqs_top.toml`` changed together, and the top was taken again
  from placement.

2 Result to the global route
============================

The tree stage reported (SS, late arrival with the 5% derate, placement
estimate):

.. code-block:: text

   group                    registers       min      mean       max
   clk_spine_gates_0              852     528.7     535.8     541.7
   clk_spine_flops_0              444     536.6     547.8     571.9
   clk_spine_gates_1             1072     518.2     528.4     534.6
   clk_spine_flops_1              246     539.6     550.5     559.5
   clk_spine_gates_2             1243     525.7     539.5     558.3
   clk_spine_flops_2              247     536.7     544.7     562.7
   clk_spine_gates_3             1517     510.7     527.2     540.7
   clk_spine_flops_3              344     531.4     541.0     546.4
   clk_early_south                  1     323.6     323.6     323.6
   clk_early_4                    465     238.6     386.5     405.9
   taps                                   293.0 to 293.3 ps (spread 0.3 ps)
   slice insertion (tree view)            246.0 ps
   spine target                           541.8 ps

Global route: no overflow (15.6% of the resources used); after its repair
setup +2.0 ps at SS (``u_egress_head/dsp_valid[0]``), hold +5.7 ps at SS
and +6.5 ps at FF, on the tree views with global-route parasitics.

3 A trial hold ECO on run T3's database
=======================================

``flow/rqs_top/eco.tcl`` was tried on the routed database of run T3 with
the slice views of run S4: extraction, hold repair on the routed database
with the cells in place, and an incremental route of the nets whose pins
changed. Its findings:

- Removing the fill after parasitics were set stopped the repair with
  EST-0104 (inconsistent parasitics state): the fill now goes first.
- The repair found 5,356 hold violations and inserted 3,792 buffers at a
  10 ps margin; the incremental global route then reported congestion
  (GRT-0116) and was let through; the detailed router reported 275,905
  markers at 30% of its first iteration, and the trial was stopped. The
  stage stays outside the main chain (``make top-eco``).
- On run T3's worst hold path the extraction puts the early-branch launch
  at 118.8 ps and the spine capture at 363.0 ps, where the placement
  estimate with clock wires on M7 gives 259.4 and 544.3 ps; the data path
  takes 190 ps extracted against 334 ps estimated. The platform's layer RC
  overstates the top's long wires against the extraction rules by about
  a factor of two, so hold repaired on the estimate falls short on paths
  between the early branch and the balanced tree.

4 Detailed route and final views
================================

The router reached no marker in eight iterations, 1 h 44 min at 4 threads
(12.8 GB at most):

.. code-block:: text

   iteration   0      1      2    3   4   5   6   7
   markers  9,368  2,132  1,720   97   5   5   2   0

The final stage (``make top-gds -o top-route``: the route stage's stamp
predates the last change to ``flow/common/extraction.tcl``, whose only
effect on that stage is a report) timed the routed top with extraction on
the routed slice's views:

.. code-block:: text

   final: slow setup     61.5 ps  hold    -83.1 ps
   final: fast setup    348.5 ps  hold    -44.6 ps

The worst hold endpoints are the egress FIFO registers of dispatch port 4
(launched from the early branch's ``dsp_valid[4]``), the dispatch outputs
against their budget from the mean arrival, and scan inputs of spine
registers next to early-branch neighbours.

5 Sign-off
==========

``signoff run signoff/rqs_top.toml -j 10 --only`` every check but
coverage and mutants, which passed at this level on the same RTL and bench
in their own runs of this session (``make coverage``, ``make mutants``):

.. code-block:: text

   pass   lock, design, bench, size, equiv, rtl, parasitics, corners,
          placement, grid, routing, power, electrical, sdc, constrained,
          exceptions (several only failed on stale pending rows)
   open   structure (56 constant dispatch bits) and crossings (the spine
          ring node's qualified registers and its core-ready synchronizer)
          lacked entries; with them both pass (--only structure,crossings)
   open   gatesim: the slices' RTL assertions fire from random starts
          before reset (rqs_sched.sv:461 first)
   open   macros: the tree views' abstract differs from the routed
          slice's in 11 implant-layer obstructions
   open   clocks: 193.2 ps slew at TT on 69 early-branch clock pins
   open   slack: setup -82.3 ps (SS, 23 endpoints, scan_in[117] to
          u_slice7/scan_in[5]); hold -65.3 ps SS, -57.2 ps FF on about
          1,800 endpoints
   open   ir: 6.88% VDD, 7.64% VSS against 2.5%, at u_slice0
   open   lvs: 2,624 n-wells without a tap, 28 shorts at slice pins
   open   drc (251 of 1,254 windows): 2,263 V6.S.1-2-3 in the grid's
          M6-M7 via arrays, one V3.S.1 and one V4.S.1-2-3
   open   levels (the slice's run is OPEN), record (not recorded)

The top's ``rtl`` check passes, where the slice's fails on merged
register arrays: the spine has none.

6 Own measurements
==================

``make measure`` ran on the final data of runs S5 and T4. The flat
timing script's parasitics check failed: 318,918 loaded drivers of the flat
design got no parasitics, because the instance-wise SPEF does not match
the final netlists' names, so its slack figures are not usable. The
cross-partition hold script, on the same data, reported a worst of -3.3 ps
at SS over 5,714 slice-to-spine paths; it rests on the same unannotated
nets and is not used either.

7 Not done
==========

No hold ECO: the trial of section 3 did not route. A whole run of the top
with coverage and mutants in the same run was not made in this session.
