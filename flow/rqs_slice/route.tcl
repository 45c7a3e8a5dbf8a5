# ==============================================================================
# route.tcl  Slice global route and repair at global-route parasitics
# ==============================================================================

set flow_dir  [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(SLICE_BUILD)
set sdc_file  [file dirname $flow_dir]/constraints/rqs_slice_func.sdc

set slice_corners {slow fast}
source $flow_dir/rqs_slice/corners.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/timing.tcl
source $flow_dir/common/reports.tcl

read_db $build_dir/cts.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set ::clock_tree_built 1
setup_timing $sdc_file
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# M6 reservation
# ------------------------------------------------------------------------------
# The power grid stage blocks every third M6 track over the die. Both routers
# honour those obstructions, so the tracks stay free for the top; here they
# are only counted, to stop on a database that lost them.
set m6 [$tech findLayer M6]
set reserved 0
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $m6} {
    incr reserved
  }
}
set expected [expr {([[$block getDieArea] yMax] - 16 - 16) / 192 + 1}]
if {$reserved != $expected} {
  utl::error FLW 40 "found $reserved reserved M6 tracks, expected $expected"
}
puts "Reserved M6 tracks: $reserved"

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/route_congestion.rpt -verbose

estimate_parasitics -global_routing
puts "At global route\n[corner_slacks]"

# Repair on global route parasitics, then route the moved nets again
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 10 -max_buffer_percent 20 -max_utilization 85
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/route_congestion_repair.rpt

# Legalizing the hold buffers and routing their nets again took up to 10 ps
# of FF hold (run S6), so hold is repaired once more on the new routes. A
# 20 ps margin in one pass instead took the hold buffers over 10% of the
# cell area.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 10 -max_buffer_percent 20 -max_utilization 85
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/route_congestion_repair.rpt

estimate_parasitics -global_routing
puts "After repair at global route\n[corner_slacks]"
set grt_report [open $build_dir/reports/route_global.rpt w]
puts $grt_report [corner_slacks]
close $grt_report

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# The ASAP7 technology LEF has no antenna rules and the kit no diode cell, so
# there is nothing to repair. The check stays, and stops on any finding.
proc stop_on_antennas {stage} {
  set violations [check_antennas]
  if {$violations > 0} {
    utl::error FLW 41 "$violations antenna violations after $stage, and no diode cell to repair them"
  }
}
stop_on_antennas "global route"

write_db $build_dir/global_route.odb
