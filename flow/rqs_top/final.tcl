# ==============================================================================
# final.tcl : final views of the routed top, timed on the routed slice's views
# ==============================================================================
# This stage takes the repaired top of the ECO stage, writes the final
# database, DEF, netlist and parasitics, and times it with extraction on the
# views of the routed slice (SLICE_VIEWS), which sign-off reads too.

set build $::env(TOP_BUILD)
set views $::env(SLICE_VIEWS)
source $build/synth/objects/vars.tcl
source $::env(TOP_FLOW)/../common/checks.tcl
source $::env(TOP_FLOW)/../common/extraction.tcl
source $::env(TOP_FLOW)/write_views.tcl

read_db $build/eco.odb
set block [ord::get_db_block]

source $::env(TOP_FLOW)/corners.tcl
source $::env(TOP_FLOW)/min_views.tcl

set reports $build/reports
file mkdir $reports

# The parasitics come first: the port budgets pick their reference register
# when the constraints are read, and read before the SPEF they picked one
# that put run T13's setup at SS 12 ps above sign-off's
write_routed_views $build final
source $::env(TOP_FLOW)/route_setup.tcl

set summary [open $reports/final_slacks.rpt w]
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set line [format "final: %-4s setup %8.1f ps  hold %8.1f ps" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    puts $line
    puts $summary $line
}
close $summary

report_checks -path_delay max -group_path_count 5 -corner slow \
    -fields {slew cap fanout} -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast \
    -fields {slew cap fanout} -digits 1 > $reports/final_hold_fast.rpt
report_checks -path_delay min -group_path_count 5 -corner slow \
    -fields {slew cap fanout} -digits 1 > $reports/final_hold_slow.rpt
report_checks -path_delay min -group_path_count 200 -corner slow -format end > $reports/final_hold_slow_ends.rpt
report_checks -path_delay min -group_path_count 200 -corner fast -format end > $reports/final_hold_fast_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_design_area
