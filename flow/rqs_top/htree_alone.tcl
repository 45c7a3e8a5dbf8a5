# ==============================================================================
# htree_alone.tcl : core clock H-tree alone on the placed top
# ==============================================================================

set build $::env(TOP_BUILD)
set views $::env(SLICE_VIEWS)
source $build/synth/objects/vars.tcl
source $::env(TOP_FLOW)/../common/checks.tcl

read_db $build/place.odb
set block [ord::get_db_block]

source $::env(TOP_FLOW)/corners.tcl
read_constraints constraints/rqs_top_func.sdc
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M7

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------
source $::env(TOP_FLOW)/htree.tcl
set tree [htree_build clk clk clk]
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Tap arrivals at SS
# ------------------------------------------------------------------------------
set reports $build/reports
file mkdir $reports
set report [open $reports/htree.rpt w]
set arrivals {}
foreach name [htree_tap_names $tree] {
    set arrival [get_property [sta::find_pin $name] arrival_max_rise]
    lappend arrivals $arrival
    puts $report [format "tap %-16s %7.1f ps" $name $arrival]
}
puts $report [format "tap spread %.1f ps at SS, %d taps, %d tree nets" \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] \
    [llength $arrivals] [llength [dict get $tree nets]]]
close $report
puts [read [open $reports/htree.rpt]]
