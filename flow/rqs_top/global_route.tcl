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
# The layers keep 18% of their tracks in reserve. With 25%, the repair
# rounds of run T11's first attempt ran three gcells at the north end of the
# spine one track over, and the incremental route sent a 52 um scan net of
# slice 7 round the die's east edge (70 fF, -441 ps at SS); the router
# itself proposed 18% (GRT-0704). With 18%, the same tree ended its repairs
# at -1.1 ps with no congestion.
set_global_routing_layer_adjustment M2-M7 0.18

set reports $build/reports
file mkdir $reports
global_route \
    -congestion_report_file $reports/route_congestion.rpt \
    -verbose

# ------------------------------------------------------------------------------
# Repair on the global route
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
source $::env(TOP_FLOW)/port_hold.tcl
tighten_port_hold $views
foreach corner {slow fast} {
    puts "route: $corner corner, global route"
    report_checks -path_delay max -corner $corner -format end
    report_checks -path_delay min -corner $corner -format end
}

# The incremental sessions allow congestion: in run T8 the reroute inside
# the hold repair stopped the stage (GRT-0232) where the first route had no
# overflow. What overflow remains is left to the detailed router, whose
# markers decide.
global_route -start_incremental -allow_congestion
repair_design
repair_timing -setup -sequence "sizeup,swap,buffer,vt_swap"
# Hold keeps 10 ps in hand for the step from this estimate to extraction
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10
set_dont_use $delay_cells

# Repeaters that repair puts on a wire across a slice need more than the
# default reach of 27 um to find a row: in the first global route on the
# egress fence five of them found none (DPL-0036)
detailed_placement -max_displacement {150 150}
global_route -end_incremental -allow_congestion

# The reroute of the nets that the hold buffers touched can send long nets
# round the crowded spine: a scan input to a row-2 slice came back with
# 79 fF, 1.2 ns of slew and 199 ps of setup miss. A second round repairs
# slew and setup on the new routes.
estimate_parasitics -global_routing
global_route -start_incremental -allow_congestion
repair_design
repair_timing -setup -sequence "sizeup,swap,buffer,vt_swap"
detailed_placement -max_displacement {150 150}
global_route -end_incremental -allow_congestion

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
