..
   ==========================================================================
   bad_inputs.rst
   Cross-partition report on bad inputs, run T13's data
   ==========================================================================

###########################################
Cross-partition report on bad inputs
###########################################

The cross-partition report (``make cross-report``) times both levels flat
from the final netlists and parasitics of slice run S7 and top run T13. Its
test, ``make cross-report-bad`` (``tests/cross_report_bad.sh``), was run on
the same data at commit 34878a4, with the log of a passing report on the
unchanged inputs given as ``CROSS_REPORT_GOOD_LOG``. It took 4.6 minutes.

1 Cases
=======

The test plants one fault in each case and requires a failure with no
report written.

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - Where the report stops
   * - dropped boundary net
     - the first top net that reaches a slice data pin
       (``chain_data[100]``, at ``u_slice2/ring_out_data[4]``) left out of
       the top SPEF
     - annotation check of each corner's session, one driver partly
       annotated
   * - FF corner missing
     - the platform's Liberty folder without its FF views
     - input check, before any session

2 Result
========

Both faults fail as they must, and the unchanged inputs pass:

.. code-block:: text

   unchanged inputs: pass (5714 paths, 6 classes, 8 slices, hold met, ...)
   dropped boundary net: fails, as it must (dropped net chain_data\[100\] at
     u_slice2/ring_out_data[4]; FAIL  parasitics func SS: 0 loaded drivers
     unannotated, 1 partially)
   FF corner missing: fails, as it must (FAIL  cross_report: corner FF: no
     Liberty view asap7sc7p5t_AO_LVT_FF in .../bad/flow/platforms/asap7/lib/NLDM)
   2 passed, 0 failed

The dropped net keeps the slice's own part of its wire, because the joined
boundary nets are built from the top's file, so its driver counts as partly
annotated rather than unannotated. A changed capacitance or resistance on an
annotated net is not detected by this test, since every net stays annotated
and the report has no reference figures to compare against.
