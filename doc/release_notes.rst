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
Both levels are in SIGNOFF PASS with ``--release`` on runs S11 (slice)
and T23 (top), built by ``make`` in one fresh clone whose build folder
began empty. The release is not declared: the parts of ``make signoff``
ran one by one rather than as one call at one commit, the top's closing
ECO onward was built twice, and the items of section 4 are open.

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
       runs S11 and T23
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
     - S11 sign-off, ``--record``, commit 0a3547c
     - SIGNOFF PASS, 28 checks; setup +11.0 ps, hold +7.1 ps, IR drop
       0.33%, mutants 90% (100% in control)
   * - ``rqs_slice``
     - S11 release, ``--release``, commit 514127b
     - SIGNOFF PASS, 29 checks
   * - ``rqs_top``
     - T23 sign-off, ``--record``, commit 9cfb659
     - SIGNOFF PASS, 29 checks; setup +51.3 ps, hold +10.0 ps, IR drop
       2.00%, mutants 96.7% (95% in control), power 330.4 mW
   * - ``rqs_top``
     - T23 release, ``--release``, commit b44a601
     - SIGNOFF PASS, 30 checks

The project's own measurements on run T23 pass flat setup and hold at SS
and FF in both modes (+14.3 and +225.3 ps setup in ``func``, +7.1 and
+1.8 ps hold), the core clock's insertion (512.9 ps), skew over every
register (72.4 ps) and tap spread (3.2 ps), the same for ``ring_clk``,
the H-tree's layers (36 of 36 nets), cross-partition hold and every slice
budget. ``make handoff-test`` reproduces the final stages' slack from the
hand-off views within 0.05 ps.

4 Open items
============

Each item below is also listed in the design review or the
specification's known limitations.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Figure or reason
   * - Release run: ``make signoff`` then ``make handoff`` as one call
       from an empty build folder at the release commit
     - not made as one call: runs S11 and T23 built every stage by
       ``make`` from an empty build folder and passed ``--release`` at
       both levels, with the parts run one by one
   * - Slice output loads at FF: the budget measurement counts at SS only
     - 3.68 fF at SS by the measurement; 3.999 fF at FF
       (``u_slice5/dsp_msg[24]``) by the closing ECO's count, which equals
       sign-off's, against 4 fF
   * - ``make handoff-bad``, Liberty case
     - failed on run T23's data: no reproduced top figure ends at a slice
       pin, so the fault has no place (listed miss)
   * - SRAM timing and layout
     - typical-only timing with a 10% derate; the kit has no SRAM layouts,
       so the macros are black boxes in the GDS
