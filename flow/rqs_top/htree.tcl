# ==============================================================================
# htree.tcl : folded H-tree from a south clock pin to the slice taps
# ==============================================================================

# ------------------------------------------------------------------------------
# Parameters
# ------------------------------------------------------------------------------
# The trunk and the vertical bars run on M7 up the spine centre line, the row
# crossbars on M6 to the two partner taps. The branch points are found from
# the taps: four rows of two, the bars at the midpoints between rows 0 and 1
# and rows 2 and 3, and the centre between those.
#
# The routing stages give non-leaf clock nets the trunk layers. A net that
# drives a slice's clock pin counts as a leaf and would take the signal
# layers, so each tap gets a buffer of its own beside the slice edge, and
# only its short drop to the pin leaves M6 and M7. A tree wire below those
# layers must lie within the drop reach (um) of a pin of its net.
set htree_trunk_cell   BUFx24_ASAP7_75t_L
set htree_cross_cell   BUFx12f_ASAP7_75t_L
set htree_tap_cell     BUFx12f_ASAP7_75t_L
set htree_root_offset  2.0
set htree_trunk_layers {M6 M7}
set htree_drop_reach   3.0
set htree_strap_layer  M5
set htree_rows         4

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------
proc centre_of {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A buffer at a point of the tree, NAME_driver, driving a new net NAME.
# Verilog keeps instances and nets in one name space, so the two differ.
proc tree_buffer {name master x y input_net} {
    set block [ord::get_db_block]
    set cell  [[ord::get_db] findMaster $master]
    set inst  [odb::dbInst_create $block $cell ${name}_driver]
    set x_low [expr {$x - [$cell getWidth] / 2}]
    set y_low [expr {$y - [$cell getHeight] / 2}]
    $inst setLocation $x_low $y_low
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set output_net [odb::dbNet_create $block $name]
    $output_net setSigType CLOCK
    [$inst findITerm Y] connect $output_net
    return $output_net
}

# Spans of the cells that legalization will not move, by row
proc fixed_spans {} {
    set spans [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
    return $spans
}

# Moves a tap buffer to the free row site nearest its slice pin and fixes it
# there. The other cells on that site are legalized round it.
proc place_at_pin {inst pin_box spans_name} {
    upvar $spans_name spans
    set block  [ord::get_db_block]
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    lassign [centre_of $pin_box] pin_x pin_y
    set best {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set row_y [$row_box yMin]
        if {[$row_box yMax] - $row_y != $height || abs($row_y + $height / 2 - $pin_y) > [ord::microns_to_dbu 10]} {
            continue
        }
        set site  [[$row getSite] getWidth]
        set left  [$row_box xMin]
        set right [expr {[$row_box xMax] - $width}]
        if {$right < $left} {
            continue
        }
        set start [expr {min(max($pin_x - $width / 2, $left), $right)}]
        set start [expr {$left + (($start - $left) / $site) * $site}]
        set row_spans [expr {[dict exists $spans $row_y] ? [dict get $spans $row_y] : {}}]
        for {set step 0} {$step < 400} {incr step} {
            set found {}
            foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                if {$x < $left || $x > $right} {
                    continue
                }
                set free 1
                foreach span $row_spans {
                    if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
                        set free 0
                    }
                }
                if {$free} {
                    set found $x
                    break
                }
            }
            if {$found ne ""} {
                set distance [expr {hypot($found + $width / 2 - $pin_x, $row_y + $height / 2 - $pin_y)}]
                if {[llength $best] == 0 || $distance < [lindex $best 0]} {
                    set best [list $distance $found $row]
                }
                break
            }
        }
    }
    if {[llength $best] == 0} {
        utl::error FLW 42 "htree: no free row site within 10 um of the pin for [$inst getName]"
    }
    lassign $best distance x row
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    dict lappend spans [[$row getBBox] yMin] [list $x [expr {$x + $width}]]
}

# Moves a buffer west by whole sites until it stands at least one track
# pitch clear of every supply wire of the layer that crosses its row, so
# that its pins rise to the trunk layers without stepping round the straps.
proc clear_of_supply {inst layer_name} {
    set block  [ord::get_db_block]
    set layer  [[ord::get_db_tech] findLayer $layer_name]
    set pitch  [$layer getPitch]
    set box    [$inst getBBox]
    set width  [expr {[$box xMax] - [$box xMin]}]
    set spans {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [$wire getTechLayer] ne $layer} {
                    continue
                }
                if {[$wire yMax] > [$box yMin] && [$wire yMin] < [$box yMax]} {
                    lappend spans [list [expr {[$wire xMin] - $pitch}] [expr {[$wire xMax] + $pitch}]]
                }
            }
        }
    }
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    lassign [$inst getLocation] x y
    for {set step 0} {$step < 200} {incr step} {
        set x_low [expr {$x - $step * $site}]
        set free 1
        foreach span $spans {
            if {[lindex $span 0] < $x_low + $width && [lindex $span 1] > $x_low} {
                set free 0
                break
            }
        }
        if {$free} {
            $inst setLocation $x_low $y
            return $step
        }
    }
    utl::error FLW 44 "htree: no place clear of the $layer_name supply within 200 sites west of [$inst getName]"
}

proc move_sinks {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------
# Builds the tree of one clock port to the slices' pins named tap_pin, with
# net and instance names that start with prefix, and optionally another
# crossbar cell. Returns a dict: the tree
# nets in order from the root, the half-bar net of each row, the tap pins by
# row, and the rows' and branch points' y coordinates.
proc htree_build {prefix port_name tap_pin {cross_cell ""}} {
    global htree_trunk_cell htree_cross_cell htree_tap_cell htree_root_offset htree_rows htree_strap_layer
    if {$cross_cell eq ""} {
        set cross_cell $htree_cross_cell
    }
    set block [ord::get_db_block]
    set port  [$block findBTerm $port_name]
    set root  [$port getNet]
    lassign [centre_of [$port getBBox]] tree_x pin_y

    # Taps by row, partners sharing a row
    set taps [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "rqs_slice"} {
            continue
        }
        set tap [$inst findITerm $tap_pin]
        lassign [centre_of [$tap getBBox]] x y
        dict lappend taps $y $tap
    }
    set row_ys [lsort -integer [dict keys $taps]]
    if {[llength $row_ys] != $htree_rows || [lsort -unique [lmap y $row_ys {llength [dict get $taps $y]}]] ne "2"} {
        utl::error FLW 40 "htree: expected $htree_rows rows of two $tap_pin taps, found [dict size $taps] rows"
    }

    # Branch points on the trunk's line
    set half_ys [list \
        [expr {([lindex $row_ys 0] + [lindex $row_ys 1]) / 2}] \
        [expr {([lindex $row_ys 2] + [lindex $row_ys 3]) / 2}]]
    set centre_y [expr {([lindex $half_ys 0] + [lindex $half_ys 1]) / 2}]
    set root_y   [expr {$pin_y + [ord::microns_to_dbu $htree_root_offset]}]

    # Trunk from the pin to the centre, with one repeater halfway
    set trunk_0 [tree_buffer ${prefix}_trunk_0 $htree_trunk_cell $tree_x $root_y $root]
    set trunk_1 [tree_buffer ${prefix}_trunk_1 $htree_trunk_cell $tree_x [expr {($root_y + $centre_y) / 2}] $trunk_0]
    set centre  [tree_buffer ${prefix}_centre $htree_trunk_cell $tree_x $centre_y $trunk_1]
    set nets [list $root $trunk_0 $trunk_1 $centre]

    # The centre buffer's output runs both north and south along the trunk.
    # Under the spine's M5 supply pair, its pin was reached on M4 west of
    # the pair, and the second branch's vias, kept apart from the first's by
    # the cut spacing, came up 3.6 um further north on M5 (runs T20 and T21).
    # West of the pair, the output pin spans the bar buffers' inputs.
    set shift [clear_of_supply [$block findInst ${prefix}_centre_driver] $htree_strap_layer]
    utl::info FLW 45 "htree: ${prefix}_centre_driver stands $shift sites west of the trunk line"

    # Bars to the row centres and crossbars to the taps
    set spans [fixed_spans]
    set row_halves [dict create]
    set row_taps   [dict create]
    foreach half {0 1} {
        set half_net [tree_buffer ${prefix}_half_$half $htree_trunk_cell $tree_x [lindex $half_ys $half] $centre]
        lappend nets $half_net
        foreach row [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
            set y [lindex $row_ys $row]
            set cross_net [tree_buffer ${prefix}_cross_$row $cross_cell $tree_x $y $half_net]
            lappend nets $cross_net

            # Tap buffers on the free sites nearest the pins
            set side 0
            foreach tap [dict get $taps $y] {
                lassign [centre_of [$tap getBBox]] tap_x tap_y
                set tap_net [tree_buffer ${prefix}_tap_${row}_$side $htree_tap_cell $tap_x $tap_y $cross_net]
                place_at_pin [$block findInst ${prefix}_tap_${row}_${side}_driver] [$tap getBBox] spans
                move_sinks [list $tap] $tap_net
                lappend nets $tap_net
                incr side
            }
            dict set row_halves $row $half_net
            dict set row_taps $row [dict get $taps $y]
        }
    }

    return [dict create nets $nets row_halves $row_halves row_taps $row_taps \
        row_ys $row_ys half_ys $half_ys centre_y $centre_y tree_x $tree_x root_y $root_y]
}

# Tap pins of a built tree, by name
proc htree_tap_names {tree} {
    set names {}
    dict for {row iterms} [dict get $tree row_taps] {
        foreach iterm $iterms {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $names
}
