# ==============================================================================
# top_views.tcl  Top SDC, parasitics and abstract for the hand-off
# ==============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set build    $::env(TOP_BUILD)
set views    $::env(SLICE_VIEWS)
set step     $::env(HANDOFF_STEP)
set out_dir  $::env(HANDOFF_OUT)
set work_dir $::env(HANDOFF_WORK)
set sdc_dir  $::env(HANDOFF_CONSTRAINTS)
source $build/synth/objects/vars.tcl
source $flow_dir/common/checks.tcl

read_db $build/final.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Parasitics of one corner
# ------------------------------------------------------------------------------
# The platform's extraction rules hold one process corner, so every corner's
# file is the same extraction; the caller compares it with the final stage's
if {$step eq "extract"} {
  set corner $::env(HANDOFF_CORNER)
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $out_dir/rqs_top_$corner.spef
  exit 0
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
# The block is routed to M7 and carries its grid on M8 and M9, so every
# occupied layer is blocked whole
if {$step eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/rqs_top.lef
  exit 0
}

# ------------------------------------------------------------------------------
# Constraints of one mode
# ------------------------------------------------------------------------------
# As in the final stage: both corners, the slice's early views, and the
# final extraction read ahead of the constraints, so that the budgets'
# reference registers are the ones its figures were timed with. Without the
# parasitics the core clock's reference fell on a register 23.5 ps later at
# SS, and the view read setup at SS 23.5 ps and hold at FF 8.2 ps below the
# final stage (run T18).
set mode $::env(HANDOFF_MODE)
source $flow_dir/rqs_top/corners.tcl
source $flow_dir/rqs_top/min_views.tcl
foreach corner [sta::scenes] {
  read_spef -corner $corner $build/final.spef
}
set ::clock_tree_built 1
read_constraints $sdc_dir/rqs_top_$mode.sdc
set_propagated_clock [all_clocks]

set written $work_dir/rqs_top_${mode}_written.sdc
write_sdc -no_timestamp -digits 4 $written

set view [open $out_dir/rqs_top_$mode.sdc w]
puts $view "# rqs_top_$mode.sdc: hand-off constraints of the top, $mode mode, slow and fast corners"
puts $view "# Written by flow/handoff/top_views.tcl from $sdc_dir/rqs_top_$mode.sdc"
puts $view "# on the final database; the reasons for the exceptions are given there."
set text [open $written]
puts -nonewline $view [read $text]
close $text
close $view
