# ==============================================================================
# eco.tcl : closing repair on the routed top
# ==============================================================================

set build   $::env(TOP_BUILD)
set views   $::env(SLICE_VIEWS)
set reports $build/reports
source $build/synth/objects/vars.tcl
source $::env(TOP_FLOW)/../common/checks.tcl
source $::env(TOP_FLOW)/../common/extraction.tcl
source $::env(TOP_FLOW)/write_views.tcl
file mkdir $reports

proc eco_slacks {label} {
    set lines {}
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        lappend lines [format "eco: %-14s %-4s setup %8.1f ps  hold %8.1f ps" $label $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
    puts [join $lines \n]
    set summary [open $::reports/eco_slacks.rpt a]
    puts $summary [join $lines \n]
    close $summary
}

# Slice output loads
# The slice views carry the slice's 4 fF output budget as max_capacitance,
# but the timer does not hold the members of a Liberty bus to their
# max_capacitance (run T17b: u_slice3/dsp_msg[34] at 4.72 fF of top net
# passed its check, which the own budget measurement failed), so each
# output's load is counted here: the net's capacitance less the pin's own
# capacitance in the view. Each corner's view gives the pin's own
# capacitance at that corner, and the net's capacitance is counted at both:
# sign-off read run T18's u_slice4/dsp_msg[44] at 4.85 fF at FF against
# 4.46 fF, while a count at SS alone gave it 3.94 fF of top net, since its
# loads' input pins weigh more at FF. Returns a dict of inst/pin to load
# (fF), the largest of both corners, for every slice output.
proc output_load_budget {} {
    set budget_text [read [open constraints/rqs_slice_func.sdc]]
    if {![regexp {\nset_load\s+([0-9.]+)\s+\[all_outputs\]} $budget_text -> load_budget]} {
        utl::error FLW 92 "eco: no set_load on all outputs in the slice constraints"
    }
    return $load_budget
}

proc slice_output_loads {block views} {
    foreach corner {slow fast} {
        set own_loads($corner) [dict create]
        set view_pin ""
        foreach line [split [read [open $views/rqs_slice_$corner.lib]] \n] {
            if {[regexp {^\s*pin\("([^"]+)"\)} $line -> view_pin]} {
            } elseif {$view_pin ne "" && [regexp {^\s*capacitance\s*:\s*([0-9.]+)\s*;} $line -> value]} {
                dict set own_loads($corner) $view_pin $value
                set view_pin ""
            }
        }
    }
    set loads [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "rqs_slice"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set pin_name [[$iterm getMTerm] getName]
            set sta_net [sta::find_net [$net getName]]
            if {$sta_net eq "NULL" || $sta_net eq ""} {
                utl::error FLW 95 "eco: the timer has no net [$net getName]"
            }
            set load 0.0
            foreach corner {slow fast} {
                if {![dict exists $own_loads($corner) $pin_name]} {
                    utl::error FLW 93 "eco: the $corner slice view gives no capacitance for $pin_name"
                }
                set load [expr {max($load, [sta::Net_capacitance $sta_net [sta::find_scene $corner] max] * 1e15 -
                                 [dict get $own_loads($corner) $pin_name])}]
            }
            dict set loads "[$inst getName]/$pin_name" $load
        }
    }
    if {[dict size $loads] < 1000} {
        utl::error FLW 94 "eco: only [dict size $loads] slice output loads counted"
    }
    return $loads
}

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------
# The repair and the detailed route each run in a session of their own, and
# this one writes the views. At four threads the router alone peaked at
# 11.1 GB on run T13's top, and in one session with the timer, the global
# router and the repair it passed 12.5 GB.
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "all"}]
if {$step eq "all"} {
    set start_time [clock seconds]
    file delete $reports/eco_slacks.rpt $reports/eco_drc.rpt
    # Open nets
    # The detailed router counts markers, not opens. It can route a held
    # tree net again and leave its wire out between two vias with no marker,
    # which sign-off's routing and lvs checks then fail. The repair and the
    # route run again
    # with each net that the extraction does not annotate in full on the
    # list of nets to route again, twice at most. A second detailed route
    # of the routed database also closed the open, but took 35 minutes in
    # run T19 against 21 for a repair and route.
    file delete $reports/eco_open_nets.rpt $reports/eco_reroute_nets.rpt $reports/eco_load_pins.rpt
    for {set pass 0} {$pass <= 2} {incr pass} {
        foreach part {repair route} {
            exec env ECO_STEP=$part openroad -threads [thread_count] -no_init -exit [info script] \
                >@ stdout 2>@ stderr
            set end_time($part) [clock seconds]
        }
        exec env ECO_STEP=opens openroad -threads [thread_count] -no_init -exit [info script] \
            >@ stdout 2>@ stderr
        set opens_file [open $reports/eco_open_nets.rpt]
        set open_nets [string trim [read $opens_file]]
        close $opens_file
        set over_file [open $reports/eco_load_pins_new.rpt]
        set over_pins [string trim [read $over_file]]
        close $over_file
        if {$open_nets eq "" && $over_pins eq ""} {
            break
        }
        if {$pass == 2} {
            utl::error FLW 98 "eco: after two more routes, open nets: [join [lrange [split $open_nets \n] 0 4] { }]; outputs over their budget: [join [lrange [split $over_pins \n] 0 4] {, }]"
        }
        if {$open_nets ne ""} {
            puts "eco: pass $pass: [llength [split $open_nets \n]] open nets, repair and route again"
            file copy -force $reports/eco_open_nets.rpt $reports/eco_open_nets_$pass.rpt
            set reroute_file [open $reports/eco_reroute_nets.rpt a]
            puts $reroute_file $open_nets
            close $reroute_file
        }
        if {$over_pins ne ""} {
            puts "eco: pass $pass: [llength [split $over_pins \n]] slice outputs over their budget, repair and route again"
            set forced_file [open $reports/eco_load_pins.rpt a]
            puts $forced_file $over_pins
            close $forced_file
        }
    }
    exec env ECO_STEP=slews openroad -threads [thread_count] -no_init -exit [info script] \
        >@ stdout 2>@ stderr
    set end_time(route) [clock seconds]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
if {$step eq "repair"} {
    read_db $build/route.odb
    set block [ord::get_db_block]

    # Fill goes first: removing cells after parasitics are set leaves the
    # estimator with stale nets, and repair then stops (EST-0104)
    remove_fillers

    # The parasitics are read ahead of the constraints. The SDC's port
    # budgets take the register nearest the mean clock arrival as their
    # reference pin, and with no parasitics loaded that choice fell on
    # registers away from the extracted mean: on run T13's final database
    # it put setup at SS 12 ps and output hold at FF 3 ps above sign-off's
    # figures. route.spef is the route stage's extraction of route.odb, which
    # a fresh extraction matched, and extracting here would drop the
    # router's patches.
    source $::env(TOP_FLOW)/corners.tcl
    source $::env(TOP_FLOW)/min_views.tcl
    foreach corner [sta::scenes] {
        read_spef -corner $corner $build/route.spef
    }
    source $::env(TOP_FLOW)/route_setup.tcl
    source $::env(TOP_FLOW)/port_hold.tcl
    tighten_port_hold $views
    eco_slacks "before repair"

    # Pins of each net
    # A net whose pins were moved, resized, swapped or reconnected is routed
    # again, held nets included, and every other wire stays. The form of run
    # T10 compared pin names only and kept the wires of every dont-touch net,
    # so a flop that the repair moved or resized could keep a scan enable
    # wire ending where its pin had been, which fits that run's DRT-1231
    # stop on a flop's SE pin.
    proc net_pins {net} {
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
                [$inst getOrient] [[$inst getMaster] getName]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        return [lsort $pins]
    }
    set before_nets [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set before_nets [$net getName] [net_pins $net]
        }
    }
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

    # Run T18's ECO left two long spine nets at 325.5 and 321.9 ps of slew
    # at SS against 320 ps once they were routed again, so the repair keeps
    # a margin
    repair_design -slew_margin 10

    # Long nets over their slew limit
    # repair_design estimates the wire of a net that it does not change, and
    # in run T18 it left place13747/A at 325.5 ps against 320 ps, at the end
    # of 150 um of wire from its driver. Each load that the extracted
    # parasitics still put over the limit gets a repeater halfway to its
    # driver.
    report_check_types -max_slew -violators > $reports/eco_slews.rpt
    set repeaters 0
    set slews_file [open $reports/eco_slews.rpt]
    foreach line [split [read $slews_file] \n] {
        if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line - load_name load_pin]} {
            continue
        }
        set load_inst [$block findInst $load_name]
        if {$load_inst eq "NULL"} {
            continue
        }
        set load_iterm [$load_inst findITerm $load_pin]
        set net [$load_iterm getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || [$net isDoNotTouch]} {
            puts "eco: $load_name/$load_pin over its slew limit, no driver to repeat from"
            continue
        }
        set driver_box [[$driver getInst] getBBox]
        set load_box [$load_inst getBBox]
        set x [expr {([$driver_box xMin] + [$load_box xMin]) / 2000.0}]
        set y [expr {([$driver_box yMin] + [$load_box yMin]) / 2000.0}]
        set sta_net [sta::find_net [$net getName]]
        set sta_pin [sta::find_pin $load_name/$load_pin]
        if {$sta_net eq "NULL" || $sta_pin eq "NULL"} {
            utl::error FLW 96 "eco: the timer has no net or pin for $load_name/$load_pin"
        }
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net $sta_net \
            -load_pins [list $sta_pin] -location [list $x $y] \
            -buffer_name eco_repeater_$repeaters -net_name eco_repeater_net_$repeaters
        puts "eco: repeater at ($x, $y) for $load_name/$load_pin"
        incr repeaters
    }
    close $slews_file
    puts "eco: $repeaters repeaters on long nets over their slew limit"

    # Slice outputs over their load limit
    # The slice views carry the slice's 4 fF output budget as max_capacitance.
    # Most slice outputs drive one buffer in the spine, which the placement
    # stages put where their estimate allowed; on run T17's routed top five
    # stl_out_valid pins drove 10 to 15 um of wire to it (5.3 to 6.6 fF).
    # repair_design cannot size a slice's pin, so such a buffer is moved
    # next to the pin here, and an output that drives several cells gets a
    # new buffer there. Their nets are then routed again.
    #
    # An output goes to a buffer beside it when its load is over the budget
    # less a margin for the route, or when the extraction after an earlier
    # pass's route found it over the budget itself (opens step below)
    set move_load [expr {[output_load_budget] - 0.2}]
    set forced [dict create]
    if {[file exists $reports/eco_load_pins.rpt]} {
        set forced_file [open $reports/eco_load_pins.rpt]
        foreach line [split [read $forced_file] \n] {
            if {[llength $line] > 0} {
                dict set forced [lindex $line 0] 1
            }
        }
        close $forced_file
    }
    set loads_file [open $reports/eco_slice_loads.rpt w]
    dict for {name load} [slice_output_loads $block $views] {
        if {$load > $move_load || [dict exists $forced $name]} {
            puts $loads_file [format "%s %.2f %.2f %.2f (VIOLATED)" $name $move_load $load [expr {$move_load - $load}]]
        }
    }
    close $loads_file

    # Placed cells by row, as spans of x, for the free-site search
    set row_spans [dict create]
    foreach other [$block getInsts] {
        if {[[$other getMaster] getName] eq "rqs_slice" || ![$other isPlaced]} {
            continue
        }
        set box [$other getBBox]
        dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] $other]
    }

    # The buffer goes to the free run of sites nearest the pin, in the rows
    # within 3 um of the pin's height: in run T18 the row at the pin's
    # height alone had no free site nearer than 18.2 um to
    # u_slice3/ring_out_data[14]. Where even those lie farther than the
    # buffer already is, it goes onto the nearest sites all the same, locked
    # there for the legaliser, and the cells that it covers are legalised
    # round it.
    proc pin_site {block row_spans pin_box orient_my width height exclude} {
        if {$orient_my} {
            set x [expr {[$pin_box xMin] - 500 - $width}]
        } else {
            set x [expr {[$pin_box xMax] + 500}]
        }
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set nearest {}
        set free {}
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {abs([$row_box yMin] + $height / 2 - $pin_y) > 3000 || [$row_box yMax] - [$row_box yMin] != $height} {
                continue
            }
            set row_y [$row_box yMin]
            set dy [expr {abs($row_y + $height / 2 - $pin_y)}]
            set site_width [[$row getSite] getWidth]
            set row_left [$row_box xMin]
            set row_right [$row_box xMax]
            set spans {}
            if {[dict exists $row_spans $row_y]} {
                foreach span [dict get $row_spans $row_y] {
                    if {[lindex $span 2] ne $exclude} {
                        lappend spans $span
                    }
                }
            }
            set spans [lsort -integer -index 0 $spans]
            # Nearest sites, whatever covers them, as long as it can move
            set start [expr {min(max($x, $row_left), $row_right - $width)}]
            set start [expr {$row_left + (($start - $row_left) / $site_width) * $site_width}]
            for {set step 0} {$step < 200} {incr step} {
                set placed 0
                foreach candidate [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
                    if {$candidate < $row_left || $candidate + $width > $row_right} {
                        continue
                    }
                    set covered {}
                    set movable 1
                    foreach span $spans {
                        if {[lindex $span 0] < $candidate + $width && [lindex $span 1] > $candidate} {
                            lappend covered [lindex $span 2]
                            if {[[lindex $span 2] getPlacementStatus] ne "PLACED"} {
                                set movable 0
                            }
                        }
                    }
                    if {$movable} {
                        set distance [expr {abs($candidate - $x) + $dy}]
                        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                            set nearest [list $distance $candidate $row_y [$row getOrient] $covered]
                        }
                        set placed 1
                        break
                    }
                }
                if {$placed} {
                    break
                }
            }
            # Nearest free run of sites: the gaps between the placed cells
            set gap_left $row_left
            foreach span [concat $spans [list [list $row_right $row_right ""]]] {
                set gap_right [lindex $span 0]
                set low [expr {$row_left + (($gap_left - $row_left + $site_width - 1) / $site_width) * $site_width}]
                set high [expr {$row_left + (($gap_right - $width - $row_left) / $site_width) * $site_width}]
                if {$high >= $low} {
                    set candidate [expr {min(max($start, $low), $high)}]
                    set distance [expr {abs($candidate - $x) + $dy}]
                    if {$free eq "" || $distance < [lindex $free 0]} {
                        set free [list $distance $candidate $row_y [$row getOrient] {}]
                    }
                }
                set gap_left [expr {max($gap_left, [lindex $span 1])}]
            }
        }
        return [list $nearest $free]
    }

    set moved_buffers 0
    set pinned_buffers {}
    set displaced [dict create]
    set inserted_buffers 0
    set loads_file [open $reports/eco_slice_loads.rpt]
    foreach line [split [read $loads_file] \n] {
        if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line - inst_name pin_name]} {
            continue
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne "rqs_slice"} {
            continue
        }
        set pin [$inst findITerm $pin_name]
        set pin_box [$pin getBBox]
        set orient_my [expr {[$inst getOrient] eq "MY"}]
        set loads [lsearch -all -inline -not -exact [[$pin getNet] getITerms] $pin]
        if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            set buffer [[lindex $loads 0] getInst]
            set new_buffer 0
        } else {
            # An output that drives more than one cell gets a buffer of its
            # own beside the pin, which drives them all
            set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
            set buffer ""
            set new_buffer 1
        }
        if {$new_buffer} {
            set width [$master getWidth]
            set height [$master getHeight]
            set exclude ""
        } else {
            set width [[$buffer getMaster] getWidth]
            set height [[$buffer getMaster] getHeight]
            set exclude $buffer
        }
        lassign [pin_site $block $row_spans $pin_box $orient_my $width $height $exclude] nearest free
        if {$nearest eq ""} {
            utl::error FLW 84 "eco: no row near the height of $inst_name/$pin_name"
        }
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        if {$new_buffer} {
            set old_distance 1e12
        } else {
            set old_box [$buffer getBBox]
            set old_distance [expr {abs([$old_box xMin] - $pin_x) + abs([$old_box yMin] - $pin_y)}]
        }
        set choice $free
        if {$choice eq "" || [lindex $choice 0] > [lindex $nearest 0] + 3000 ||
            abs([lindex $choice 1] - $pin_x) + abs([lindex $choice 2] - $pin_y) >= $old_distance} {
            set choice $nearest
        }
        lassign $choice - x y orient covered
        if {$new_buffer} {
            set sta_net [sta::find_net [[$pin getNet] getName]]
            insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net $sta_net \
                -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                -buffer_name eco_pin_buffer_$inserted_buffers -net_name eco_pin_net_$inserted_buffers
            # insert_buffer appends a number to the names, so the buffer is
            # found as the pin's one load
            set loads [lsearch -all -inline -not -exact [[$pin getNet] getITerms] $pin]
            if {[llength $loads] != 1} {
                utl::error FLW 97 "eco: no buffer inserted at $inst_name/$pin_name"
            }
            set buffer [[lindex $loads 0] getInst]
            incr inserted_buffers
        } else {
            set old_box [$buffer getBBox]
            set old_spans [dict get $row_spans [$old_box yMin]]
            set index [lsearch -index 2 -exact $old_spans $buffer]
            dict set row_spans [$old_box yMin] [lreplace $old_spans $index $index]
        }
        $buffer setOrient $orient
        $buffer setLocation $x $y
        dict lappend row_spans $y [list $x [expr {$x + $width}] $buffer]
        if {[llength $covered] > 0} {
            $buffer setPlacementStatus LOCKED
            lappend pinned_buffers $buffer
            foreach other $covered {
                dict set displaced [$other getName] 1
            }
            puts "eco: [$buffer getName] placed beside $inst_name/$pin_name over [llength $covered] cells, which are legalised round it"
        } else {
            puts "eco: [$buffer getName] placed beside $inst_name/$pin_name on free sites"
        }
        incr moved_buffers
    }
    close $loads_file
    puts "eco: $moved_buffers buffers beside slice outputs over their load limit ($inserted_buffers new, [llength $pinned_buffers] over other cells)"

    # Setup repair follows the buffers beside the slice pins, which add a
    # stage to the slice-to-spine paths of multi-load outputs
    repair_timing -setup -sequence "sizeup,swap,buffer,vt_swap"

    # Hold buffers only: cells of the routed top stay where they are
    # The hold repair legalises its own buffers, and on run T13's top it
    # moved nine routed cells to make room. Every cell that the setup repair
    # left as it was is locked until the buffers are legalised; resized
    # cells stay free, since a larger cell locked in place overlaps its
    # neighbour (run T10's ECO stopped in the router with DRT-1231 on a
    # neighbour's pin).
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before_cells $name] && [lindex [dict get $before_cells $name] 1] eq [[$inst getMaster] getName] &&
            [$inst getPlacementStatus] eq "PLACED" && ![dict exists $displaced $name]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }

    # Hold is repaired to this margin, in ps. Sign-off read run T11's ECO
    # result 6 ps worse than the stage's own extraction on a scan input's
    # hold (-0.7 ps at FF against +5.3 ps), so the margin is 10 ps.
    set hold_margin 10
    set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20 -max_utilization 90 -verbose
    set_dont_use $delay_cells

    # Repeaters over a slice need more than the default reach of 27 um
    detailed_placement -max_displacement {150 150}
    foreach inst [concat $locked $pinned_buffers] {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set new_cells 0
    set changed_cells 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before_cells $name]} {
            incr new_cells
        } elseif {[dict get $before_cells $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
            incr changed_cells
        }
    }

    # Nets to route again
    # Kept nets that merely pass over a new cell keep their wires too. With
    # those on M1 and M2 within 54 nm of a new cell routed again as well (170
    # more nets on run T13's top), the first routing pass, which moves no
    # kept wire, ended with 976 markers instead of 294.
    #
    # The signal nets of the markers that the route stage left (its last
    # report) are routed again as well.
    set marker_nets [dict create]
    set drc [open $reports/route_drc.rpt]
    foreach line [split [read $drc] \n] {
        if {[regexp {^\s*srcs:} $line]} {
            foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
                dict set marker_nets $name 1
            }
        }
    }
    close $drc
    puts "eco: [dict size $marker_nets] nets in the route stage's markers"
    if {[file exists $reports/eco_reroute_nets.rpt]} {
        set reroute_file [open $reports/eco_reroute_nets.rpt]
        foreach name [split [string trim [read $reroute_file]] \n] {
            dict set marker_nets $name 1
        }
        close $reroute_file
        puts "eco: the open nets of the last route are routed again as well"
    }
    set rerouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        if {[dict exists $before_nets $name] && [dict get $before_nets $name] eq [net_pins $net] &&
            ![dict exists $marker_nets $name]} {
            continue
        }
        lappend rerouted $name
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }

    puts "eco: $new_cells new cells, $changed_cells resized or moved cells, [llength $rerouted] nets to route again"
    set routes [open $reports/eco_nets.rpt w]
    puts $routes [join $rerouted \n]
    close $routes

    # The incremental router counts the kept wires' tracks as used and
    # reports congestion where the new buffers crowd in (GRT-0116 on a trial
    # ECO of run T3); the detailed router resolves the overflow, and its
    # markers decide
    global_route -end_incremental -allow_congestion

    # Held tree wires
    # The detailed route of runs T18 to T20 routed held tree nets again,
    # untouched by the repair: T20's clk_trunk_0 went from 139.9 um of M7
    # to 87.0 um of M3 and 53.6 um of M5, off its guides. Every held tree
    # net that keeps its wire is fixed as routed.
    source $::env(TOP_FLOW)/fix_wires.tcl
    set fixed_nets 0
    foreach name [concat $tree_nets [list [[[$block findBTerm clk] getNet] getName] [[[$block findBTerm ring_clk] getNet] getName]]] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [fix_wire $net] > 0} {
            incr fixed_nets
        }
    }
    puts "eco: $fixed_nets held tree nets fixed as routed"

    write_db $build/eco_placed.odb
    exit
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
if {$step eq "route"} {
    read_db $build/eco_placed.odb
    source $::env(TOP_FLOW)/htree.tcl
    set_routing_layers -signal M2-M7 -clock [lindex $htree_trunk_layers 0]-[lindex $htree_trunk_layers end]
    detailed_route \
        -output_drc $reports/eco_drc.rpt \
        -drc_report_iter_step 5 \
        -verbose 1
    check_antennas -report_file $reports/eco_antenna.rpt
    write_db $build/eco_routed.odb
    exit
}

# ------------------------------------------------------------------------------
# Open nets: the extraction's annotation of each driver
# ------------------------------------------------------------------------------
if {$step eq "opens"} {
    read_db $build/eco_routed.odb
    set block [ord::get_db_block]
    source $::env(TOP_FLOW)/corners.tcl
    extract_routed $build/eco_opens.spef
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set annotation_file [open $reports/eco_annotation.rpt w]
    puts $annotation_file $annotation
    close $annotation_file
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count] ||
        ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count]} {
        utl::error FLW 99 "eco: cannot read report_parasitic_annotation"
    }
    # A driver listed is open when its net has a wire and more than one pin
    # (a partial annotation), or more than one pin and no wire at all
    set open_nets [dict create]
    set listed 0
    # Drivers stand one space in, and a partially annotated driver's
    # unreached loads below it further in
    foreach line [split $annotation \n] {
        if {![regexp {^ (\S+)\s*$} $line -> name]} {
            if {[string trim $line] ne "" && ![string match Found* $line] && ![regexp {^  +\S+\s*$} $line]} {
                utl::error FLW 99 "eco: unparsed line in report_parasitic_annotation: $line"
            }
            continue
        }
        incr listed
        if {[regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name] && [$block findInst $inst_name] ne "NULL"} {
            set iterm [[$block findInst $inst_name] findITerm $pin_name]
            set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        } elseif {[$block findBTerm $name] ne "NULL"} {
            set net [[$block findBTerm $name] getNet]
        } else {
            utl::error FLW 99 "eco: report_parasitic_annotation names $name, which the database does not hold"
        }
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$terms > 1} {
            dict set open_nets [$net getName] 1
        }
    }
    if {$listed != $unannotated_count + $partial_count} {
        utl::error FLW 99 "eco: report_parasitic_annotation lists $listed drivers, $unannotated_count + $partial_count expected"
    }
    puts "eco: $unannotated_count unannotated and $partial_count partially annotated drivers, [dict size $open_nets] open nets"
    set opens_file [open $reports/eco_open_nets.rpt w]
    puts $opens_file [join [dict keys $open_nets] \n]
    close $opens_file

    # Slice outputs over their budget on the routed wires. The route's new
    # neighbours add coupling: in run T23 u_slice5/dsp_msg[32], under the
    # repair's margin before the route, read 4.238 fF at FF in sign-off
    # against 4.087 fF after it.
    set load_budget [output_load_budget]
    set over {}
    dict for {name load} [slice_output_loads $block $views] {
        if {$load > $load_budget} {
            lappend over [format "%s %.2f" $name $load]
        }
    }
    puts "eco: [llength $over] slice outputs over their $load_budget fF budget on the routed wires"
    set over_file [open $reports/eco_load_pins_new.rpt w]
    puts $over_file [join $over \n]
    close $over_file
    exit
}

# ------------------------------------------------------------------------------
# Slew misses left by the route
# ------------------------------------------------------------------------------
# A driver whose load is still over its slew limit on the extracted wires
# takes the SLVT cell of its own size, which has the same footprint and
# pins, so no wire changes. In run T19 repair_design's new BUFx2 drove
# 164 um of spine wire to place13818/A at 338.9 ps against 320 ps, which
# its SLVT twin cleared.
#
# This session only lists the swaps, and the views session makes them
# before its extraction. The extraction reorders the wires and drops the
# router's patches, so a database written after it (run T19) held 1,004
# patches of 36,157 and sign-off read 20,985 Min_Area and spacing markers.
if {$step eq "slews"} {
    read_db $build/eco_routed.odb
    set block [ord::get_db_block]
    source $::env(TOP_FLOW)/corners.tcl
    source $::env(TOP_FLOW)/min_views.tcl
    extract_routed $build/eco_slews.spef
    source $::env(TOP_FLOW)/route_setup.tcl
    report_check_types -max_slew -violators > $reports/eco_route_slews.rpt
    set swaps [dict create]
    set slews_file [open $reports/eco_route_slews.rpt]
    foreach line [split [read $slews_file] \n] {
        if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line - load_name load_pin]} {
            continue
        }
        set load_inst [$block findInst $load_name]
        if {$load_inst eq "NULL"} {
            continue
        }
        foreach iterm [[[$load_inst findITerm $load_pin] getNet] getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            set master_name [[$driver getMaster] getName]
            if {![regexp {^(.+_ASAP7_75t_)(L|R)$} $master_name -> stem]} {
                continue
            }
            set twin [[ord::get_db] findMaster ${stem}SL]
            if {$twin ne "NULL" && [$twin getWidth] == [[$driver getMaster] getWidth]} {
                dict set swaps [$driver getName] ${stem}SL
                puts "eco: [$driver getName] from $master_name to ${stem}SL for $load_name/$load_pin"
            }
        }
    }
    close $slews_file
    set swaps_file [open $reports/eco_swaps.rpt w]
    dict for {name master} $swaps {
        puts $swaps_file "$name $master"
    }
    close $swaps_file
    exit
}

# ------------------------------------------------------------------------------
# Fill and final views
# ------------------------------------------------------------------------------
read_db $build/eco_routed.odb
set block [ord::get_db_block]

# SLVT swaps of the slews session
set swaps_file [open $reports/eco_swaps.rpt]
foreach line [split [string trim [read $swaps_file]] \n] {
    if {$line eq ""} {
        continue
    }
    lassign $line name master
    set inst [$block findInst $name]
    set twin [[ord::get_db] findMaster $master]
    if {$inst eq "NULL" || $twin eq "NULL"} {
        utl::error FLW 99 "eco: cannot swap $name to $master"
    }
    $inst swapMaster $twin
}
close $swaps_file

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies $block

# Extraction, then the constraints, as in the repair session
source $::env(TOP_FLOW)/corners.tcl
source $::env(TOP_FLOW)/min_views.tcl
write_routed_views $build eco
source $::env(TOP_FLOW)/route_setup.tcl

eco_slacks "after repair"

report_checks -path_delay max -group_path_count 5 -corner slow \
    -fields {slew cap fanout} -digits 1 > $reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast \
    -fields {slew cap fanout} -digits 1 > $reports/eco_hold_fast.rpt
report_checks -path_delay min -group_path_count 5 -corner slow \
    -fields {slew cap fanout} -digits 1 > $reports/eco_hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
report_design_area

if {$step eq "all"} {
    set end_time(views) [clock seconds]
    puts [format "eco: run time %.1f min (repair %.1f, route %.1f, views %.1f)" \
        [expr {($end_time(views) - $start_time) / 60.0}] \
        [expr {($end_time(repair) - $start_time) / 60.0}] \
        [expr {($end_time(route) - $end_time(repair)) / 60.0}] \
        [expr {($end_time(views) - $end_time(route)) / 60.0}]]
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
set drc [open $reports/eco_drc.rpt]
set markers [regexp -all -line {^violation type} [read $drc]]
close $drc
if {$markers > 0} {
    utl::error FLW 80 "eco: $markers router markers remain (eco_drc.rpt)"
}
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
        set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
        if {$slack < 0} {
            utl::error FLW 81 "eco: $side slack at the $corner corner is $slack ps after the repair"
        }
    }
}
set electrical [open $reports/eco_electrical.rpt]
set violators [string trim [read $electrical]]
close $electrical
if {$violators ne ""} {
    utl::error FLW 82 "eco: slew, capacitance or fanout violations after the repair (eco_electrical.rpt)"
}
