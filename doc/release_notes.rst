..
   ==========================================================================
   release_notes.rst
   Rockfowl-RQS release notes
   ==========================================================================

##########################
Rockfowl-RQS release notes
##########################

1 Release 1.0
=============

Release 1.0 of Rockfowl-RQS is the hard block ``rqs_top``: the spine and
eight placements of the hardened slice ``rqs_slice``, in ASAP7 at 850 MHz.
It has not been released. Its figures rest on runs S9 (slice), T19 and
T19b (top) of one build folder that began empty, not on a release run from
a clean checkout at one commit, and the items of section 4 are still open.

2 Contents
==========

The release holds the following, all in the repository at the commit that
carries these notes.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Where
   * - RTL, frozen since run S7
     - ``rtl/``
   * - Testbench, reference model and directed cases
     - ``tb/``, ``model/``, ``tests/cases/``
   * - Constraints by level and mode
     - ``constraints/``
   * - Flow of both levels, from synthesis to GDS
     - ``flow/``, ``make signoff``
   * - Hand-off views and their manifest
     - ``make handoff`` (``build/handoff/``), manifest in
       ``runs/handoff_manifest.rst``
   * - Cross-partition path report
     - ``make cross-report``, committed in ``runs/cross_partition/`` from
       runs S9 and T19b
   * - Specification, interface, integration notes, design review
     - ``doc/``
   * - Run records and sign-off figures
     - ``runs/``

3 Sign-off
==========

The sign-off runs below were made with the installed ``signoff`` command;
only SIGNOFF PASS is signed off.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Run
     - Verdict and main figures
   * - ``rqs_slice``
     - S9 sign-off, ``--record``, commit 12af9db
     - SIGNOFF PASS, 28 checks; setup +19.0 ps, hold +6.3 ps, IR drop
       0.33%
   * - ``rqs_top``
     - T19b sign-off, ``--record``, commit 28083a8 with the pending list
       of the commit that carries these notes
     - SIGNOFF PASS, 29 checks; setup +17.6 ps, hold +9.9 ps, IR drop
       2.00%, mutants 96.7% (95% in control), power 330.5 mW

The project's own measurements on run T19 pass flat setup and hold at SS
and FF in both modes (+21.4 and +192.9 ps setup, +15.3 and +2.6 ps hold),
the core clock's insertion (535.3 ps), skew (73.3 ps) and tap spread
(7.6 ps), the same for ``ring_clk``, cross-partition hold and every slice
budget. ``make handoff-test`` reproduces the final stages' slack from the
hand-off views within 0.05 ps. ``signoff run --release`` was not run,
because the release run below has not been made.

4 Open items
============

Each item below is also listed in ``signoff/pending``, the design review
or the specification's known limitations.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Figure or reason
   * - Early output branch, against 360 ps at SS
     - 364.2 ps (run T19; best 363.6 ps, run T18) after three attempts,
       limited by the branch's own stage delays
   * - Early outputs' setup counted from the ``clk`` pin
     - -444.2 ps, a listed miss (specification, section 9.2)
   * - Release run: ``make signoff`` then ``make handoff`` from an empty
       build folder at the release commit, and ``signoff run --release``
     - not run; run T19b's last stages were run by hand at the ECO's
       fixed commit
   * - Cross-partition report from the release run
     - committed from runs S9 and T19b (``runs/cross_partition/``), not yet
       from a release run
   * - Placement that does not repeat at the same thread count
     - 21,194 cells against 21,326 from the same netlist (run T19); cause
       not found
   * - SRAM timing and layout
     - typical-only timing with a 10% derate; the kit has no SRAM layouts,
       so the macros are black boxes in the GDS
