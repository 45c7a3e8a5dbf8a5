..
   ==========================================================================
   s5_slice_grid_scan_enable_route.rst
   Slice rebuilt on the first sign-off run's findings
   ==========================================================================

###########################################################
Run S5: slice grid, scan enable tree, clock rule, routing
###########################################################

1 Setup
=======

The slice was rebuilt from synthesis with 10 threads on the findings of its
first whole sign-off run (run S4), RTL of commit d388d05 (the receive
FIFO's assertion guard; the synthesized netlist is identical to that of
0bd536f byte for byte). The changes, each with the finding it answers:

- Power grid (``ir``, 1.51% against 0.5% at the class SRAMs): each SRAM
  draws 7.7 mW (4.4 mW the method table) of the slice's 40.6 mW, and met
  only one or two 0.12 um M5 straps of each net. The grid stage now adds
  M5 straps over each macro at 1.08 um (44 straps, 2,046 M4-M5 vias) and a
  second M6 pair of each net per 5.376 um period over the SRAM row.
- M5-M6 strap vias (``drc``, 458 V5.S.1-2-3 markers): two cuts on each of
  two adjacent M6 tracks stood 32 nm apart across the tracks. The first
  track of a pair now takes two cuts at the strap's edges, the second one
  centred cut, 34.5 nm from them diagonally.
- Input buffers on ``enq_valid`` and ``scan_en`` (``electrical``).
- Scan enable (``slack``, -16.1 ps on one scan enable pin): timing-driven
  global placement left the 6,280 scan enable loads on a chain of 241
  buffers 13 deep, which put the last pin 2.25 ns behind the port at the
  placement estimate. The place stage removes that chain and builds a
  balanced tree of 546 buffers in three levels (``flow/common/fanout.tcl``).
  In a trial on the stitched database (ideal clocks) the last pin came
  0.42 ns after the port at the placement and global-route estimates.
- Clock rule (``drc``, 377 M4.W.3, 127 M5.W.3, 142 M4.AUX.3): ASAP7 forbids
  a wire width that is an even multiple of the minimum, so the trunk rule
  keeps double spacing at the default width.
- Setup margin at the tree stage 15 ps (5 ps in run S4).
- Detailed route: up to 20 search-and-repair iterations (3 in run S4).
- Extraction of the routed slice for its views sits in one procedure
  (``flow/common/extraction.tcl``). A first version of it also gave the cut
  layers the platform's via resistances, on the reading that run S4's
  views (mean clock arrival 164.5 ps) fell short of sign-off's 233.6 ps;
  but sign-off's figure is the largest latency, not the mean, and the
  routed slice of this run read a mean of 173.5 ps at SS with and without
  the via resistances, so that step was taken out again.

2 Result to the global route
============================

.. code-block:: text

   placement (ideal clocks, SS)       setup WNS +20.9 ps
   tree stage, after repair           SS setup +19.8 ps, hold +11.1 ps
                                      FF hold +8.1 ps
   SRAM early branch                  38.8 ps ahead of the mean flop arrival
   global route, before repair        SS setup -9.9 ps, FF hold +2.1 ps
   global route, after repair         SS setup +0.3 ps, hold +11.6 ps
                                      FF hold +7.7 ps
   global route overflow              0 (28.1% of the resources used)

A first pass of this run, with the input buffers but without the new scan
enable tree, read -223.6 ps at SS on the global route, every failing
endpoint a scan enable pin (setup TNS -62.9 ns), and -27.4 ps after repair.
That pass was stopped and the place stage changed as above.

3 Detailed route
================

The router reached no marker after eleven iterations, in 1 h 59 min at
10 threads (14.8 GB at most); run S4 stopped after four with 984.

.. code-block:: text

   iteration   0      1      2     3   4   5   6   7   8   9  10
   markers 12,588  2,035  1,667   46   3   3   1   1   1   1   0

After iteration 2 the markers were mostly end-of-line keep-out on M2 (735)
and spacing on M3 (220); none was of the kind that the double-width rule
caused in run S4.

4 Sign-off
==========

The whole sign-off run on this layout (``signoff run signoff/rqs_slice.toml
-j 8 --record``, which wrote ``runs/signoff.csv``) gave:

.. code-block:: text

   setup slack      +9.9 ps  func SS      (shift SS +3,613.8 ps)
   hold slack       +3.1 ps  func/shift FF, +14.6 ps SS
   clock latency    232.5 ps, skew 47.8 ps, clock slew 27.2 ps
   power            40.6 mW (macros 35.2 mW)
   static IR drop   0.58% VDD, 0.69% VSS (4.8 mV), at sram_clock_branch_3
   router markers   0, wire length 208,131 um
   cells            35,597 synthesized, 39,877 placed

Every check passed except two, besides the pending rows that this run
showed to be stale (gatesim, routing, drc, lvs, slack, electrical, record):

- ``ir``: 0.58% and 0.69% against 0.5%. The worst node is no longer at an
  SRAM (1.51% there in run S4) but in the standard-cell rows along the SRAM
  row's top edge, where the rails reach the core straps only every 5.4 um.
  The analysis counts each regfile at 7.7 mW (its Liberty power plus the
  3.0 mW that the locked limits add), where the requirements state 3 mW
  per 1R1W macro. Next: core M5 straps at half the pitch.
- ``rtl``: the check pairs registers by name, and synthesis merges the
  words of register arrays (``ring_occupied``, 32 words of 5 bits, becomes
  2 words of 80 bits) and turns registers with a constant input into
  constants (``dsp_msg[1..7]``): 1,431 RTL registers have no partner, and
  the random cycles differ on 7 of 168 outputs, 3,144 of 5,559 register
  next states and 350 of 627 macro inputs. ``equiv`` proves the final
  netlist equal to the synthesized one.

The pending list was brought in line with this run.
