..
   ==========================================================================
   integration.rst
   Rockfowl-RQS integration notes and slice budgets
   ==========================================================================

#################################
Rockfowl-RQS integration notes
#################################

1 Block
=======

Rockfowl-RQS is delivered as the hard block ``rqs_top``, which contains the
spine logic and eight placements of the hardened slice ``rqs_slice``. The
slice is built once and placed in two columns around a 36 um spine. The
left column (``u_slice0`` to ``u_slice3``) is placed R0 and the right column
(``u_slice4`` to ``u_slice7``) MY, so that every slice interface faces the
spine. Slices k and k+4 form one row and are partners. The function, the
floorplan and the clocking are given in the Rockfowl-RQS specification, and
the ports, messages and registers in the Rockfowl-RQS interface.

The placement of run T13 is given below, in um, with the origin at the
lower left corner of the die.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Item
     - Orientation
     - Origin (x, y)
     - Size
   * - ``rqs_top`` die
     - R0
     - 0, 0
     - 217.552 x 567.360
   * - ``u_slice0``, ``u_slice1``, ``u_slice2``, ``u_slice3``
     - R0
     - 2.016, 6.000 / 146.880 / 287.712 / 428.544
     - 88.776 x 132.840
   * - ``u_slice4``, ``u_slice5``, ``u_slice6``, ``u_slice7``
     - MY
     - 126.816, 6.000 / 146.880 / 287.712 / 428.544
     - 88.776 x 132.840
   * - Spine
     -
     - 90.792 to 126.816 in x
     - 36.024 wide

The top is instantiated as one cell with the ports of the Rockfowl-RQS
interface (section 1.1). Its netlist has no parameters. The design is not
signed off (section 8).

2 Power
=======

The block is supplied on M9 and M8. The top's mesh is a 1.6 um strap pair of
each net at a 10.8 um pitch on both layers, and the chip's bumps land on the
M9 straps, which are the block's supply pins. M7 straps in VDD and VSS pairs
carry the supply down to the slices, nine pairs over each slice with one
near its centre, and two pairs in the spine clear of the clock trunk.

Each slice has its supply pins on M6. A pin is a pair of adjacent M6 tracks
64 nm apart that spans the full width of the slice, 32 pairs per net. The
pairs repeat every 5.376 um (84 M6 tracks), VDD on tracks 1 and 2 and VSS on
tracks 4 and 5 of each period, with a second pair of each net in every
period over the SRAM row. The top joins every pair to every M7 strap above
it with three V6 cuts on the lower track and four on the upper one, because
cuts on both tracks at the usual pitch break the V6 spacing rule.

The static drop limit of 3% per rail is shared between the levels, since
their drops add (Rockfowl-RQS specification, section 10). The share and the
figures of the last runs are given below. The top's figure is the worst drop
at any slice's supply pins and is read from the top's drop analysis by the
budget measurement.

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Level
     - Share
     - Figure
   * - Slice, from its M6 pins to its cells
     - 0.5%
     - 0.33% (S7 sign-off)
   * - Top, from the bumps to the slice pins
     - 2.5%
     - VDD 0.72% to 2.00%, VSS 0.91% to 1.77% at the eight slices
       (T13 sign-off, budget measurement)
   * - Total
     - 3.0%
     - at most 2.33% on VDD (S7 and T13 sign-off)

The drop analysis counts 3 mW for each ``fakeregfile_128x64`` and 2 mW for
each ``fakeram7_256x32``. The slice draws 40.6 mW (S7 sign-off), most of it
in its five SRAMs.

3 Clocks
========

The block has two clocks, ``clk`` (1,176 ps) and ``ring_clk`` (5 ns), which
are asynchronous to each other. Both enter on the south edge of the die, and
each is distributed by a scripted H-tree on M7 and M6 from its own pin to
one tap at every slice (Rockfowl-RQS specification, section 9.1). The clock
pins of the slice are listed below, with what the top must deliver at them
at SS and what it delivered in run T23.

.. list-table::
   :header-rows: 1
   :widths: 14 22 20 22 22

   * - Pin
     - Layer and place
     - Budget at SS
     - Delivered (T23 measure)
     - Status
   * - ``clk``
     - M6, spine-facing edge, y 66.512 um
     - arrival at most 330 ps, spread 20 ps, transition 45 ps
     - arrival at most 275.2 ps, spread 3.2 ps, transition at most
       19.9 ps
     - met
   * - ``ring_clk``
     - M5, south edge, x 79.740 um (R0)
     - spread 20 ps, transition 45 ps
     - spread 2.9 ps, transition at most 23.1 ps
     - met

The arrival is the late arrival at the pin from the edge at the top's
``clk`` pin, with the 5% derate. The spread and the transition are taken at
the loads of the slice's clock net next to the pin, so they include the
slice's own wire from the pin. Over both levels, the insertion and skew at
SS are 512.9 ps and 72.4 ps on ``clk``, over every register but the
slices' SRAM clock pins, and 370.4 ps and 21.4 ps on ``ring_clk`` (T23
measure), within the limits of the specification.

The slice's own insertion at SS is given in its timing view as the
``max_clock_tree_path`` of ``clk`` (250.6 ps rise in the views of run S11),
and the views stage reports the register count and mean arrival of each
clock (``rqs_slice_<corner>_clocks.txt``). The mean arrival of the S11
views at SS is 222.4 ps on ``clk`` and 136.1 ps on ``ring_clk``.

The top balances its spine registers to the mean tap arrival plus the
view's ``max_clock_tree_path``, and its ``ring_clk`` registers to the mean
``ring_clk`` tap arrival plus the middle of the view's earliest and latest
``ring_clk`` clock tree paths. A new slice build must therefore be followed
by a new top clock tree. The SRAM clock pins inside the slice are on a
planned early branch of about 44 ps (T13 measure), which does not count as
skew. Every spine register, the output port registers included, is on the
balanced tree.

4 Resets
========

Both resets are active low and asynchronous at the top pins. The spine
synchronizes each in its own domain with two flops and distributes it to
the slices, whose ``rst_n`` and ``ring_rst_n`` pins are synchronous and
registered behind the pin. Every reset inside the block is synchronous, so
the clocks must run while a reset is low. The sequencing is given below
(Rockfowl-RQS interface, sections 7.1 and 7.2).

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Item
     - ``rst_n`` (core)
     - ``ring_rst_n`` (ring)
   * - Low for at least
     - 16 ``clk`` cycles, clock running
     - 8 ``ring_clk`` cycles, clock running
   * - After the rising edge
     - ``ing_ready`` and ``cpl_ready`` rise within 300 cycles, when every
       method table walk has ended. A word offered in the first cycle in
       which they are high is taken
     - every node leaves reset 4 cycles later (5 in the longer case). From
       the fifth (sixth) cycle every word is taken, and claimed accesses are
       answered busy for four more cycles
   * - Alone, clears
     - queues, run tables, preempt records, counters and configuration,
       then walks every method table to 0x0000_0400
     - the control state of the ring nodes only. Core state, configuration
       and counters stay
   * - Effect on the other domain
     - ring frames pass and are answered, accesses to a node in core reset
       or in its walk are answered busy
     - none. An access caught by the reset is performed once or not at all

Each reset acts on its own domain alone, and no order between the two
resets is required by the specifications. A core reset
abandons every call dispatched before it, and call ids restart at 0, so the
host must not complete such calls (Rockfowl-RQS specification, section 6).
No port takes a transfer while the logic behind it is in reset.

5 Port groups and budgets
=========================

5.1 Shares of the period
------------------------

Every slice port except the clocks and ``scan_en`` is registered on both
sides of the boundary, so each boundary path is flop, pin, wire, pin, flop.
The period of the port's clock is shared out in the same way on every edge,
so one set of budgets holds in R0 and MY alike (Rockfowl-RQS specification,
section 9.4). Each share counts from the mean clock arrival at the slice's
own flops. The shares per port group are given below, with the protocol of
each group.

.. list-table::
   :header-rows: 1
   :widths: 14 28 10 12 12 24

   * - Group
     - Ports
     - Clock
     - Inside
     - Outside
     - Protocol
   * - Enqueue
     - ``enq_valid``, ``enq_desc``, ``enq_ready``
     - ``clk``
     - 470.4 ps
     - 705.6 ps
     - registered valid/ready (Rockfowl-RQS interface, section 3.2)
   * - Completion
     - ``cpl_valid``, ``cpl_msg``, ``cpl_ready``
     - ``clk``
     - 470.4 ps
     - 705.6 ps
     - registered valid/ready (Rockfowl-RQS interface, section 3.2)
   * - Dispatch
     - ``dsp_valid``, ``dsp_msg``, ``dsp_ready``
     - ``clk``
     - 470.4 ps
     - 705.6 ps
     - registered valid/ready (Rockfowl-RQS interface, section 3.2)
   * - Partner link
     - ``stl_in_*``, ``stl_out_*``
     - ``clk``
     - 470.4 ps
     - 235.2 ps crossing, 470.4 ps in the partner
     - pulses without flow control (Rockfowl-RQS interface, section 3.3)
   * - Ring
     - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 2,000 ps
     - 3,000 ps, of which 1,000 ps for a crossing between two slices
     - frames (Rockfowl-RQS interface, section 4)
   * - Resets
     - ``rst_n``, ``ring_rst_n``
     - own clock
     - 40%
     - 60%
     - Rockfowl-RQS interface, section 7
   * - Scan enable
     - ``scan_en``
     - ``clk``
     - 1,058.4 ps
     - 117.6 ps
     - held low in ``func``
   * - Scan chains
     - ``scan_in``, ``scan_out``
     - chain 15 ``ring_clk``, others ``clk``
     - 40%
     - 60%
     - shift at 100 MHz, 6,000 ps outside

5.2 Pins
--------

The electrical budgets at the slice pins are given below. The input
transition limit comes from the slice view, whose input arcs are taken at
an ideal slew, so every data input carries a ``max_transition`` of 60 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Budget
     - Meaning
   * - Data input transition
     - 60 ps
     - worst slew at any data input pin, every corner
   * - Clock pin transition
     - 45 ps
     - ``clk`` and ``ring_clk``. The worst on ``clk`` was 35 ps at SS in
       run T13, and 10 ps are kept as margin
   * - Output load
     - 4.0 fF
     - pins and wire of the top on each output

5.3 Budget SDC
--------------

The budgets are written as plain SDC, one file per mode
(``constraints/rqs_slice_budget_func.sdc`` and
``constraints/rqs_slice_budget_shift.sdc``), for use beside the slice views.
They source no other file. Because a port has no clock tree, each input delay adds
the slice's mean flop arrival to the outside share and each output delay
takes it off the outside share, with minimum delays equal to that arrival
and its negative. The files take 222.4 ps on ``clk`` and 136.1 ps on
``ring_clk`` from the views of run S11. A new slice build changes these two
figures. The slice of run S7 timed with the functional budget SDC of its
own figures in OpenSTA at SS read setup +13.4 ps and hold +22.9 ps.

Hold across the boundary is not budgeted. It is checked in the flat timing
of both levels, and it must be met at SS and FF with 5% on-chip variation.

5.4 Delivered figures
---------------------

``make measure-budgets`` (part of ``make measure``) measures each budget
that the final data can show, at every instance and at SS. Pin
transitions, loads and tap arrivals are read on the top with the slice's
timing view, where every slice pin is a cell pin. Shares are read on the
flat design of both levels. Each share is taken from the last cell inside
the slice to the first cell outside, so the slice's own wire from the pin
to that cell counts against the top.

Every budget is met at all eight instances on the final data of runs S11
and T23. The figures are given below, the worst of the eight instances for each
row, and the clock pins are given in section 3.

.. list-table::
   :header-rows: 1
   :widths: 40 16 26 18

   * - Budget
     - Limit
     - Worst delivered (T23 measure)
     - Status
   * - Outside shares of the port groups, the partner and ring crossings
       included
     - section 5.1
     - within the limit
     - met
   * - Data input transition
     - 60 ps
     - within the limit
     - met
   * - Output load
     - 4.0 fF
     - 3.68 fF at SS (``u_slice7/ring_out_data[20]``); 3.999 fF at FF
       (``u_slice5/dsp_msg[24]``) by the closing ECO's count, which
       equals sign-off's
     - met
   * - Top static drop at the slice supply pins
     - 2.5%
     - 2.00% (T23 sign-off)
     - met

``scan_en`` and the scan chains are not measured. In ``func`` ``scan_en``
is held at 0 and the scan inputs come from the top's pins, and the shift
mode is not part of the measurement.

6 Floorplan interface
=====================

The slice's pins are on the spine-facing long edge, except the ring and
its clock and reset, which use the short edges. The pin places of the
abstract of run S7 are given below in the slice's own frame, in um. In MY the x coordinate becomes 88.776 less x, so every
spine-facing pin lies on the west edge of the right column's slices, and y
is unchanged, which puts each ``stl_out_entry`` bit across the spine from
the partner's ``stl_in_entry`` bit.

.. list-table::
   :header-rows: 1
   :widths: 30 10 22 19 19

   * - Pins, south to north
     - Layer
     - y
     - x in R0
     - x in MY
   * - ``enq_valid``, ``enq_desc``, ``enq_ready``
     - M4
     - 0.492 to 24.588
     - 88.536 to 88.776
     - 0 to 0.240
   * - ``rst_n``, ``scan_en``
     - M4
     - 25.980, 26.316
     - 88.536 to 88.776
     - 0 to 0.240
   * - ``cpl_valid``, ``cpl_msg``, ``cpl_ready``
     - M4
     - 27.708 to 41.820
     - 88.536 to 88.776
     - 0 to 0.240
   * - ``scan_in``
     - M4
     - 43.164 to 48.732
     - 88.536 to 88.776
     - 0 to 0.240
   * - ``stl_out_*`` and ``stl_in_*``, bit by bit
     - M4
     - 50.124 to 99.468
     - 88.536 to 88.776
     - 0 to 0.240
   * - ``clk``
     - M6
     - 66.512
     - 88.536 to 88.776
     - 0 to 0.240
   * - ``scan_out``
     - M4
     - 100.860 to 106.428
     - 88.536 to 88.776
     - 0 to 0.240
   * - ``dsp_valid``, ``dsp_msg``, ``dsp_ready``
     - M4
     - 107.772 to 131.916
     - 88.536 to 88.776
     - 0 to 0.240
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``
     - M5
     - 0.120 (south edge)
     - 79.740 to 84.780
     - 3.996 to 9.036
   * - ``ring_out_*``
     - M5
     - 132.720 (north edge)
     - 79.740 to 84.492
     - 4.284 to 9.036

The slice routes M2 to M6. It leaves every third M6 track free over its
whole area, the tracks centred at 0.016 + 0.192 k um in its frame, for the
top's clock branches, and its abstract blocks M1 to M5 and the other M6
tracks. The top routes signals up to M7 and keeps M8 and M9 for the
supply. The plain channels between the rows are 8.0 um wide (run T2).

7 Hand-off views
================

7.1 View set
------------

The views handed over for each level are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Views
   * - ``rqs_slice``
     - LEF abstract, Liberty at SS, TT and FF with derated input checks,
       a min Liberty view of each corner for hold (``rqs_slice_<corner>_min.lib``),
       Verilog netlist, SPEF per corner, SDC by mode (the budget SDCs of
       section 5.3), GDS
   * - ``rqs_top``
     - GDS with the slices placed and the SRAM macros as black boxes, LEF
       abstract, Verilog netlist, SPEF per corner, SDC by mode

7.2 Reading the views
---------------------

``make handoff`` writes the views of both levels into ``build/handoff/``
from each level's final data, without running the flow, and generates a
manifest of every file with its size and SHA-256 (``runs/handoff_manifest.rst``
for the last one written). The slice's SDC files are written per corner,
because the port budgets count from the register nearest the mean clock
arrival at that corner, and each Liberty file goes with the SDC of its
corner. They leave out ``set_driving_cell``, since the top's repeaters drive
the slice pins. The abstract keeps every third M6 track open for the top's
clock branches and gives the pins in the slice's R0 frame. The top's views
are the GDS with the eight slice layouts placed in it (four mirrored), an
abstract of the whole block, the netlist, SPEF at the slow and fast corners
and SDC for the ``func`` and ``shift`` modes. The kit has no layout for the
SRAM macros, so the 40 SRAM cells stay empty black boxes in both GDS files.
The ASAP7 extraction rules hold one process corner, so the SPEF of every
corner contains the same values. Every SDC is plain SDC with numbers and
reads in a fresh session with the views and the kit's libraries alone.
``make handoff-test`` checks that such a session reproduces the final
stages' worst setup and hold slack within 1 ps, and ``make handoff-bad``
shows it fail on a moved Liberty arc and on a changed SPEF value.

On the data of runs S7 and T13 the slice's six figures and the top's hold
figures agreed within 0.04 ps, and the top's setup did not: run T13's
final stage was timed with the func SDC before the scan inputs' setup
exception, which the views carry. The views of the slice written before
commit 2a20300 do not carry the clock pin transition of the budget.

7.3 Limits of the views
-----------------------

The limits of the views are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Limit
     - Effect
   * - The SRAMs have timing views at the typical corner only
     - Every path through an SRAM is an estimate, timed with a 10% derate
   * - The PDK has no layout of the SRAMs
     - Both GDS files carry the SRAM macros as black boxes, so DRC and LVS
       of the SRAMs and of their surroundings are incomplete
   * - The slice's Liberty input arcs are scalars taken at an ideal slew
     - The 60 ps ``max_transition`` of every data input must be met, and
       where flat timing and the view differ the flat figures stand
   * - The main Liberty view's clock-to-output tables follow the slice's
       latest paths at the SDC's output load
     - Read alone, they hide hold misses on the slice-to-spine paths (up to
       41 ps at SS, run T17). Read the min view of the same corner with
       ``read_liberty -min`` beside it
   * - An output that is also read inside the slice carries that load as
       its pin capacitance (3.46 fF on ``stl_out_valid``)
     - Its max_capacitance is the 4 fF budget plus that capacitance, so the
       budget applies to the top's net alone
   * - The timer does not hold members of a Liberty bus to their
       max_capacitance
     - The 4 fF load budget of the bus outputs (``dsp_msg``, ``scan_out``,
       ``ring_out_data`` and the others) is checked by the budget
       measurement and met by the top's ECO, not by the timer's limit check
   * - Two hold arcs of ``scan_en`` to ``ring_clk`` keep the model's value
     - Those arcs lack the slice's 5% on-chip variation
   * - The budget SDCs hold the mean flop arrival of the views of run S11
     - They must be brought up to the clock report of any new slice build

8 Open items
============

The items that are still open are listed below with their figure and the
run that made it. Flat setup and hold of both levels at SS and FF, both
clocks' insertion, skew and tap spread, the clock pin transitions, the
H-tree's layers and every slice budget pass on runs S11 and T23, and the
hand-off views reproduce the final stages' slack within 0.05 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 38 22

   * - Item
     - Figure
     - Run
   * - Slice output loads at FF: the budget measurement counts at SS only
     - 3.68 fF at SS by the measurement; 3.999 fF at FF
       (``u_slice5/dsp_msg[24]``) by the closing ECO's count, which equals
       sign-off's
     - T23 measure; the ECO's count on T23's final parasitics
   * - Release run as one ``make signoff`` call from an empty build
       folder at one commit
     - every stage built by ``make`` from an empty build folder and both
       levels in SIGNOFF PASS with ``--release``, but the parts run one by
       one and the top's ECO onward built twice
     - S11, T23
