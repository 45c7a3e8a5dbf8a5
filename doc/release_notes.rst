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
It has not been released. Its figures rest on runs S10 (slice) and T21
(top) of one build folder that began empty in a fresh clone, in which the
top's detailed route onward ran a second time after two fixes, not on one
release run at one commit, and the items of section 4 are still open.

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
       runs S10 and T21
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
     - S10 sign-off, ``--record``, commit 2222548
     - SIGNOFF PASS, 28 checks; setup +14.2 ps, hold +6.2 ps, IR drop
       0.33%, mutants 90% (100% in control)
   * - ``rqs_slice``
     - S10 release, ``--release``, commit 2222548
     - SIGNOFF PASS, 29 checks
   * - ``rqs_top``
     - T21 sign-off, ``--record``, commit 31cfe11
     - SIGNOFF PASS, 29 checks; setup +22.9 ps, hold +10.0 ps, IR drop
       2.00%, mutants 96.7% (95% in control), power 330.3 mW

The project's own measurements on run T21 pass flat setup and hold at SS
and FF in both modes (+17.6 and +214.0 ps setup, +7.4 and +1.9 ps hold),
the core clock's insertion (507.3 ps), skew over every register (68.0 ps)
and tap spread (3.6 ps), the same for ``ring_clk``, cross-partition hold
and every slice budget. The H-tree layer check fails on ``clk_centre``.
``make handoff-test`` reproduces the final stages' slack from the hand-off
views within 0.05 ps. ``signoff run --release`` was run for the slice
only.

4 Open items
============

Each item below is also listed in ``signoff/pending``, the design review
or the specification's known limitations.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Figure or reason
   * - H-tree wires on M6 and M7 but for drops to pins
     - 35 of 36 nets (run T21); ``clk_centre`` leaves its driver on M5 for
       3.56 um, 3.26 um from the pin against the 3.0 um drop reach
   * - Release run: ``make signoff`` then ``make handoff`` from an empty
       build folder at the release commit, and ``signoff run --release``
       for the top
     - not made as one run: runs S10 and T21 built every stage by ``make``
       from an empty build folder, with the top's detailed route onward
       run again in a copy after two fixes
   * - SRAM timing and layout
     - typical-only timing with a 10% derate; the kit has no SRAM layouts,
       so the macros are black boxes in the GDS
