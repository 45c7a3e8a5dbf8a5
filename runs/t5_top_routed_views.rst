Run T5: the top on the routed slice's views (stopped in detailed routing)
=========================================================================

Made by ``make top-gds slice-final SLICE_THREADS=10 TOP_THREADS=10`` on a
machine with an empty build folder, at the commit that adds this record. The
slice was rebuilt first (run S5r). The run was stopped in detailed routing at
the end of the session, so it has no final stage, GDS or sign-off.

Run S5r: the slice rebuilt
--------------------------

The RTL with the held-reset guards synthesizes to the same slice netlist as
run S5, byte for byte, and at ten threads the flow repeated run S5. Its views
stage, now with extracted parasitics read back (see below), reports:

.. code-block:: text

   slow     setup WNS     14.0 ps   hold WNS      8.9 ps
   fast     setup WNS    268.8 ps   hold WNS     -1.0 ps
   typical  setup WNS    209.4 ps   hold WNS      5.2 ps
   mean flop arrival clk      207.8 ps (slow)

Causes found after run T4 and what the flow does now
----------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Miss in run T4
     - Cause
     - Change
   * - The flow's "extracted" timing did not match sign-off
     - ``extract_parasitics`` does not annotate the timer; no ``read_spef``
       followed, so those reports had no wire parasitics
     - ``extract_routed`` writes the SPEF and reads it back for every corner
   * - Hold -65.3 ps at SS between the spine and the slices
     - The top was built on views of the slice's tree database: clock pin
       load 10.17 fF against 2.32 fF routed, insertion 246 ps against 239 ps,
       so the spine's tree was balanced late against the slice flops
     - Every top stage reads the routed slice's views
   * - lvs: 28 shorts at the slices' pins; drc: one V3 and one V4 marker
     - The top was routed on an abstract of the unrouted slice, which hid
       the slice's pin escape wires in its 0.5 um edge band
     - As above
   * - lvs: 2,624 n-wells without a tap
     - The check counts only the top's own tap masters; the slice uses the
       RVT tap, the top the LVT one
     - The top's taps are swapped to the RVT master before fill
   * - drc: 2,263 V6 spacing markers; top IR drop 7.6%
     - Vias on both 64 nm-apart tracks of each slice M6 supply pin put cuts
       32 nm apart; each slice's current reaches M7 only over long M6 runs
     - M7 straps in VDD and VSS pairs over each slice at 10.8 um pitch, with
       three cuts on the lower track and four on the upper one
   * - Detailed router: no access point for ``u_sliceN/ring_clk``
     - The abstract drew each pin's own wire stub as an obstruction over it
     - The slice views stage moves such stubs (under 2 um) into the pin
   * - Scan inputs -190 ps after hold repair at global route (first T5 try)
     - The reroute of the hold-repaired nets detoured long nets (79 fF)
     - A second repair round for slew and setup after hold repair

Figures reached
---------------

Tree stage (``reports/cts_tree.rpt``): spine register groups 514 to 548 ps,
the early branch ``clk_early_4`` 269.6 to 360.2 ps (465 registers), the eight
slice taps 290.4 to 290.8 ps.

Global route, after repair, with the platform's layer RC (log
``logs/global_route.log``): 0 overflow, 3,459 hold buffers.

.. code-block:: text

   slow  setup  u_slice6/scan_in[3]   -361.10 ps (VIOLATED)
   slow  hold   dsp5_msg[46]            +7.11 ps
   fast  setup  u_slice6/scan_in[3]   -185.45 ps (VIOLATED)

Open
----

The scan input paths to the northern slices are not analysed; the run must
go on from detailed routing, then final, GDS, sign-off and the own
measurements.
