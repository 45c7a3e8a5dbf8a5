..
   ==========================================================================
   s7_slice_flow_s6_eco.rst
   Slice rebuilt on run S6's changes, with a setup ECO
   ==========================================================================

###########################################################
Run S7: slice on run S6's changes, ECO and sign-off
###########################################################

1 Cause
=======

Run S6 paired every register of the slice with the RTL and halved
OpenROAD's own drop estimate, but its detailed route was stopped for lack
of memory with one M6 spacing marker at the ``clk`` pin. Its changes were
not in the flow, so the slice of runs T6 and T7 was still run S5's, whose
sign-off missed ``ir`` and ``rtl``.

2 Fix
=====

Run S6's five changes went into the flow as they were: register arrays
mapped to named words at synthesis, the outline held at 87.912 um, the
requeue entry's constant bits out of the run table's register, core M5
straps at 2.7 um, and a second hold repair at global route. The ``clk`` and
``ring_clk`` port nets no longer take the tree's double-spacing rule, since
their pins lie on free M6 tracks beside reserved ones. The views stage now
gives every data input of the timing view a 60 ps max_transition, writes
the slice's signal cuts near the edge into the abstract, and sorts each
pin's timing groups (sections 4 and 5 of run T10's record).

The slice was built from an empty build folder in a clean checkout
(commit 91c635f for the stages up to the views), at ``SLICE_THREADS=8``.

.. code-block:: text

   stage        setup WNS (SS)  hold WNS   cells / note
   place          +37.3 ps      -9.7 ps    34,816, 13.1% SLVT
   cts            +24.2 ps      +8.6 ps    39,958, 3,652 hold buffers
   global route    +2.6 ps     +10.0 ps (FF)  overflow 0, 29.03% usage
   detailed route  0 markers after 11 iterations, 55 min, 14.5 GB peak
   views          slow +2.1 ps / hold +23.8 ps, fast hold +3.7 ps

3 Sign-off and ECO
==================

The first whole sign-off run on this layout (out folder
``rqs_slice_s7``) passed 25 checks, ``rtl`` and ``ir`` among them, and
missed setup by 2.0 ps on one path.

.. code-block:: text

   PASS  ir    drop/VDD 0.32829 % (at most 0.5), drop/VSS 0.30543 %
   PASS  rtl   registers 6227 of 6227 registers' next states proved equal
   FAIL  slack setup/func/SS: -0.002003 ns, u_cpl_fifo/head[2]$_SDFFE_PN0P_/QN
               to u_run_table/requeue_fields[4]$_DFFE_PP_/D; 1 of 19095 endpoints

The path runs from the completion FIFO's head through the core index
fanout of the run table (seven buffers of 23 to 69 loads). A new stage
(``flow/rqs_slice/eco.tcl``, ``make slice-eco``) repairs setup to a 10 ps
margin with threshold voltage swaps only, so that no wire changes. It
swapped one buffer (``u_run_table/place1676``, BUFx3 L to SL), and the
flow's extraction went from -2.0 ps to +10.7 ps at SS, with FF hold
unchanged at +7.7 ps.

Two faults of the new stage were found on the way. The resizer's swap
crashed in the global router (signal 11 in ``addDirtyNet``) outside an
incremental session, and the first working form extracted in the session
that wrote the database. ``extract_parasitics`` drops the routed wires'
patches, and sign-off's routing check then found 14,754 M2, 1,031 M3,
704 M4 and 87 M5 Min_Area markers. The stage now extracts in a session of
its own, from the routed database kept before the ECO.

The views of the repaired slice equal those written before the repair but
for the swapped cell's obstruction in the abstract and a few femtoseconds
in the clock tree paths of the timing views.

The stage as committed (commit c1dacbb) extracts in one session, chooses
the swaps in a second one that times the database, and applies them in a
third one that runs no timing and checks that no wire of a swapped cell's
nets changed. A swap inside the resizer's session had rewritten the wires
of the cell's two nets, which sign-off then found open (``routing``,
``lvs``, ``parasitics``).

4 Result
========

The whole sign-off run on the repaired layout (``signoff run
signoff/rqs_slice.toml -j 8 --record``, out folder ``rqs_slice``, commit
d049ca9, after the pending rows of ``ir`` and ``rtl`` were removed) signed
the slice off. It was repeated with the bench of commit e1e21e6 (commit
9753534, ``-j 12 --record``, out folder ``rqs_slice_final``), with the same
verdict and figures; ``runs/signoff.csv`` holds that run's figures.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           drop/VDD 0.33 %, drop/VSS 0.31 % (at most 0.5)
   PASS  rtl          6 of 6 items passed
   PASS  mutants      2 of 2 items passed (28 of 30, 20 of 20 in control)
   SIGNOFF PASS rqs_slice: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record
   figures: setup_slack_ns=0.009337 hold_slack_ns=0.007674 cell_area_um2=5515.6
   power_mw=40.626 synth_cells=35765

.. list-table::
   :header-rows: 1

   * - Item
     - Run S5
     - Run S7
   * - Sign-off
     - OPEN (ir, rtl)
     - PASS
   * - SS setup, FF hold (sign-off)
     - +9.9 ps, +3.1 ps
     - +9.3 ps, +7.7 ps
   * - Static drop VDD, VSS
     - 0.58%, 0.69%
     - 0.33%, 0.31%
   * - RTL registers without a partner (rtl)
     - 1,431
     - 0 (6,227 proved equal)
   * - Hold buffers
     - 5.32%
     - 5.61% (4,111 cells)

What was not done: the views that the top's run T10 was built on were
written from the database of the second, faulty ECO form (two nets open).
They equal the final views in abstract, netlist and parasitics but for
those two internal nets, and their timing values differ by up to about
0.01 ps, so ``make`` would build the top again on the final views.
