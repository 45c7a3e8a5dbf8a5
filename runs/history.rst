..
   ==========================================================================
   history.rst
   Status of the design after each decisive run, and replaced figures
   ==========================================================================

################
Result history
################

1 Status after runs S7 and T13
==============================

Both levels end in SIGNOFF PASS. The project's own flat measurements leave
hold and the early output branch open. The RTL is frozen (specification,
section 12, which lists the changes since with their reasons).

The slice (run S7, views rewritten by commit 56d2510) ends in SIGNOFF PASS
with a static drop of 0.33% on VDD and 0.31% on VSS, and every register is
proved equal to the RTL. The top (run T13) is routed to GDS with no marker
and ends in SIGNOFF PASS with 29 checks: setup +15.5 ps at SS, hold +3.1 ps
at FF, port-register skew 35.9 ps against 58.8 ps, and a drop of 2.00%.

Run T13 carries two fixes. The tree script undoes the tree builder's clone
of a row's clock driver (commit 04f9774), after which flat insertion
(522.0 ps), skew (59.1 ps) and tap spread (8.7 ps) meet their targets. The
slice's timing views carry the slice's 5% on-chip variation in their input
checks, which ``write_timing_model`` had left out (about 19 ps optimistic
in setup and hold, ``flow/rqs_slice/view_derate.tcl``). With the derated
views the top's sign-off showed the setup misses of the scan inputs in the
functional mode that flat timing had shown. Because ``scan_en`` holds every
scan flop on D there, the func SDC leaves the scan inputs' setup to the
shift mode, with a proof (``scripts/prove_scan_inputs.sh``).

Still open are the flat hold misses at the ``ring_clk`` outputs, inside the
ring node of slices 2 and 6 and at two dispatch outputs, and the early
branch (section 2). Every open item stands in ``signoff/pending``.

2 Figures behind the README's table
===================================

The table below keeps, for each target, the detail and the earlier figures
that the short table of targets against results leaves out. The runs are
named as in Implementation runs, section 2.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Target
     - Detail and earlier figures
     - Run
   * - Testbench runs
     - 12 of 12 runs (16 bench items) pass at both levels. Gatesim passes
       every run on the synthesized and final netlists of both levels from
       random and all-ones starts
     - S7 sign-off, T13 sign-off
   * - Coverage
     - 100% of lines and branches at both levels, with three unreachable
       items excluded with reasons
     - coverage
   * - Core clock at SS
     - The slice has +9.3 ps of setup at SS in every mode (extracted). The
       top has +15.5 ps on the slice's derated views, and flat timing
       across both levels +10.7 ps in ``func`` and +353.8 ps in ``shift``.
       Before the scan input false path the top read -22.3 ps and flat
       timing -31.3 ps, all on scan inputs into the row-2 slices
     - S7 sign-off, T13 sign-off, T13a sign-off, T13 measure
   * - Hold at FF and SS
     - The slice has +7.7 ps at FF and +20.4 ps at SS, the top +3.1 ps at
       FF and +8.3 ps at SS. The flat misses are listed in section 3
     - S7 sign-off, T13 sign-off, T13 measure
   * - Insertion, skew and tap spread
     - 522.0 ps of insertion at SS, flat from the extracted parasitics of
       both levels (``scripts/measure_insertion.sh``), with arrivals from
       462.9 to 522.0 ps, so 59.1 ps of skew, and 8.7 ps of tap spread. Run
       T11, before the clone was undone, read 658.6 ps, 261.5 ps and
       23.2 ps
     - T13 measure
   * - Early output branch
     - The 466 dispatch, ``ing_ready`` and ``cpl_ready`` registers are
       clocked at 257.6 to 406.2 ps flat. At the tree stage the branch's
       465 north registers balance at 361.1 ps against the script's 320 ps
       target, because the M7 line of SLVT buffers, the leaf drivers, the
       clock gates and their trees take that long before any delay is
       added. ``ing_ready`` is at 313.6 ps at the tree stage. Clock slew
       passes, 21.2 ps at worst at TT
     - T13, T13 measure, T13 sign-off
   * - Hold on slice-to-spine and partner paths
     - Worst +19.3 ps at SS and +1.7 ps at FF over 5,714 paths
       (``scripts/measure_cross_hold.sh``). Slice to spine +19.3 and
       +4.2 ps, partner +167.8 and +67.4 ps, spine to slice +64.8 and
       +1.7 ps
     - T13 measure
   * - Hold buffers
     - Slice 5.61% of the cell area (4,111 cells), top 4.93% (2,737 cells)
     - T13 measure
   * - Static IR drop
     - The slice reads 0.33% on VDD and 0.31% on VSS at 40.6 mW, with each
       regfile at 7.7 mW. The top reads 2.00% on VDD at slice 4 and 1.77%
       on VSS at slice 1 at 330.7 mW, with the slices' power from their
       Liberty views. Run T10 read 0.89% and 2.04%, before the right
       column's M7 pairs were mirrored. The change was not analysed
     - S7 sign-off, T13 sign-off
   * - Scan chains
     - The slice has 16 chains, the longest of 402 flops, and the spine 16
       chains, the longest of 429, with the flops of each clock gate kept
       together and no chain starting on the early branch. The scan flush
       passes every chain on the final netlists of runs S7 and T13. The
       slice's ran by ``make slice-scan-flush-final``, and the top's flush
       command was run by hand on run T13's final netlist (16 chains)
     - S7, T13
   * - Sign-off
     - The slice passes 28 checks (antenna, frozen, rebuilt, levels, faults
       and record not applicable). The top passes 29, among them slack,
       clocks, drc, lvs, ir, gatesim, mutants, crossings and levels (frozen,
       antenna, rebuilt, faults and record not applicable). The scan inputs
       into the slices stand as a static crossing in ``func``, which
       sign-off prints as not verified
     - S7 sign-off, T13 sign-off

3 Flat hold misses of run T13
=============================

Flat timing (``scripts/measure_flat_timing.sh``) misses hold on 10
endpoints at FF and one at SS, the same in ``func`` and ``shift``. The
violating paths of the FF report are the following.

.. code-block:: text

   -16.5 u_spine_regs/ring_out_valid$_SDFF_PN0_ ring_out_valid
    -5.5 u_spine_regs/u_ring_node/reg_addr[0]$_DFFE_PP_ scan_out[143]
    -2.6 u_slice6/u_ring_node/reg_wdata[20]$_DFFE_PP_ u_slice6/u_ring_node/in_data[5]$_DFF_P_
    -2.3 u_slice6/u_ring_node/hold_data[25]$_DFFE_PP_ u_slice6/u_ring_node/data_mode[1]$_DFF_P_
    -1.9 u_slice2/u_ring_node/reg_wdata[20]$_DFFE_PP_ u_slice2/u_ring_node/in_data[5]$_DFF_P_
    -1.6 u_slice2/u_ring_node/hold_data[25]$_DFFE_PP_ u_slice2/u_ring_node/data_mode[1]$_DFF_P_
    -1.1 u_egress_head/gen_dispatch[5].out_msg[25]$_DFFE_PP_ dsp5_msg[32]
    -0.9 u_slice6/u_ring_node/reg_addr[11]$_DFFE_PP_ u_slice6/u_ring_node/in_data[13]$_DFF_P_
    -0.2 u_slice6/u_ring_node/reg_addr[15]$_DFFE_PP_ u_slice6/u_ring_node/data_mode[2]$_DFF_P_
    -0.2 u_slice2/u_ring_node/reg_addr[11]$_DFFE_PP_ u_slice2/u_ring_node/in_data[13]$_DFF_P_

At SS the one miss is ``dsp7_msg[19]`` (-1.1 ps) from
``u_egress_head/gen_dispatch[7].out_msg[12]``, an early-branch register.

The reference of the ``ring_clk`` outputs in flat timing is the mean
``ring_clk`` arrival over both levels. The slices' ring registers are
clocked later than the spine's (``u_slice4``'s ring node at about 240 ps,
the spine's ``ring_out_valid`` register at 187 ps). Sign-off, which sees
the slices as views, takes the spine's own mean. The seven paths inside the
ring node of slices 2 and 6 pass in the slice alone (+7.7 ps at FF, S7
sign-off). An earlier count of eight ring node paths left out
``dsp5_msg[32]``, and the report lists seven.

4 Extraction before run T5
==========================

Before the commit that records run T5, the flow's own "extracted" timing
ran without wire parasitics, because ``extract_parasitics`` does not
annotate the timer and no ``read_spef`` followed. This affected the slice
views stage, whose Liberty views the top reads, the top's detailed-route
and final stages, and the trial ECO. Two findings that rest on it are
withdrawn: that the top's estimate is about twice as slow as extraction,
and the slice views stage's hold of -17.0 ps at SS. Sign-off's own figures
were not affected, since it extracts for itself.

``flow/common/extraction.tcl`` now reads the written SPEF back for every
corner. With it, the rebuilt slice (run S5r) reports setup +14.0 ps and
hold +8.9 ps at SS and -1.0 ps at FF in its views stage, against
sign-off's +9.9 ps and +3.1 ps at FF on run S5.

5 The make signoff of commit 56d2510
====================================

``make signoff`` ran as one invocation at commit 56d2510, but not from an
empty build folder. The folder held run S7's slice, built from empty in an
earlier session, whose views stage ran again, and run T13's top stages,
built there by ``make top-gds``. Every stage was up to date. The top's
sign-off was then run again by itself after the func SDC's scan input
false path and the static crossing entry, and flat timing by
``scripts/measure_flat_timing.sh``. With the committed SDC ``make signoff``
would build the top again from its tree. One invocation from an empty
folder would take about five hours, and has not been run.

6 CI time
=========

CI runs the model, the four-state check, the bench and the coverage check
first, then the slice flow through global placement with the floorplan and
scan check, the tests of the project's own checks and the early sign-off
checks, side by side with the mutant checks of both levels. It took 32
minutes (1,913 s) at the last landing, longer than the 20 minutes aimed at.
Each mutant check runs the twelve-run bench of the full design once per
mutant (about 35 minutes for the top-level draw with four jobs), and the
coverage check adds about 7 minutes.
