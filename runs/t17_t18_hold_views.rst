..
   ==========================================================================
   t17_t18_hold_views.rst
   Runs T17, T17b and T18: the slice views' hold and load figures
   ==========================================================================

##################################################################
Runs T17, T17b and T18: the slice views' hold and load figures
##################################################################

1 What ran
==========

Run T17 is the top of the clean build (runs S9 and T16, record
``s9_t16_clean_build.rst``) built again from its placement, at commit
a890599. Its closing ECO ended in its second pass, and the final stage,
GDS, ``make measure``, the top's scan flush and the hand-off ran on it in
the clean checkout. Its whole sign-off run was stopped in its DRC step
once its other checks had shown the causes below.

Two causes came out of it, both in the slice's timing views, not in the
top's layout:

- the view's clock-to-output tables follow the slice's latest paths, and
  the top reads them for hold too (section 3);
- the view holds an output's load to 4 fF including the output's own pin
  capacitance (section 4).

Run T17b is T17's routed top with the closing ECO run again on the slice's
new min views, in a copy of the build folder at commit 1ba7a7e, to see
what the first fix gains. Run T18 is the clean build's top from its tree
stage on, with both fixes, at commit 5165888 and later.

2 Run T17
=========

The ECO's second pass moved the five buffers beside their slice pins,
added 53 hold buffers and routed 121 nets again in 43 minutes to 0 markers
(19 iterations; 6 markers stood from the 4th to the 17th). Its own
extraction and the final stage read:

.. code-block:: text

   eco: after repair   slow setup     26.9 ps  hold     25.7 ps
   eco: after repair   fast setup    196.3 ps  hold      4.0 ps
   final: slow setup     26.9 ps  hold     25.7 ps
   final: fast setup    196.3 ps  hold      4.0 ps

``make top-scan-flush-final`` passed on all 16 chains, and ``make handoff
SLICE_RUN=S9 TOP_RUN=T17`` wrote every view. ``make measure`` gave:

.. list-table::
   :header-rows: 1

   * - Measurement
     - Result
     - Limit
   * - flat setup, func, SS and FF
     - +21.2 ps, +200.5 ps
     - 0
   * - flat hold, func and shift, SS
     - -5.9 ps, 21 endpoints (miss)
     - 0
   * - flat hold, func and shift, FF
     - -8.2 ps, 42 endpoints (miss)
     - 0
   * - insertion, skew, tap spread (clk, SS)
     - 531.1 ps, 68.7 ps, 4.3 ps
     - 595, 100, 20 ps
   * - ``ring_clk`` insertion, skew, tap spread (SS)
     - 391.5 ps, 31.2 ps, 8.6 ps
     - 595, 100, 20 ps
   * - clock pin transition (worst tap, SS)
     - 44.9 ps
     - 45 ps
   * - early branch (466 registers, SS)
     - 293.7 to 369.2 ps (miss)
     - 360 ps
   * - early outputs' setup from the ``clk`` pin, hold against the mean
     - -442.4 ps (listed miss), +49.0 ps
     - 0
   * - cross-partition hold, SS and FF
     - -5.9 ps, -8.2 ps (miss, slice to spine)
     - 0
   * - output load at the slice pins
     - up to 4.82 fF (miss, ``stl_out_valid``)
     - 4 fF
   * - hold buffers, slice and top
     - 5.52%, 3.18%
     - 10%
   * - SLVT share, slice and top
     - 11.68%, 10.48%
     - 28%

Sign-off (``signoff run signoff/rqs_top.toml -j 8 --record``) passed every
check that finished, 24 of them with bench, coverage, gatesim and mutants,
except ``electrical``:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 91 s
           fail capacitance/func/SS: 1 pins over; worst u_slice0/stl_out_valid 4.817 fF (at most 4)

The run was stopped in ``drc``, so it has no verdict.

3 Cause: the view's clock-to-output for hold
============================================

Every flat hold miss was a path from ``u_slice6``'s dispatch outputs into
the spine's dispatch FIFO, which the top alone passed by 41 ps:

.. code-block:: text

   flat, SS      u_slice6/u_dispatch/dsp_msg[15] -> gen_dispatch[6].u_dsp_fifo/storage[2][8]   -5.9 ps
                 slice clk pin about 250 ps, dsp_msg[15] at the pin 518.4 ps
   top, SS       u_slice6/clk 256.1 ps, arc u_slice6/dsp_msg[15] 309.2 ps, at the pin 565.5 ps  +41.2 ps

The slice's view gives each output one clock-to-output table. A probe on
run S9's slice at SS without derates read ``dsp_msg[15]`` falling at
292.0 ps on its latest path and 275.8 ps on its earliest, both at 0.72 fF,
where the view's table gives 314.7 ps. Over all 354 tables the view lies
near the latest path with the SDC's 4 fF output load added to the table's
load, within 1 to 20 ps either way. The top takes that one table for hold
too, less its 5% early derate, so it saw the output about 40 ps later than
flat timing did. The capture registers of the dispatch FIFO sit on the
spine's capture leaf, 108 ps after the slice's launch register, so these
paths live on hold buffers that the top's repair did not add.

Fix (commit 1ba7a7e): the slice writes a min view of each corner, the same
model with every clock-to-output table taken from the earliest path at
each load of the table, without the SDC's load or derates
(``flow/rqs_slice/min_views.tcl``, report ``min_view_<corner>.rpt``; the
largest shift is -60.3 ps at SS on ``ring_out_data[29]``). The top's ECO
and final stages read it with ``read_liberty -min``. On run T17's final
data the top then reads +3.8 ps at SS and -0.9 ps at FF on the path above,
where flat timing reads -5.9 and -8.2 ps. The rest of the gap is the
slice's clock pin: the view takes the 45 ps budget as the pin's transition
where the top delivered 31.7 ps, and the pin's capacitance in the view
differs from the slice's own clock net. The ECO's 10 ps hold margin covers
it.

The stage stopped twice on its own checks while it was written: once on
output pins whose load indices differ from one another (FLW-0088), and
once on 2,464 tables whose values came out flat at loads under 4 fF
(FLW-0089), because the SDC's ``set_load`` stayed in force under a smaller
one. The session now reads the SDC without that line.

4 Cause: the output load limit
==============================

``stl_out_valid`` is also read inside the slice, so the model gives it
3.46 fF of pin capacitance, and the timer adds the pin's own capacitance
to the load held to the view's 4 fF limit. At ``u_slice0`` the top's net
had 1.35 fF (a BUFx3 and 0.75 fF of wire), well inside the budget, but the
limit saw 4.8 fF. The flow's own check and the ECO's buffer moves saw the
violators by the same rule, and could not have met it with any buffer.

Fix (commit 5165888): each output's max_capacitance in the view is the 4
fF budget plus its own pin capacitance. The budget measurement takes the
pin's own capacitance off the net's load too (commit cd511b8). The view
file changes, so the top's stages from the tree on run again (run T18).

5 Run T17b: the ECO on the min views
====================================

Run T17b ran ``make top-gds`` in a second checkout at commit 1ba7a7e with
a copy of the clean build's folder, so only the ECO, final and GDS stages
ran. With the min views read for min delays, the ECO saw hold where flat
timing had put it, repaired 187 endpoints at its 10 ps margin with 95 hold
buffers, and routed 205 nets again in 44 minutes to 0 markers:

.. code-block:: text

   eco: before repair  slow setup    -23.0 ps  hold      3.7 ps
   eco: before repair  fast setup    189.1 ps  hold     -1.0 ps
   eco: after repair   slow setup     26.9 ps  hold     24.4 ps
   eco: after repair   fast setup    196.3 ps  hold      4.0 ps

``make measure`` on its final data, against run T17:

.. list-table::
   :header-rows: 1

   * - Measurement
     - T17
     - T17b
   * - flat hold, func and shift, SS
     - -5.9 ps, 21 endpoints
     - +14.5 ps
   * - flat hold, func and shift, FF
     - -8.2 ps, 42 endpoints
     - +2.5 ps
   * - flat setup, SS and FF
     - +21.2 ps, +200.5 ps
     - +21.2 ps, +199.6 ps
   * - cross-partition hold, SS and FF
     - -5.9 ps, -8.2 ps
     - +14.5 ps, +2.5 ps
   * - hold buffers, top
     - 3.18%
     - 3.28%
   * - output load (own pin capacitance taken off)
     - not measured so
     - 4.72 fF at ``u_slice3/dsp_msg[34]``, 4.33 fF at
       ``u_slice7/dsp_msg[34]``, 4.07 fF at ``u_slice5/scan_out[14]`` (miss)

Insertion, skew, tap spread, the early branch and the SLVT share are those
of T17, since the trees did not change. T17b kept the old views, so its
``stl_out_valid`` limit is still the one of section 4; it had no sign-off
run.

The remaining load misses are a third cause. ``dsp_msg``, ``scan_out`` and
``ring_out_data`` are Liberty buses, and the timer does not hold a bus
member to its max_capacitance: with a 1 fF design limit set, a probe read
4.86 fF at FF on ``u_slice3/dsp_msg[34]`` (4.19 fF of it wire), which the
view's own 4 fF limit had let pass, in the flow and in sign-off alike. The
ECO's buffer moves, which took their list from that check, never saw these
pins. Fix (commit 28f84ef): the ECO counts every slice output's load at SS
from the net less the pin's own capacitance and moves the buffer of any
output over 3.8 fF beside its pin; on T17b's final data that is 11 pins.

6 Run T18: the top with both fixes
==================================

Run T18 is ``make top-gds`` in the clean checkout with the clean build's
folder, at commit 5165888 and then the two ECO commits below. The views
stage ran again for the new load limit and the new min views stage ran
once. The top's synthesis gave the same netlist, so the floorplan and
placement stayed up to date, and the stages ran from the tree on:

- tree stage: the same trees as T17 (``clk_early_4``, 465 registers at
  371.4 ps on the placement estimate), 745 hold buffers;
- global route: 3 minutes, no overflow, 367 hold buffers;
- detailed route: 0 markers at its 9th iteration, 34 minutes.

The ECO ran three times:

.. list-table::
   :header-rows: 1

   * - Pass
     - Commit
     - Result
   * - 1
     - 5165888
     - 135 new cells, 0 markers after 40 minutes; stopped by FLW-0082 on
       two long spine nets at 325.5 and 321.9 ps of slew (limit 320 ps),
       which repair_design had not seen
   * - 2
     - 28f84ef (slew margin, own count of the slice output loads)
     - 15 buffers moved beside slice outputs; stopped by FLW-0082 on
       place13747/A at 325.5 ps and on ``u_slice3/ring_out_data[14]`` at
       5.30 fF, whose buffer had gone to free sites 19.6 um from the pin
   * - 3
     - 50938f3 (repeater halfway on long nets, moves only nearer the pin)
     - 14 buffers moved, one repeater, 134 hold buffers, 304 nets routed
       again in 21 minutes to 0 markers; passed its checks

The third pass's own extraction, and the final stage:

.. code-block:: text

   eco: before repair  slow setup    -24.1 ps  hold     -6.0 ps
   eco: before repair  fast setup    189.1 ps  hold     -8.8 ps
   eco: after repair   slow setup     20.1 ps  hold     20.2 ps
   eco: after repair   fast setup    189.4 ps  hold      9.9 ps
   final: slow setup     20.1 ps  hold     20.2 ps
   final: fast setup    189.4 ps  hold      9.9 ps

With the min views the ECO's figures before repair (-6.0 ps at SS, -8.8 ps
at FF) stood where flat timing had put T17, where the single view had read
+25.7 and +4.0 ps.

``make measure`` on run T18's final data (with run S9's slice):

.. list-table::
   :header-rows: 1

   * - Measurement
     - Result
     - Limit
   * - flat setup, func, SS and FF
     - +21.4 ps, +192.6 ps
     - 0
   * - flat hold, func and shift, SS and FF
     - +15.3 ps, +2.7 ps
     - 0
   * - parasitics of the flat timing
     - one net partially annotated, ``clk_early_4`` (miss, the open below)
     - every loaded net
   * - insertion, skew, tap spread (clk, SS)
     - 535.3 ps, 73.3 ps, 7.6 ps
     - 595, 100, 20 ps
   * - ``ring_clk`` insertion, skew, tap spread (SS)
     - 378.4 ps, 29.6 ps, 7.2 ps
     - 595, 100, 20 ps
   * - clock pin transition (worst tap, SS)
     - 43.5 ps
     - 45 ps
   * - early branch (466 registers, SS)
     - 288.2 to 363.6 ps (miss)
     - 360 ps
   * - early outputs' setup from the ``clk`` pin, hold against the mean
     - -445.0 ps (listed miss), +40.8 ps
     - 0
   * - cross-partition hold, SS and FF
     - +15.3 ps, +2.7 ps
     - 0
   * - output load at the slice pins (SS)
     - 4.25 fF at ``u_slice3/ring_out_data[14]`` (miss), the rest at most
       3.95 fF
     - 4 fF
   * - hold buffers, slice and top
     - 5.52%, 3.37%
     - 10%
   * - SLVT share, slice and top
     - 11.68%, 10.46%
     - 28%

``make top-scan-flush-final`` passed on all 16 chains. ``make handoff
SLICE_RUN=S9 TOP_RUN=T18`` wrote every view (manifest
``runs/handoff_manifest.rst``), but ``make handoff-test`` failed: the
slice's figures from the views differ from the final stage's by up to
1.5 ps (setup at SS) and the top's by 23.5 ps (setup at SS: -3.4 ps from
the views against +20.1 ps) and 8.2 ps (hold at FF). The cause was not
looked for in this session. ``make cross-report`` (runs S9 and T18) wrote
no report: its FF session found the parasitics incomplete, on the open
net below, and failed as it must.

The top's whole sign-off, ``signoff run signoff/rqs_top.toml -j 8
--record``, failed four checks:

.. code-block:: text

   FAIL  parasitics   fail SS: 1 of 25487 loaded nets have no or partial parasitics (unrouted or open?): clk_early_4
   FAIL  electrical   fail capacitance/func/SS: 1 pins over; worst u_slice3/ring_out_data[14] 4.424 fF (at most 4.174)
                      fail capacitance/func/FF: 1 pins over; worst u_slice4/dsp_msg[44] 4.851 fF (at most 4.457)
   FAIL  lvs          fail opens: 1 of 25545 nets open: clk_early_4 (clk_early_leaf_4_driver/A on M1 at 114.075 548.290 um does not reach clk_early_leaf_3_driver/A)
   FAIL  routing      fail opens: 1 of 25543 signal nets open: clk_early_4 (...)
                      fail rules/Min_Area/M6: 2 ... clk_early_4 at 112.716 549.776 um, clk_early_4 at 114.060 549.776 um

Its verdict was ``SIGNOFF FAIL rqs_top (not signed off): 25 passed;
failed: routing, lvs, parasitics, electrical`` after 2,447 s, DRC passing
(0 violations beyond the stock markers), with setup +17.7 ps, hold +9.9 ps,
IR drop 2.00%, mutants 96.7% (95% in control) and power 330.5 mW. The run
read the pending list of its checkout, which did not list these four yet;
they are listed in ``signoff/pending`` now.

The open lies where run T17's ECO kept 3 markers on ``clk_early_3`` and
``clk_early_4`` for 15 iterations, near ``clk_delay_47_driver`` at the
north end of the spine. The ECO's router ended with 0 markers, so the open
is a connection that was not made, not a rule that was broken. The net is
not among the 304 that the ECO routed again (``eco_nets.rpt``), and the
cells around the open pin (three hold buffers and an inverter) were all
placed at the route stage, so the open most likely dates from the detailed
route stage, whose check counts markers and not opens. That was not
checked on the route stage's database in this session.

7 Open after these runs
=======================

- The open on ``clk_early_4`` and its two Min_Area markers in run T18,
  and with them sign-off's routing, lvs and parasitics checks and the
  flat timing's parasitics check (``signoff/pending``).
- Two slice output loads: ``u_slice3/ring_out_data[14]`` (4.25 fF at SS),
  whose buffer has no free site nearer the pin, and
  ``u_slice4/dsp_msg[44]`` (4.85 fF at FF in sign-off), which drives more
  than one cell. Why the timer passed bus members over their limit in run
  T17 but flagged these two in run T18 is not known.
- The early branch at 363.6 ps against 360 ps after three attempts, and
  the early outputs' setup from the ``clk`` pin (listed miss).
- ``make handoff-test`` on run T18's views, and the cross-partition report
  and release run from the clean build (issue 15).
- The min view is looked up at the net load plus the output's own pin
  capacitance (specification, section 13.2).