..
   ==========================================================================
   s6_slice_rtl_pairing_grid_pitch.rst
   Slice register words, requeue constants and denser M5
   ==========================================================================

###########################################################
Run S6: slice register pairing and M5 strap pitch
###########################################################

The changes of this trial were made and run in a work tree of their own
and are not in the flow or RTL of the commit that adds this record: the
top's run T7 was being built on the slice of run S5's flow at the same time,
and the trial did not reach a routed slice. They are a synthesis hook
(``flow/rqs_slice/canonicalize.tcl``), the outline held at run S5's width,
the run table's requeue entry without its two constant bits, the denser M5
straps and a second hold repair at global route, all described below. The
next slice run takes them up.

1 Cause
=======

Run S5 left two sign-off misses at the slice. The ``rtl`` check pairs the
registers of the final netlist with those of the RTL by name. Synthesis had
merged the write ports of every register array and widened its words
(``ring_occupied``, 32 words of 5 bits, became 2 words of 80 bits), so
1,431 RTL registers had no partner. The ``ir`` check found 0.58% of static
drop on VDD and 0.69% on VSS against the slice's 0.5%, worst at
``sram_clock_branch_3`` in the standard-cell rows at the SRAM row's top
edge.

2 Fix
=====

Synthesis maps the register arrays to flop words right after elaboration
(``flow/rqs_slice/canonicalize.tcl`` as ORFS's ``SYNTH_CANONICALIZE_TCL``:
``memory_collect`` and ``memory_map``), so each word keeps the RTL's name.
The rtl check was then run on a database of the synthesized netlist, put
at the configuration's final database path, because sign-off has no early
form of that check. It paired every register but one.

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 439 s
         fail macros: 4 of 627 macro inputs differ from the RTL:
         u_sched.g_class[3].u_sram.u_macro/wdata_in[1], ...
         note: 1 registers of the RTL have no partner: requeue_entry[1]

The preempted flag of a requeued entry was loaded as a constant 1 into a
flop without reset, which synthesis ties off. ``rqs_run_table`` now
registers bits 63 to 2 of the entry and drives bits 1 and 0 as constants
(specification, section 12). Bench and coverage pass at both levels, and
the slice's mutant draw is unchanged (28 of 30, 20 of 20 in control, the
same two survivors). The check then proved the synthesized slice equal to
the RTL, and so it did on this run's global-route database, with scan, the
clock trees and all repair buffers.

.. code-block:: text

   pass registers 6227 of 6227 registers' next states proved equal to the RTL
   pass macros    627 of 627 macro inputs proved equal to the RTL

The new synthesis gives 4,542.7 um2 of cells, which at 52% is one site
narrower than run S5's outline. The top is built on that outline's
abstract, so the floorplan now holds the width at 87.912 um. After the grid
stage, the die, all 1,231 pin and M6 reservation shapes are the same as
those of run S5's design as rebuilt for run T6.

The core M5 straps went from a 5.4 um to a 2.7 um pitch, and the extra
straps over each SRAM from 1.08 um to 0.9 um, a third of the new pitch. The
M6 straps, the supply pins and the M6 reservation are unchanged. OpenROAD's
own analysis (default activity, platform resistances, not sign-off's
model) was run on two global-route databases: one of run S5's netlist and
grid, as rebuilt for run T6, and the one of this run. With the old
grid it found the worst nodes where sign-off did, and the same VSS figure.

.. code-block:: text

   old grid  VDD 0.93%  PHY_EDGE_ROW_117_4_Left_625 (44.60, 32.13)
             VSS 0.69%  sram_clock_branch_3         (45.31, 32.40)
   new grid  VDD 0.41%  PHY_EDGE_ROW_117_4_Left_625 (44.60, 32.13)
             VSS 0.31%  sram_clock_branch_1         (10.10, 32.40)

These nodes are at the west end of the rows in the channels between the
class queues, just below the macros' top edge. The rows stop 0.5 um short
of a macro. With a 5.4 um pitch, the strap pair nearest that end lay over
the macro and crossed no rail, and the next one was 4.7 to 4.9 um away along
the rails. At 2.7 um the nearest crossing is 2.0 to 2.2 um away.

A first pass of the global route lost 10.3 ps of FF hold when the 390 hold
buffers were legalized and their nets routed again (-0.3 ps after repair).
A single 20 ps hold margin gave 7,908 hold buffers in all, 10.12% of the
cell area against the limit of under 10%, and was dropped. The route stage
now repairs hold a second time on the new routes (38 buffers).

3 Result
========

The table compares run S5 with this run. Figures marked (GR) are at global
route after repair, (est.) are OpenROAD's own drop analysis on the global
route databases described above.

.. list-table::
   :header-rows: 1

   * - Item
     - Run S5
     - Run S6
   * - RTL registers without a partner (rtl check)
     - 1,431 (final)
     - 0 (synthesized and global route)
   * - Cell area before scan (floorplan)
     - 4,550.8 um2
     - 4,542.7 um2, outline held at 87.912 x 131.760 um
   * - Global-route usage, overflow
     - 28.1%, 0
     - 29.0%, 0 (M3 49.2%, M5 17.6%)
   * - Routing resources on M3, M4, M5
     - 354,504, 270,629, 272,136
     - 338,350, 263,683, 252,894
   * - SS setup (GR)
     - +0.3 ps
     - -3.4 ps
   * - FF hold (GR)
     - +7.7 ps
     - +10.0 ps
   * - Hold buffers
     - 5.32% (final)
     - 5.61%, 4,113 cells (GR)
   * - Static drop VDD, VSS (est.)
     - 0.93%, 0.69%
     - 0.41%, 0.31%
   * - Static drop VDD, VSS (sign-off)
     - 0.58%, 0.69%
     - not reached

4 Detailed route and what was not checked
=========================================

The detailed router (4 threads) came down to one marker by its sixth
iteration and held it to the tenth, when the kernel stopped it for lack of
memory, 1 h 56 min in, at 21.1 GB and while another flow's sign-off proofs
ran beside it.

.. code-block:: text

   iteration   0      1      2    3   4   5  6  7  8  10
   markers 13,959  2,683  2,175  85  13  13  1  1  1   1

   violation type: Metal Spacing
       srcs: obstruction:  net:clk
       bbox = (88.5010, 66.4640) - (88.7760, 66.4960) on Layer M6

The last marker lies between the router's M6 wire at the ``clk`` pin on
the east edge and the reserved M6 track below it, 32 nm away. Every free
M6 track has a reserved neighbour, and ``clk`` carries the clock trunk's
double-spacing rule (64 nm on M6), which an M6 wire on that track cannot
meet. Run S5 routed the same pin without a marker. Taking the port net
off the rule would remove the conflict without moving the pin, but it was
not tried.

The routed database, GDS, views and the whole sign-off run were therefore
not reached. Not checked on this layout: ir, power, timing at the views
stage and in sign-off, routing, drc, lvs, gatesim, equiv, structure and
crossings. The rtl check ran on the synthesized and the global-route
netlists, and the mutant draw on the RTL. The top's mutant draw on the changed RTL was started and
stopped for lack of memory. The drop figures of this record are estimates.
