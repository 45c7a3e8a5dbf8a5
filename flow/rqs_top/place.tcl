# ==============================================================================
# place.tcl : spine placement, repair and legalization
# ==============================================================================

# Platform settings of the synthesis run
set build $::env(TOP_BUILD)
source $build/synth/objects/vars.tcl
source $::env(TOP_FLOW)/../common/checks.tcl
source $::env(TOP_FLOW)/../common/scan.tcl
source $::env(TOP_FLOW)/scan_order.tcl
source $::env(TOP_FLOW)/port_registers.tcl

read_db $build/power.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Scan flops and clock gates
# ------------------------------------------------------------------------------
set scan_enable [$block findNet scan_en]
scan_swap_flops $block $scan_enable
scan_open_gates $block $scan_enable
scan_check_plain $block
global_connect

# ------------------------------------------------------------------------------
# Timing setup, slow corner
# ------------------------------------------------------------------------------
source $::env(PLATFORM_TCL)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_constraints constraints/rqs_top_func.sdc
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

check_supplies $block

# The spine's chains are stitched after placement, so their scan inputs are open here
check_constrained 1

# scan_en stays free in the flow, so that its net gets buffered and the scan
# paths are repaired along with the functional ones
unset_case_analysis [get_ports scan_en]

# Each tied input gets a tie cell of its own beside it
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
    lassign $tie cell port
    repair_tie_fanout -separation 1 [get_lib_pins */$cell/$port]
}

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
# A first pass without pins lets the pin placer see where the logic lands
global_placement -skip_io -density 0.6
source $::env(TOP_FLOW)/pins.tcl
check_pins_placed $block

# ------------------------------------------------------------------------------
# Egress output fence
# ------------------------------------------------------------------------------
# The dispatch output registers, cpl_ready and their clock gates are fenced
# at the north end of the spine, next to their pins, for global placement.
# Placed freely in run T13 they spread 270 um down the spine towards the
# dispatch FIFOs, and their outputs reached the pins over long wires. A
# band of 6 um stays free for the port buffers, and the fence is sized at
# 30% of its fenced cells' area. At 3 um and 45% (run T16b) the port
# buffers and repair cells filled the top 12 um of the spine to 80 to 109%
# in 4 x 2.2 um bins, and detailed route kept two shorts there for 25
# iterations. The pins are placed before the fence, since with it the pin
# placer broke its own window for cpl_msg[0] (PPL-0107). The fence is
# removed once the cells are legal, so that the clock and repair buffers of
# these registers can join them.
set die_box     [$block getDieArea]
set spine_left  [[[$block findInst u_slice0] getBBox] xMax]
set spine_right [[[$block findInst u_slice4] getBBox] xMin]
set fence_cells [port_output_cells $block {^(dsp[0-7]_valid|dsp[0-7]_msg\[|cpl_ready$)}]
set fence_area  0.0
foreach inst $fence_cells {
    set master [$inst getMaster]
    set fence_area [expr {$fence_area + double([$master getWidth]) * [$master getHeight]}]
}
set fence_width  [expr {$spine_right - $spine_left - [ord::microns_to_dbu 2]}]
set fence_height [expr {max([ord::microns_to_dbu 10], int($fence_area / 0.30 / $fence_width))}]
set fence_top    [expr {[$die_box yMax] - [ord::microns_to_dbu [expr {1.08 + 6.0}]]}]
set fence_region [odb::dbRegion_create $block egress_outputs]
$fence_region setRegionType EXCLUSIVE
odb::dbBox_create $fence_region [expr {$spine_left + [ord::microns_to_dbu 1]}] [expr {$fence_top - $fence_height}] \
    [expr {$spine_right - [ord::microns_to_dbu 1]}] $fence_top
set fence_group [odb::dbGroup_create $fence_region egress_outputs]
foreach inst $fence_cells {
    $fence_group addInst $inst
}
puts [format "place: %d egress output cells fenced in %.1f x %.1f um" [llength $fence_cells] \
    [ord::dbu_to_microns $fence_width] [ord::dbu_to_microns $fence_height]]

global_placement -timing_driven -density 0.6

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# Chains 128 to 142 on the core clock, 143 on the ring clock
set chains {}
for {set chain 128} {$chain < 143} {incr chain} {
    lappend chains [list $chain clk]
}
lappend chains {143 ring_clk}

file mkdir $build/reports
scan_stitch $block $chains $build/reports/scan_chains.rpt

# Checked as the functional constraints read, with scan_en held low
set_case_analysis 0 [get_ports scan_en]
check_constrained
unset_case_analysis [get_ports scan_en]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
estimate_parasitics -placement

buffer_ports -inputs -outputs
repair_design

detailed_placement
estimate_parasitics -placement
repair_timing -setup -sequence "sizeup,swap,buffer,vt_swap"
repair_design

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

odb::dbGroup_destroy $fence_group
odb::dbRegion_destroy $fence_region

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports

report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

report_checks -path_delay max -group_path_count 5 -path_group clk \
    -fields {slew cap fanout} -digits 1 > $reports/place_setup_clk.rpt
report_checks -path_delay max -group_path_count 3 -path_group ring_clk \
    -fields {slew cap fanout} -digits 1 > $reports/place_setup_ring_clk.rpt
report_checks -path_delay max -group_path_count 3 -path_group {path delay} \
    -fields {slew cap fanout} -digits 1 > $reports/place_setup_bounded.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/place_electrical.rpt

# Spine cells by kind, without the slices and the well taps
set counts [dict create cells 0 flops 0 clock_gates 0 buffers 0 slvt 0 taps 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        continue
    }
    if {[string match TAPCELL* $name]} {
        dict incr counts taps
        continue
    }
    dict incr counts cells
    if {[string match *_ASAP7_75t_SL $name]} {
        dict incr counts slvt
    }
    if {[string match DFF* $name] || [string match SDF* $name]} {
        dict incr counts flops
    } elseif {[string match ICG* $name]} {
        dict incr counts clock_gates
    } elseif {[string match BUF* $name]} {
        dict incr counts buffers
    }
}
set summary [open $reports/place_cells.rpt w]
dict for {kind count} $counts {
    puts $summary [format "%-12s %7d" $kind $count]
}
close $summary
puts "place: spine [dict get $counts cells] cells, [dict get $counts flops] flops"

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------
write_db $build/place.odb
write_verilog $build/place.v
