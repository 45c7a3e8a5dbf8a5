# ==============================================================================
# eco.tcl : closing repair on the routed top
# ==============================================================================
# Repairs slew, setup and hold on the routed database, timed on the routed
# slice's views with the route stage's parasitics. The cells that were there
# stay in place, new and resized cells are legalised around them, and only
# the nets whose pins changed are routed again, with the two clock crossbars
# that the router left too close to a supply strap. It writes eco.odb,
# eco.def, eco.v and eco.spef, which the final stage reads.
#
# The detailed router works over the whole design here, so the stage takes
# about the time of a full detailed route.

set build $::env(TOP_BUILD)
set views $::env(SLICE_VIEWS)
source $build/synth/objects/vars.tcl
source $::env(TOP_FLOW)/../common/checks.tcl
source $::env(TOP_FLOW)/../common/extraction.tcl
source $::env(TOP_FLOW)/write_views.tcl

read_db $build/route.odb
set block [ord::get_db_block]

source $::env(TOP_FLOW)/corners.tcl
source $::env(TOP_FLOW)/route_setup.tcl
set_routing_layers -signal M2-M7 -clock M5-M7

set reports $build/reports
file mkdir $reports

# Hold is repaired to this margin, in ps. Sign-off read run T11's ECO
# result 6 ps worse than the stage's own extraction on a scan input's hold
# (-0.7 ps at FF against +5.3 ps), so the margin is 10 ps.
set hold_margin 10

# ------------------------------------------------------------------------------
# Timing on the routed slice's views
# ------------------------------------------------------------------------------
# Fill goes first: removing cells after parasitics are set leaves the
# estimator with stale nets, and repair then stops (EST-0104)
# Extraction would drop the routed wires' patches from this database, so the
# parasitics are those that the route stage extracted after writing it
remove_fillers
foreach corner [sta::scenes] {
    read_spef -corner $corner $build/route.spef
}
source $::env(TOP_FLOW)/port_hold.tcl
tighten_port_hold $views

proc eco_slacks {label} {
    foreach corner {slow fast} {
        set setup [sta::worst_slack_scene [sta::find_scene $corner] max]
        set hold  [sta::worst_slack_scene [sta::find_scene $corner] min]
        puts [format "eco: %-22s %-4s setup %8.1f ps  hold %8.1f ps" $label $corner \
            [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
    }
}
eco_slacks "before repair"

# ------------------------------------------------------------------------------
# Hold repair on the routed database
# ------------------------------------------------------------------------------
# The place and master of every cell before the repair
set before_cells [dict create]
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# The scan enable tree stays as built: the flow times shift paths with
# scan_en free, and setup repair would resize the tree for paths that the
# functional mode holds off
set scan_nets [list [[$block findBTerm scan_en] getNet]]
set scan_cells 0
for {set index 0} {$index < [llength $scan_nets]} {incr index} {
    set net [lindex $scan_nets $index]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            incr scan_cells
            lappend scan_nets [[$inst findITerm Y] getNet]
        }
    }
}
puts "eco: scan enable tree held, $scan_cells buffers and [llength $scan_nets] nets"

global_route -start_incremental

# The repaired nets are routed again, and in run T10's ECO one of the
# sixteen ring_out_data nets from slice 7, repaired to 320 ps on the
# extracted wires, came back at 405 ps on its new route: slew is repaired
# with 20% to spare
repair_design -slew_margin 20
repair_timing -setup -sequence "sizeup,swap,buffer,vt_swap"
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20 -max_utilization 90 -verbose

# Only the new and resized cells move: the cells that were there are locked
# while the placer legalises them. Resized cells stay free, since a larger
# cell locked in place overlaps its neighbour (run T10's ECO stopped in the
# detailed router with DRT-1231 on a neighbour's pin).
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name] && [lindex [dict get $before_cells $name] 1] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement {150 150}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Cells that the repair resized or that moved, and new cells
set changed_cells 0
set new_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name]} {
        incr new_cells
    } elseif {[dict get $before_cells $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        incr changed_cells
    }
}

# Every signal net loses its wire and is routed again on its guides. With
# the other wires kept, the router found no access point for one flop's scan
# enable pin (DRT-1231) in four tries on run T10, with no new or changed
# cell within 1 um of it; the route stage had reached that pin with no wire
# yet drawn.
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
# The crossbars to slices 4 and 6 ended every route (runs T6, T7, T9, T10)
# with an M7 jog 52 nm from the VSS strap over the slice's clk pin, also with
# M5 open to clocks. They lose their double-spacing rule and are routed
# again, so that the router can reach the pin from M5 or M6 at single
# spacing.
foreach name {clk_cross_0 clk_cross_2} {
    set net [$block findNet $name]
    $net setNonDefaultRule NULL
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco: $new_cells new cells, $changed_cells resized or moved cells, $rerouted nets to route again"

# The incremental router counts the kept wires' tracks as used and reports
# congestion where the new buffers crowd in (GRT-0116 on a trial ECO of run
# T3); the detailed router resolves the overflow, and its markers decide
global_route -end_incremental -allow_congestion

detailed_route \
    -output_drc $reports/eco_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1

check_antennas -report_file $reports/eco_antenna.rpt

# ------------------------------------------------------------------------------
# Fill and final views
# ------------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies $block

write_routed_views $build eco
eco_slacks "after repair"

report_checks -path_delay max -group_path_count 5 -corner slow \
    -fields {slew cap fanout} -digits 1 > $reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast \
    -fields {slew cap fanout} -digits 1 > $reports/eco_hold_fast.rpt
report_checks -path_delay min -group_path_count 5 -corner slow \
    -fields {slew cap fanout} -digits 1 > $reports/eco_hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
report_design_area
