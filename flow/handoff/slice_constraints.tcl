# ==============================================================================
# slice_constraints.tcl  Slice SDC view of one mode and corner
# ==============================================================================

set flow_dir  [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(SLICE_BUILD)
set corner    $::env(HANDOFF_CORNER)
set mode      $::env(HANDOFF_MODE)
set out_dir   $::env(HANDOFF_OUT)
set work_dir  $::env(HANDOFF_WORK)
set sdc_dir   $::env(HANDOFF_CONSTRAINTS)

set slice_corners [list $corner]
source $flow_dir/rqs_slice/corners.tcl
source $flow_dir/common/checks.tcl

read_db $build_dir/final.odb
read_spef -corner $corner $build_dir/extracted_$corner.spef

# ------------------------------------------------------------------------------
# Constraints as the views stage reads them
# ------------------------------------------------------------------------------
# The budgets count from the register nearest the mean clock arrival, which
# the views stage picks in a session of one corner with the parasitics
# already read. This session does the same, so each corner gets its own file
# and each Liberty view has the reference pins it was modelled with. The
# driving cell is left out as in the views, because the top's own repeaters
# drive the slice pins, and the clock pins take the budget's transition as
# there. Without it the clock pins had an ideal edge, and the view read
# setup at SS 1.5 ps and hold at FF 1.0 ps above the views stage (run T18).
set source_sdc [open $sdc_dir/rqs_slice_$mode.sdc]
set plain_sdc  $work_dir/rqs_slice_${mode}_$corner.sdc
set plain      [open $plain_sdc w]
# A command continued over lines is dropped whole
set sdc_text [string map [list "\\\n" " "] [read $source_sdc]]
foreach line [split $sdc_text \n] {
  if {![string match set_driving_cell* $line]} {
    puts $plain $line
  }
}
puts $plain {set_input_transition $clock_pin_transition [get_ports {clk ring_clk}]}
close $source_sdc
close $plain

set ::clock_tree_built 1
read_constraints $plain_sdc
set_propagated_clock [all_clocks]

puts [corner_slacks]

# ------------------------------------------------------------------------------
# Written view
# ------------------------------------------------------------------------------
set written $work_dir/rqs_slice_${mode}_${corner}_written.sdc
write_sdc -no_timestamp -digits 4 $written

set view [open $out_dir/rqs_slice_${mode}_$corner.sdc w]
puts $view "# rqs_slice_${mode}_$corner.sdc: hand-off constraints of the slice, $mode mode, $corner corner"
puts $view "# Written by flow/handoff/slice_constraints.tcl from $sdc_dir/rqs_slice_$mode.sdc"
puts $view "# on the final database; the reasons for the exceptions are given there."
# write_sdc lists the SRAM derates in no fixed order, so they are sorted to
# keep the view's checksum from one regeneration to the next
set text [open $written]
set lines {}
set derates {}
foreach line [split [read $text] \n] {
  if {[string match {set_timing_derate -cell_delay * \[get_lib_cells *} $line]} {
    lappend derates $line
    continue
  }
  if {[llength $derates] > 0} {
    lappend lines {*}[lsort $derates]
    set derates {}
  }
  lappend lines $line
}
close $text
puts -nonewline $view [join $lines \n]
close $view
