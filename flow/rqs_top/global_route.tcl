# ==============================================================================
# global_route.tcl : global route, repair and congestion map
# ==============================================================================

# Platform settings of the synthesis run. They name the slice views of the
# synthesis run, so the views for timing are taken first.
set build $::env(TOP_BUILD)
set views $::env(SLICE_VIEWS)
source $build/synth/objects/vars.tcl
source $::env(TOP_FLOW)/../common/checks.tcl

read_db $build/cts.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Timing setup, slow and fast corners
# ------------------------------------------------------------------------------
source $::env(TOP_FLOW)/corners.tcl

source $::env(TOP_FLOW)/route_setup.tcl

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# Signals use M2 to M7, with M8 and M9 left to the supply mesh. Clock nets
# above the leaves, the scripted tree among them, keep to M6 and M7, where
# the slices leave every third M6 track open.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25

set reports $build/reports
file mkdir $reports
global_route \
    -congestion_report_file $reports/route_congestion.rpt \
    -verbose

# ------------------------------------------------------------------------------
# Repair on the global route
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
foreach corner {slow fast} {
    puts "route: $corner corner, global route"
    report_checks -path_delay max -corner $corner -format end
    report_checks -path_delay min -corner $corner -format end
}

global_route -start_incremental
repair_design
repair_timing -setup -sequence "sizeup,swap,buffer,vt_swap"
# Hold keeps 10 ps in hand: run T3 lost up to 72 ps of hold between this
# estimate and extraction, which the ECO stage repairs on the routed views
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
foreach corner {slow fast} {
    puts "route: $corner corner, after repair"
    report_checks -path_delay max -corner $corner -format end
    report_checks -path_delay min -corner $corner -format end
}

write_db $build/global_route.odb

# ------------------------------------------------------------------------------
# Congestion map
# ------------------------------------------------------------------------------
# The picture is taken in the GUI, which ends the session
set ::picture_stem route_congestion
gui::show "source $::env(TOP_FLOW)/congestion_picture.tcl" false
