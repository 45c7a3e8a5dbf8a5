# ==============================================================================
# tree_lanes.tcl : an M7 lane of its own for each vertical net of the H-trees
# ==============================================================================
# The trunk, the centre net and the two bars of each tree run up and down the
# spine along the same line, up to three side by side, beside the spine's
# leaf clock nets. The global router put some of them in one gcell column:
# in run T22 the centre net's north branch shared the row 2/3 bar's column
# over 70 um, and the detailed router, moving one of them aside, crossed an
# M6 supply pair on M5 for 3.9 um (as it did for the row 0/1 bar beside the
# leaf nets' M7). Each vertical tree net therefore gets new guides: one gcell
# column of M7 over its whole span, at least one column away from every
# other tree net's lane, within a few columns of its driver and with as
# little of other nets' M7 as can be had there; and at each pin, the pin's
# stack and an M6 run to the lane over three gcell rows, so that an M6
# supply pair across the pin's row leaves room.

# Index of the gcell that holds a coordinate, in a sorted list of gcell edges
proc lane_gcell {edges value} {
    set low 0
    set high [expr {[llength $edges] - 1}]
    while {$high - $low > 1} {
        set middle [expr {($low + $high) / 2}]
        if {[lindex $edges $middle] <= $value} {
            set low $middle
        } else {
            set high $middle
        }
    }
    return $low
}

# Writes the lanes of the named nets and returns one report line per net.
# A net with no column clear of the other lanes within max_shift columns of
# its driver keeps the global router's guides, and its line says so.
proc tree_lane_guides {net_names {max_shift 4}} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set grid  [$block getGCellGrid]
    set xs    [$grid getGridX]
    set ys    [$grid getGridY]
    lappend xs [[$block getDieArea] xMax]
    lappend ys [[$block getDieArea] yMax]
    set last_row [expr {[llength $ys] - 2}]
    set m7    [$tech findLayer M7]
    set m6    [$tech findLayer M6]
    set stack [lmap name {M1 M2 M3 M4 M5 M6} {$tech findLayer $name}]

    # Rows of each column that other nets' M7 guides take
    set taken [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getName] in $net_names} {
            continue
        }
        foreach guide [$net getGuides] {
            if {[$guide getLayer] ne $m7} {
                continue
            }
            set box [$guide getBox]
            set row_low  [lane_gcell $ys [$box yMin]]
            set row_high [lane_gcell $ys [expr {[$box yMax] - 1}]]
            for {set column [lane_gcell $xs [$box xMin]]} {[lindex $xs $column] < [$box xMax]} {incr column} {
                dict lappend taken $column [list $row_low $row_high]
            }
        }
    }

    # Pins of each net in gcells, longest span first
    set nets {}
    foreach name $net_names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 46 "tree_lanes: no net $name"
        }
        set pins {}
        set driver_column -1
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            set column [lane_gcell $xs [expr {([$box xMin] + [$box xMax]) / 2}]]
            set row    [lane_gcell $ys [expr {([$box yMin] + [$box yMax]) / 2}]]
            lappend pins [list $column $row]
            if {[$iterm isOutputSignal]} {
                set driver_column $column
            }
        }
        if {$driver_column < 0 || [llength $pins] < 2} {
            utl::error FLW 47 "tree_lanes: $name has no driver or no load"
        }
        set rows [lmap pin $pins {lindex $pin 1}]
        set row_low  [expr {max([tcl::mathfunc::min {*}$rows] - 1, 0)}]
        set row_high [expr {min([tcl::mathfunc::max {*}$rows] + 1, $last_row)}]
        lappend nets [list [expr {$row_high - $row_low}] $net $pins $driver_column $row_low $row_high]
    }
    set nets [lsort -integer -decreasing -index 0 $nets]

    set lanes {}
    set lines {}
    foreach entry $nets {
        lassign $entry span net pins driver_column row_low row_high

        # The column of least cost: a tenth of the span shared with other
        # nets' M7 costs as much as one column of distance from the driver
        set lane -1
        set best_cost {}
        set best_shared 0
        for {set shift [expr {-$max_shift}]} {$shift <= $max_shift} {incr shift} {
            set column [expr {$driver_column + $shift}]
            set clear 1
            foreach other $lanes {
                lassign $other other_column other_low other_high
                if {abs($other_column - $column) <= 1 && $other_low <= $row_high && $other_high >= $row_low} {
                    set clear 0
                }
            }
            if {!$clear} {
                continue
            }
            set shared 0
            if {[dict exists $taken $column]} {
                set rows_taken [dict create]
                foreach rows [dict get $taken $column] {
                    for {set row [expr {max([lindex $rows 0], $row_low)}]} {$row <= min([lindex $rows 1], $row_high)} {incr row} {
                        dict set rows_taken $row 1
                    }
                }
                set shared [dict size $rows_taken]
            }
            set cost [expr {100.0 * $shared / ($row_high - $row_low + 1) + 10 * abs($shift)}]
            if {$best_cost eq "" || $cost < $best_cost} {
                set best_cost   $cost
                set best_shared $shared
                set lane        $column
            }
        }
        if {$lane < 0} {
            lappend lines [format "%-18s no M7 column clear of the other lanes within %d of its driver; global route guides kept" \
                [$net getName] $max_shift]
            continue
        }
        lappend lanes [list $lane $row_low $row_high]

        $net clearGuides
        set lane_low  [lindex $xs $lane]
        set lane_high [lindex $xs [expr {$lane + 1}]]
        odb::dbGuide_create $net $m7 $m7 \
            [odb::new_Rect $lane_low [lindex $ys $row_low] $lane_high [lindex $ys [expr {$row_high + 1}]]] 0
        foreach pin [lsort -unique $pins] {
            lassign $pin column row
            set y_low  [lindex $ys [expr {max($row - 1, 0)}]]
            set y_high [lindex $ys [expr {min($row + 1, $last_row) + 1}]]
            set x_low  [lindex $xs $column]
            set x_high [lindex $xs [expr {$column + 1}]]
            # The pin's stack, M1 to M5, in its own column
            for {set level 0} {$level < 5} {incr level} {
                set guide [odb::dbGuide_create $net [lindex $stack $level] [lindex $stack [expr {$level + 1}]] \
                    [odb::new_Rect $x_low $y_low $x_high $y_high] 0]
                if {$level == 0} {
                    $guide setIsConnectedToTerm 1
                }
            }
            # M6 from its column to the lane
            odb::dbGuide_create $net $m6 $m7 \
                [odb::new_Rect [expr {min($x_low, $lane_low)}] $y_low [expr {max($x_high, $lane_high)}] $y_high] 0
        }
        lappend lines [format "%-18s M7 lane %8.3f-%8.3f um, rows %8.3f-%8.3f um, %+d columns from its driver, %d of %d rows shared, %d pins" \
            [$net getName] [ord::dbu_to_microns $lane_low] [ord::dbu_to_microns $lane_high] \
            [ord::dbu_to_microns [lindex $ys $row_low]] [ord::dbu_to_microns [lindex $ys [expr {$row_high + 1}]]] \
            [expr {$lane - $driver_column}] $best_shared [expr {$row_high - $row_low + 1}] [llength $pins]]
    }
    return $lines
}
