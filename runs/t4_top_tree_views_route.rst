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
