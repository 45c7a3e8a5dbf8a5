# ==============================================================================
# min_views.tcl  Early clock-to-output view of the routed slice
# ==============================================================================

# write_timing_model gives each output one clock-to-output table, which the
# top reads for hold as well as setup. Its values lie near the latest path
# with the SDC's 4 fF output load added to each load of the table (within 1
# to 20 ps, both ways, in run S9), so in run T17 the top saw dsp_msg[15] of
# u_slice6 41 ps later at SS than flat timing did, and passed at +41.2 ps a
# path that flat timing read at -5.9 ps. This session writes a second view of
# the same model whose clock-to-output tables hold the earliest path to the
# pin at each load of the table, without the SDC's load or derates (the top
# derates the arc as a cell), for the top to read with read_liberty -min.
set flow_dir  [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(SLICE_BUILD)
set views     $build_dir/views
set corner    $::env(SLICE_CORNER)

set slice_corners [list $corner]
source $flow_dir/rqs_slice/corners.tcl
source $flow_dir/common/checks.tcl

read_db $build_dir/final.odb
read_spef $build_dir/extracted_$corner.spef
set ::clock_tree_built 1
# The SDC's set_load stays in force under a later, smaller set_load, so the
# session reads the view's SDC without it
set view_sdc [open $views/rqs_slice_$corner.sdc]
set sdc_file $build_dir/reports/min_view_$corner.sdc
set sdc_copy [open $sdc_file w]
set dropped 0
foreach line [split [read $view_sdc] \n] {
    if {[string match set_load* $line]} {
        incr dropped
    } else {
        puts $sdc_copy $line
    }
}
close $view_sdc
close $sdc_copy
if {$dropped != 1} {
    utl::error FLW 86 "min_views: $dropped set_load lines in $views/rqs_slice_$corner.sdc, 1 expected"
}
read_constraints $sdc_file
set_propagated_clock [all_clocks]
unset_timing_derate

# ------------------------------------------------------------------------------
# Clock-to-output tables of the model
# ------------------------------------------------------------------------------
set lib_text [read [open $views/rqs_slice_$corner.lib]]
set tables [dict create]
set pin ""
set related ""
set type ""
set table ""
foreach line [split $lib_text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set type ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {$type eq "rising_edge" && [regexp {^\s*(cell_rise|cell_fall)\(} $line -> table]} {
    } elseif {$type eq "rising_edge" && $table ne "" && [regexp {^\s*index_1\("([^"]+)"\);} $line -> loads]} {
        dict set tables $pin $related $table loads [split [string map {" " ""} $loads] ,]
    } elseif {$type eq "rising_edge" && $table ne "" && [regexp {^\s*values\("([^"]+)"\);} $line -> values]} {
        dict set tables $pin $related $table values [split [string map {" " ""} $values] ,]
        set table ""
    } elseif {[regexp {^\s*(rise_transition|fall_transition)\(} $line]} {
        set table ""
    }
}
set arc_count 0
dict for {pin clocks} $tables {
    dict for {clock kinds} $clocks {
        incr arc_count [dict size $kinds]
    }
}
if {$arc_count < 100} {
    utl::error FLW 87 "min_views: only $arc_count clock-to-output tables in $views/rqs_slice_$corner.lib"
}

# ------------------------------------------------------------------------------
# Latest and earliest paths at each load
# ------------------------------------------------------------------------------
proc output_arrival {pin clock edge side} {
    set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $pin] \
        -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        return ""
    }
    return [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
}

# Output pins have load indices of their own, so every load of any table is
# set once on all outputs and the tables that hold it are read
set by_load [dict create]
dict for {pin clocks} $tables {
    dict for {clock kinds} $clocks {
        dict for {kind table} $kinds {
            foreach load [dict get $table loads] {
                dict lappend by_load $load "$pin $clock $kind"
            }
        }
    }
}
set latest [dict create]
set earliest [dict create]
foreach load [lsort -real [dict keys $by_load]] {
    set keys [dict get $by_load $load]
    set_load $load [all_outputs]
    foreach key $keys {
        lassign $key pin clock kind
        set edge [dict get {cell_rise rise cell_fall fall} $kind]
        dict set latest $key $load [output_arrival $pin $clock $edge max]
        dict set earliest $key $load [output_arrival $pin $clock $edge min]
    }
}

# ------------------------------------------------------------------------------
# Report and check
# ------------------------------------------------------------------------------
set report_file $build_dir/reports/min_view_$corner.rpt
set report [open $report_file w]
puts $report [format "%-24s %-8s %-9s %9s %9s %9s %9s" pin clock table model latest earliest shift]
set mismatches {}
set early_values [dict create]
set worst_shift 0.0
set worst_arc ""
dict for {pin clocks} $tables {
    dict for {clock kinds} $clocks {
        dict for {kind table} $kinds {
            set key "$pin $clock $kind"
            set model_values [dict get $table values]
            set late_values  {}
            set early_list   {}
            foreach load [dict get $table loads] {
                lappend late_values [dict get $latest $key $load]
                lappend early_list [dict get $earliest $key $load]
            }
            if {[lsearch -exact $late_values ""] >= 0 || [lsearch -exact $early_list ""] >= 0} {
                lappend mismatches "$key: no path from $clock"
                continue
            }
            foreach late $late_values early $early_list {
                if {$early > $late + 0.05} {
                    lappend mismatches [format "%s: earliest path %.3f after the latest %.3f" $key $early $late]
                }
            }
            if {[lindex $early_list end] <= [lindex $early_list 0]} {
                lappend mismatches "$key: the earliest path does not grow with the load"
            }
            set shift [expr {[lindex $early_list 0] - [lindex $model_values 0]}]
            if {$shift < $worst_shift} {
                set worst_shift $shift
                set worst_arc $key
            }
            puts $report [format "%-24s %-8s %-9s %9.3f %9.3f %9.3f %9.3f" $pin $clock $kind \
                [lindex $model_values 0] [lindex $late_values 0] [lindex $early_list 0] $shift]
            dict set early_values $key [join [lmap value $early_list {format %.5f $value}] ,]
        }
    }
}
puts $report "$arc_count tables, [llength $mismatches] mismatches, largest shift [format %.1f $worst_shift] ps at $worst_arc (first load index)"
foreach line $mismatches {
    puts $report "MISMATCH $line"
}
close $report
if {[llength $mismatches] > 0} {
    utl::error FLW 89 "min_views: [llength $mismatches] tables fail their checks, first: [lindex $mismatches 0] (see $report_file)"
}

# ------------------------------------------------------------------------------
# Early view
# ------------------------------------------------------------------------------
set lines {}
set pin ""
set related ""
set type ""
set table ""
set replaced 0
foreach line [split $lib_text \n] {
    if {[regexp {^(\s*)library\s*\(\s*"?([^)"]+)"?\s*\)} $line -> indent name]} {
        set line "${indent}library (${name}_min) \{"
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set type ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {$type eq "rising_edge" && [regexp {^\s*(cell_rise|cell_fall)\(} $line -> table]} {
    } elseif {$type eq "rising_edge" && $table ne "" && [regexp {^(\s*)values\("[^"]+"\);} $line -> indent]} {
        set line "${indent}values(\"[dict get $early_values "$pin $related $table"]\");"
        set table ""
        incr replaced
    } elseif {[regexp {^\s*(rise_transition|fall_transition)\(} $line]} {
        set table ""
    }
    lappend lines $line
}
if {$replaced != $arc_count} {
    utl::error FLW 90 "min_views: $replaced of $arc_count tables written"
}
set lib_file [open $views/rqs_slice_${corner}_min.lib w]
puts -nonewline $lib_file [join $lines \n]
close $lib_file
puts [format "min_views: %s, %d clock-to-output tables from the earliest paths, largest shift %.1f ps at %s" \
    $corner $arc_count $worst_shift $worst_arc]
