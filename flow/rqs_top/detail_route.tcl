# ==============================================================================
# detail_route.tcl : detailed route on the tree's slice views
# ==============================================================================
# The tree and both routing stages read slice views written from the slice's
# tree database, so that the top can be routed while the slice is; the ECO
# stage (eco.tcl) then times the routed top on the routed slice's views and
# repairs it. This stage writes route.odb, with fill, for that stage.

# Platform settings of the synthesis run. They name the slice views of the
# synthesis run, so the views for timing are taken first.
set build $::env(TOP_BUILD)
set views $::env(SLICE_VIEWS)
source $build/synth/objects/vars.tcl
source $::env(TOP_FLOW)/../common/checks.tcl

read_db $build/global_route.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Timing setup, slow and fast corners
# ------------------------------------------------------------------------------
source $::env(TOP_FLOW)/corners.tcl

source $::env(TOP_FLOW)/route_setup.tcl

set reports $build/reports
file mkdir $reports

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# ASAP7's technology LEF carries no antenna rules, so this check finds
# nothing to repair unless the kit changes
check_antennas -report_file $reports/route_antenna.rpt

# ------------------------------------------------------------------------------
# Tap drops on the tree's layers
# ------------------------------------------------------------------------------
# A net that drives a slice clock pin is a leaf, which the global router
# gives the signal layers. The ring_clk pins lie 9 um inside the slice edge,
# beyond the nearest row, and the global route of run T20 took those tap
# nets 10 um along M2 and M4. They are routed again alone on the tree's
# layers, so that only their pin access goes lower; every other net keeps
# its guides.
set tap_nets {}
foreach net [$block getNets] {
    if {[regexp {^clk(_ring)?_tap_[0-9]+_[01]$} [$net getName]]} {
        lappend tap_nets [$net getName]
    }
}
if {[llength $tap_nets] != 16} {
    utl::error FLW 43 "detail_route: [llength $tap_nets] tap nets found, 16 expected"
}
set_routing_layers -signal $clock_layers -clock $clock_layers
set_nets_to_route $tap_nets
global_route
set_routing_layers -signal M2-M7 -clock $clock_layers

# ------------------------------------------------------------------------------
# M7 lanes of the trees' vertical nets
# ------------------------------------------------------------------------------
source $::env(TOP_FLOW)/tree_lanes.tcl
set lane_nets {}
foreach prefix {clk clk_ring} {
    foreach level {trunk_0 trunk_1 centre half_0 half_1} {
        lappend lane_nets ${prefix}_$level
    }
}
set lane_lines [tree_lane_guides $lane_nets]
set lane_report [open $reports/tree_lanes.rpt w]
puts $lane_report [join $lane_lines \n]
close $lane_report
puts [join $lane_lines \n]

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
# The route ends after 25 iterations. Run T16b's went from 11,106 markers to
# 2 by its 19th iteration (64 minutes) and kept those 2 through its 46th (32
# minutes more). Markers left here are routed again by the ECO stage, whose
# own markers decide (eco.tcl).
detailed_route \
    -output_drc $reports/route_drc.rpt \
    -drc_report_iter_step 5 \
    -droute_end_iter 25 \
    -verbose 1

check_antennas -report_file $reports/route_antenna_final.rpt

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
# The taps become the slice's RVT ones, of the same size and pins. Sign-off's
# well check counts only the top's own tap masters, and with the platform's
# LVT taps it found every well inside the slices untied.
set slice_tap [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set swapped_taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME) && [$inst getMaster] ne $slice_tap} {
        $inst swapMaster $slice_tap
        incr swapped_taps
    }
}
puts "route: $swapped_taps taps swapped to TAPCELL_ASAP7_75t_R"

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies $block

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
write_db $build/route.odb

source $::env(TOP_FLOW)/../common/extraction.tcl
extract_routed $build/route.spef

foreach corner {slow fast} {
    puts "route: $corner corner, extracted"
    report_checks -path_delay max -corner $corner -format end
    report_checks -path_delay min -corner $corner -format end
}
report_checks -path_delay max -group_path_count 5 -corner slow \
    -fields {slew cap fanout} -digits 1 > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast \
    -fields {slew cap fanout} -digits 1 > $reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
report_wire_length -net $tree_nets -detailed_route -verbose -file $reports/route_clock_tree.csv
report_design_area
