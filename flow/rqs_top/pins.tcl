# ==============================================================================
# pins.tcl : pin edges and windows of the top
# ==============================================================================

set block       [ord::get_db_block]
set die_box     [$block getDieArea]
set spine_left  [ord::dbu_to_microns [[[$block findInst u_slice0] getBBox] xMax]]
set spine_right [ord::dbu_to_microns [[[$block findInst u_slice4] getBBox] xMin]]
set centre      [ord::dbu_to_microns [expr {([$die_box xMin] + [$die_box xMax]) / 2}]]
set scan_reach  30.0

# Window on one edge, as the pin placer's region
proc edge_window {edge from to} {
    return [format "%s:%.3f-%.3f" $edge $from $to]
}

# ------------------------------------------------------------------------------
# Clock roots
# ------------------------------------------------------------------------------
# The clock trunk climbs the spine centre on M7 from this pin. The location
# is the pin's centre, so it stands half its length inside the die edge.
set track_pitch 0.064
set clock_x [expr {round(($centre - 0.016) / $track_pitch) * $track_pitch + 0.016}]
place_pin -pin_name clk -layer M7 -location [list $clock_x 0.2] -pin_size {0.032 0.4}

# The ring_clk tree climbs beside it, 2 um to the west. Fixed there by
# place_pin, the pin made the pin placer put cpl_msg[0] outside its window
# (PPL-0107), so it gets a window of its own.
set ring_clock_x [expr {$clock_x - 2.0}]
set_io_pin_constraint -region [edge_window bottom [expr {$ring_clock_x - 0.5}] [expr {$ring_clock_x + 0.5}]] \
    -pin_names ring_clk

# ------------------------------------------------------------------------------
# South edge
# ------------------------------------------------------------------------------
set south_spine [edge_window bottom [expr {$spine_left + 1}] [expr {$spine_right - 1}]]

set_io_pin_constraint -region $south_spine -pin_names {rst_n ring_rst_n scan_en}
set_io_pin_constraint -region $south_spine -pin_names [get_ports {ing_valid ing_ready ing_desc[*]}]
set_io_pin_constraint -region $south_spine -pin_names [get_ports {ring_in_* ring_out_*}]

# Chain 16 k + c is chain c of u_slice<k>; 128 to 143 serve the spine. The
# chains of the northern slice of each column leave by the north edge and
# the rest by the south edge. With rows 2 and 3 on the north edge, the row-2
# scan nets joined the dispatch buses in the crowded north end of the spine,
# and after hold repair the router sent them round the die edge (run T6: a
# 75 um net routed over 389 um, -352 ps at global route).
set south_left  {}
set south_right {}
set north_left  {}
set north_right {}
set spine_chains {}
for {set chain 0} {$chain < 144} {incr chain} {
    set ports [list [format {scan_in[%d]} $chain] [format {scan_out[%d]} $chain]]
    set slice [expr {$chain / 16}]
    if {$slice >= 8} {
        lappend spine_chains {*}$ports
    } elseif {$slice < 3} {
        lappend south_left {*}$ports
    } elseif {$slice == 3} {
        lappend north_left {*}$ports
    } elseif {$slice < 7} {
        lappend south_right {*}$ports
    } else {
        lappend north_right {*}$ports
    }
}
set_io_pin_constraint -region $south_spine -pin_names [get_ports $spine_chains]
set_io_pin_constraint -region [edge_window bottom [expr {$spine_left - $scan_reach}] $spine_left] \
    -pin_names [get_ports $south_left]
set_io_pin_constraint -region [edge_window bottom $spine_right [expr {$spine_right + $scan_reach}]] \
    -pin_names [get_ports $south_right]

# ------------------------------------------------------------------------------
# North edge
# ------------------------------------------------------------------------------
set dispatch_reach 30.0

set_io_pin_constraint -region [edge_window top $spine_left $spine_right] \
    -pin_names [get_ports {cpl_valid cpl_ready cpl_msg[*]}]
set_io_pin_constraint -region [edge_window top [expr {$spine_left - $dispatch_reach}] $centre] \
    -pin_names [get_ports {dsp0_* dsp1_* dsp2_* dsp3_*}]
set_io_pin_constraint -region [edge_window top $centre [expr {$spine_right + $dispatch_reach}]] \
    -pin_names [get_ports {dsp4_* dsp5_* dsp6_* dsp7_*}]

# The port buffers of scan pins must reach the spine rows, so the north
# scan windows share the dispatch windows' outer 30 um
set_io_pin_constraint -region [edge_window top [expr {$spine_left - $scan_reach}] $spine_left] \
    -pin_names [get_ports $north_left]
set_io_pin_constraint -region [edge_window top $spine_right [expr {$spine_right + $scan_reach}]] \
    -pin_names [get_ports $north_right]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
place_pins \
    -hor_layers M4 \
    -ver_layers {M5 M7} \
    -min_distance 2 \
    -min_distance_in_tracks \
    -exclude left:* \
    -exclude right:*
