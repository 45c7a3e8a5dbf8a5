# ==============================================================================
# view_derate_bad.tcl : one session of tests/view_derate_bad.sh
# ==============================================================================
# Writes the routed slice's slow timing model as views.tcl does and passes it
# to view_derate::derate_input_checks, after moving one setup arc by 1 ps
# where VIEW_DERATE_FAULT is set. Run from the repository root in openroad.
set flow_dir [file normalize flow]
set work     $::env(VIEW_DERATE_WORK)
set slice_corners slow
source $flow_dir/rqs_slice/corners.tcl
source $flow_dir/rqs_slice/view_derate.tcl

read_db build/rqs_slice/final.odb
read_spef build/rqs_slice/views/rqs_slice.spef
set ::clock_tree_built 1
read_sdc build/rqs_slice/views/rqs_slice_slow.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name rqs_slice_slow -cell_name rqs_slice $work/model.lib
set lib_file [open $work/model.lib]
set lib_text [read $lib_file]
close $lib_file

if {[info exists ::env(VIEW_DERATE_FAULT)]} {
  # The first setup constraint of the model, 1 ps larger
  set index [string first "timing_type : setup_rising;" $lib_text]
  if {$index < 0 || ![regexp -indices -start $index {values\("(-?[0-9.]+)"\)} $lib_text -> range]} {
    puts "FAULT no setup arc found to change"
    exit 1
  }
  set value [string range $lib_text {*}$range]
  set lib_text [string replace $lib_text {*}$range [format %.5f [expr {$value + 1.0}]]]
  puts "FAULT setup arc $value moved to [format %.5f [expr {$value + 1.0}]]"
}

view_derate::derate_input_checks $lib_text $work/view_derate.rpt
puts "DERATED"
