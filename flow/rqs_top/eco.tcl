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
    foreach part {repair route} {
        exec env ECO_STEP=$part openroad -threads [thread_count] -no_init -exit [info script] \
            >@ stdout 2>@ stderr
        set end_time($part) [clock seconds]
    }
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
    set_routing_layers -signal M2-M7 -clock M5-M7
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

    repair_timing -setup -sequence "sizeup,swap,buffer,vt_swap"

    # Slice outputs over their load limit
    # The slice views carry the slice's 4 fF output budget as max_capacitance.
    # A slice output drives one buffer in the spine, which the placement
    # stages put where their estimate allowed; on run T17's routed top five
    # stl_out_valid pins drove 10 to 15 um of wire to it (5.3 to 6.6 fF).
    # repair_design cannot size a slice's pin, so such a buffer is moved
    # next to the pin here; its nets are then routed again.
    #
    # The timer does not hold the members of a Liberty bus to their
    # max_capacitance (run T17b: u_slice3/dsp_msg[34] at 4.72 fF of top net
    # passed its check, which the own budget measurement failed), so each
    # output's load is counted here: the net's capacitance at SS, where the
    # budget stands, less the pin's own capacitance in the view, held to the
    # budget less a margin for the route.
    set budget_text [read [open constraints/rqs_slice_func.sdc]]
    if {![regexp {\nset_load\s+([0-9.]+)\s+\[all_outputs\]} $budget_text -> load_budget]} {
        utl::error FLW 92 "eco: no set_load on all outputs in the slice constraints"
    }
    set move_load [expr {$load_budget - 0.2}]
    set own_loads [dict create]
    set view_pin ""
    foreach line [split [read [open $views/rqs_slice_slow.lib]] \n] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> view_pin]} {
        } elseif {$view_pin ne "" && [regexp {^\s*capacitance\s*:\s*([0-9.]+)\s*;} $line -> value]} {
            dict set own_loads $view_pin $value
            set view_pin ""
        }
    }
    set loads_file [open $reports/eco_slice_loads.rpt w]
    set counted 0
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
            if {![dict exists $own_loads $pin_name]} {
                utl::error FLW 93 "eco: the slice view gives no capacitance for $pin_name"
            }
            set sta_net [sta::find_net [$net getName]]
            if {$sta_net eq "NULL" || $sta_net eq ""} {
                utl::error FLW 95 "eco: the timer has no net [$net getName]"
            }
            set load [expr {[sta::Net_capacitance $sta_net [sta::find_scene slow] max] * 1e15 - [dict get $own_loads $pin_name]}]
            incr counted
            if {$load > $move_load} {
                puts $loads_file [format "%s/%s %.2f %.2f %.2f (VIOLATED)" [$inst getName] $pin_name $move_load $load [expr {$move_load - $load}]]
            }
        }
    }
    close $loads_file
    if {$counted < 1000} {
        utl::error FLW 94 "eco: only $counted slice output loads counted"
    }
    set moved_buffers 0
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
        set loads [lsearch -all -inline -not -exact [[$pin getNet] getITerms] $pin]
        if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            puts "eco: $inst_name/$pin_name is over its load budget and drives no single buffer, left as it is"
            continue
        }
        set buffer [[lindex $loads 0] getInst]
        set pin_box [$pin getBBox]
        set width [[$buffer getMaster] getWidth]
        if {[$inst getOrient] eq "MY"} {
            set x [expr {[$pin_box xMin] - 500 - $width}]
        } else {
            set x [expr {[$pin_box xMax] + 500}]
        }
        # The buffer goes to a free run of sites in the row at the pin's
        # height, nearest the pin. The spine's rows start about 2 um from a
        # slice's edge.
        set y [$pin_box yMin]
        set best {}
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {$y < [$row_box yMin] || $y >= [$row_box yMax]} {
                continue
            }
            set site_width [[$row getSite] getWidth]
            set row_x [expr {min(max($x, [$row_box xMin]), [$row_box xMax] - $width)}]
            set row_x [expr {[$row_box xMin] + (($row_x - [$row_box xMin]) / $site_width) * $site_width}]
            set distance [expr {abs($row_x - $x)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $row_x [$row_box yMin] [$row getOrient] [$row_box xMin] [$row_box xMax] $site_width]
            }
        }
        if {$best eq ""} {
            utl::error FLW 84 "eco: no row at the height of $inst_name/$pin_name"
        }
        lassign $best - x y orient row_left row_right site_width
        # The legaliser leaves a moved cell where it is, off its site grid
        # (DPL-0006) or overlapping (DPL-0005), so the free sites are found
        # here
        set row_height [[$buffer getMaster] getHeight]
        set taken {}
        foreach other [$block getInsts] {
            set box [$other getBBox]
            if {$other ne $buffer && [$box yMin] < $y + $row_height && [$box yMax] > $y} {
                lappend taken [list [$box xMin] [$box xMax]]
            }
        }
        set found 0
        for {set step 0} {$step < 4000 && !$found} {incr step} {
            foreach candidate [list [expr {$x + $step * $site_width}] [expr {$x - $step * $site_width}]] {
                if {$candidate < $row_left || $candidate + $width > $row_right} {
                    continue
                }
                set free 1
                foreach span $taken {
                    if {[lindex $span 0] < $candidate + $width && [lindex $span 1] > $candidate} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    set x $candidate
                    set found 1
                    break
                }
            }
        }
        if {!$found} {
            utl::error FLW 85 "eco: no free sites near $inst_name/$pin_name"
        }
        # At the crowded north end the nearest free sites can lie farther
        # from the pin than the buffer already is (run T18: 19.6 um, and
        # ring_out_data[14] of u_slice3 went from 4.46 to 5.30 fF)
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set old_box [$buffer getBBox]
        set old_distance [expr {abs([$old_box xMin] - $pin_x) + abs([$old_box yMin] - $pin_y)}]
        set new_distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$new_distance >= $old_distance} {
            puts "eco: [$buffer getName] left beside $inst_name/$pin_name, no free site nearer than [format %.1f [expr {$old_distance / 1000.0}]] um"
            continue
        }
        $buffer setOrient $orient
        $buffer setLocation $x $y
        puts "eco: [$buffer getName] moved beside $inst_name/$pin_name"
        incr moved_buffers
    }
    close $loads_file
    puts "eco: $moved_buffers buffers moved beside slice outputs over their load limit"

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
            [$inst getPlacementStatus] eq "PLACED"} {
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
    foreach inst $locked {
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

    write_db $build/eco_placed.odb
    exit
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
if {$step eq "route"} {
    read_db $build/eco_placed.odb
    set_routing_layers -signal M2-M7 -clock M5-M7
    detailed_route \
        -output_drc $reports/eco_drc.rpt \
        -drc_report_iter_step 5 \
        -verbose 1
    check_antennas -report_file $reports/eco_antenna.rpt
    write_db $build/eco_routed.odb
    exit
}

# ------------------------------------------------------------------------------
# Fill and final views
# ------------------------------------------------------------------------------
read_db $build/eco_routed.odb
set block [ord::get_db_block]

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
