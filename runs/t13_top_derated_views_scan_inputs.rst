..
   ==========================================================================
   t13_top_derated_views_scan_inputs.rst
   Runs T12 and T13: clone undone, slice views with on-chip variation in
   their input checks, and the scan inputs' setup left to the shift mode
   ==========================================================================

##################################################################
Runs T12 and T13: derated slice views, scan inputs in func mode
##################################################################

1 Run T12: the clone undone
===========================

Run T12 is run T11's top with commit 04f9774 (the tree builder's clones of
scripted drivers undone, the closing repair's hold margin at 10 ps), built
by ``make top-gds TOP_THREADS=8 SLICE_THREADS=8`` in the clean checkout of
run T11 at commit edf5060. Its tree and global route had been built in the
previous session; this run went on from the detailed route.

.. code-block:: text

   stage          result
   tree           1 clone undone; tap spread 0.4 ps; 1,691 hold buffers
   detailed route 0 markers, 24 min
   ECO            82 new cells, 2 resized or moved, 25,726 nets routed
                  again; own extraction before -14.5 ps setup at SS,
                  after -23.3 ps at SS, hold +12.1 ps at SS, +8.7 ps at FF

Its sign-off was not run: the cause found next (section 2) changes the
slice's views, and so every top stage from the tree on. Run T13 carries
both changes.

2 Cause: the slice views lose the derates in their input checks
===============================================================

Run T11's flat timing read -29.3 ps at SS from ``scan_in[36]`` to
``u_slice2/u_steal/in_entry[48]/SI``; sign-off read +0.42 ps on the same
path at the slice pin ``u_slice2/scan_in[4]``. The view gave that pin a
setup constraint of -36.40 ps (fall) and -40.71 ps (rise). Timed alone on
its own netlist, parasitics and view SDC, the slice reads (run S7, slow):

.. code-block:: text

   data, pin to SI (five hold buffers)   174.2 ps   (late, x1.05)
   capture clock latency                 207.7 ps   (early, x0.95)
   setup time of the flop                 16.3 ps
   constraint = 174.2 - 207.7 + 16.3   = -17.2 ps

OpenSTA's ``write_timing_model`` prints, under ``sta::set_debug
make_timing_model 3``, the paths it builds each arc from. For this pin they
show 166.0 ps of data and 218.7 ps of latency: the figures without the
derates. Its source (``MakeTimingModel::saveSdc``) sets the SDC's derating
factors aside while it works, so each input check of every view lacked
5% of its data delay and 5% of its clock latency, about 19 ps for a
scan input: 19.2 ps optimistic in setup, and as much in hold. The top's own
derate cannot put it back, as it scales delays, not the constraint of a
check. The clock-to-output arcs are delays, and the top derates them.

Fix: ``flow/rqs_slice/view_derate.tcl``, called by ``views.tcl`` right
after ``write_timing_model``, recomputes each setup and hold arc of a data
input with the SDC's derates in force: for each input, edge and clock it
takes the worst path end and forms the model's own margin (data delay from
the pin's arrival, minus or plus the capture latency, plus the check's
margin). It then unsets the derates and forms each margin again, which must
equal the model's value within 0.05 ps, or the stage stops (FLW-70). On
run S7's routed slice all 802 arcs matched to the third decimal and moved
by 15 to 23 ps; two hold arcs of ``scan_en`` to ``ring_clk``, which the SDC
sets false, keep the model's value and are listed. ``scan_in[4]`` now reads
-17.18 ps (fall) in setup and 92.50 ps in hold (was 72.99).
``make slice-views-bad`` runs ``tests/view_derate_bad.sh``: the unchanged
model passes, and one with its first setup arc moved by 1 ps stops with
FLW-70 (``cpl_valid clk setup rise: model 170.395, recomputed 169.395``),
in 5 minutes.

3 Run T13
=========

Run T13 is run T12 with the derated views (commit 56d2510), built by
``make top-gds TOP_THREADS=8 SLICE_THREADS=8`` in a second checkout whose
build folder is a copy of run T12's at its global route. A stage's key holds
its command line, which names the checkout's absolute path, so the second
checkout was bound onto the first one's path (``unshare --mount`` and
``mount --bind``) for the build; a first attempt without it began to
synthesise the slice again and was stopped within a minute. The slice's
views stage ran again (3 sessions) and the top ran from its tree.

.. code-block:: text

   stage          result
   tree           tap spread 0.4 ps; row-2 capture group 511.0 ps at
                  its balance point (target 509.2 ps); early branch
                  361.1 ps (target 320 ps); repair from -30.4 ps at SS
                  (u_slice6/scan_in[3]) to +0.9 ps; 1,727 hold buffers
   global route   no overflow
   detailed route 0 markers, 23 min
   ECO            99 new cells, 13 resized or moved, 25,802 nets routed
                  again, 0 markers; own extraction before -33.8 ps setup
                  at SS, after -7.4 ps at SS (scan_in[99] into slice 6),
                  hold +18.3 ps at SS, +6.4 ps at FF

4 Sign-off of run T13 (first, with scan input setup timed in func)
==================================================================

``make signoff THREADS=12 TOP_THREADS=8 SLICE_THREADS=8`` in the same
checkout, every stage up to date: the slice ends in SIGNOFF PASS (28
checks, the figures of run S7). The top ends in SIGNOFF FAIL with 27
checks passed:

.. code-block:: text

   OPEN  slack   29 of 30 items passed
           fail setup/func/SS: -0.022325 ns, scan_in[99] to u_slice6/scan_in[3];
                10 of 14959 endpoints miss, by 0.1009 ns in all
   FAIL  clocks  16 of 17 items passed
           fail pending/*: nothing fails under the pending row rqs_top:clocks

Hold passes at every corner (+3.1 ps at FF), the port registers' skew is
35.9 ps (limit 58.8 ps), clock slew 21.2 ps; drc, lvs, ir (2.00%),
gatesim and mutants (28 of 30, 17 of 20) pass. The ten setup misses are
all scan inputs in the functional mode, into the row-2 slices 2 and 6: the
derated views now show at the top what flat timing had shown.

The measurements of the same invocation (``make measure``):

.. code-block:: text

   FAIL  setup func SS: worst -31.3 ps, 14 endpoints (all scan inputs)
   FAIL  hold func SS: worst -1.1 ps, 1 endpoint (dsp7_msg[19])
   FAIL  hold func FF: worst -16.5 ps, 10 endpoints
   PASS  insertion SS: 522.0 ps (limit 595 ps)
   PASS  skew SS: 59.1 ps (limit 100 ps)
   PASS  tap spread SS: 8.7 ps (limit 20 ps)
   PASS  cross_hold SS: worst 19.3 ps over 5714 paths
   PASS  cross_hold FF: worst 1.7 ps over 5714 paths
   PASS  hold_buffers slice 5.61%, top 4.93% (2,737 cells)
   PASS  slvt slice 11.66%, top 9.35%

The early branch reaches its 466 registers at 257.6 to 406.2 ps (flat);
its target is 360 ps.

5 The scan inputs' setup in the functional mode
===============================================

In ``func`` the SDC holds ``scan_en`` at 0. Each scan input reaches,
through buffers only, the SI pin of its chain's first flop, an
``SDFHx1_ASAP7_75t_L`` whose next state is
``(!D * !SE) + (!D * !SI) + (SE * !SI)``: at SE = 0 it is ``!D`` whatever
SI is. The setup checks from the scan inputs in ``func`` therefore stand for
no path that carries data, and the half-period budget that the SDC gave
them there was the project's choice. The specification names two modes,
functional and scan shift at 100 MHz; the ``shift`` SDC clocks the scan
inputs with a tester budget of 2 ns and passes them at both corners.

``constraints/rqs_top_func.sdc`` now sets a setup-only false path from the
135 core-clock scan inputs; their hold checks stay. The proof is
``scripts/prove_scan_inputs.sh`` (``make prove-scan-inputs``, part of
``make measure``): on the flat netlists of both levels with the func SDC's
case analysis it walks the fan-out of every scan input and requires buffers
and inverters only, ending at SI pins of scan flops whose SE pin the case
analysis holds at 0, and it evaluates each such flop's next state from its
Liberty at SE = 0 for both values of SI. On run T13's final netlists: 144
scan inputs, 144 chain heads with SE at 0, one master. ``make
prove-scan-inputs-bad`` runs ``tests/prove_scan_inputs_bad.sh``: the
netlists pass; the top netlist with the SE pin of chain 143's head tied to
1 fails (``SE is '1' under the func case analysis``), and a Liberty copy
whose next state takes SI at SE = 0 fails.

Sign-off's crossings check then took the scan inputs for asynchronous
inputs into the slices' scan ports (120 unlisted crossings), as an input
with no setup check in a mode is no longer timed against a clock there.
They are listed in ``signoff/rqs_top.toml`` as a static crossing in
``func``, with the same reason; sign-off prints such an entry as not
verified.

6 Sign-off of run T13 with the scan input exception
===================================================

``signoff run signoff/rqs_top.toml -j 12 --record`` on run T13's layout,
with the constraints and configuration of the commit that records this run
(the SDC exception of section 5, the static crossing entry, and the pending
rows of the top's checks removed):

.. code-block:: text

   PASS  crossings    6 of 6 items passed
   PASS  slack        30 of 30 items passed
           setup/func/SS: 0.015486 ns, dsp4_ready to
                u_egress_head/gen_dispatch[4].u_dsp_fifo/count[1]/D
           hold/func/FF:  0.006382 ns; output_hold/func/FF: 0.003063 ns
   PASS  clocks       16 of 16 items passed (port skew 35.9 ps, slew 21.2 ps)
   PASS  drc, lvs, ir (VDD 2.00%, VSS 1.77%), gatesim, mutants (28/30, 17/20)
   SIGNOFF PASS rqs_top: 29 passed; not applicable: frozen, antenna,
                rebuilt, faults, record

Flat timing, run again by ``scripts/measure_flat_timing.sh`` on the same
data with the exception:

.. code-block:: text

   PASS  setup func SS: worst 10.7 ps;   PASS setup shift SS: 353.8 ps
   PASS  setup func FF: worst 173.0 ps;  PASS setup shift FF: 377.4 ps
   FAIL  hold func SS: worst -1.1 ps, 1 endpoint (dsp7_msg[19])
   FAIL  hold func FF: worst -16.5 ps, 10 endpoints

The proof ran on the same netlists (``scripts/prove_scan_inputs.sh``, 45
s): 144 scan inputs, 144 chain heads with SE at 0, master
``SDFHx1_ASAP7_75t_L``. The scan flush passed all 16 spine chains on run
T13's final netlist (50 s).

7 What stays open
=================

- Flat hold at FF: the ring_clk outputs ``ring_out_valid`` (-16.5 ps) and
  ``scan_out[143]`` (-5.5 ps). Flat timing takes the mean ring_clk
  arrival over both levels as the outputs' reference, and the slices' ring
  registers are clocked later than the spine's (u_slice4's ring node at
  about 240 ps, the spine's ``ring_out_valid`` register at 187 ps); sign-off,
  which sees the slices as views, takes the spine's mean. The spine's ring
  tree is not balanced against the slices'.
- Flat hold at FF inside slices 2 and 6's ring node (7 paths, -2.6 ps),
  which the slice alone passes (+7.7 ps at FF), and -1.1 ps from
  early-branch registers at ``dsp5_msg[32]`` at FF and ``dsp7_msg[19]`` at
  SS. The same endpoints miss in the ``shift`` mode.
- The early branch: 257.6 to 406.2 ps flat against 360 ps; its north
  registers balance at 361.1 ps before any delay is added.
- A ``make signoff`` with the committed SDC builds the top again from its
  tree; run T13's layout was built before the exception.
