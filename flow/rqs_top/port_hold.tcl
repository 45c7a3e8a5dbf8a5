# ==============================================================================
# port_hold.tcl : output hold against the mean over both levels
# ==============================================================================

# Port budgets count from the mean clock arrival at the registers. The top
# alone sees only the spine's registers, while flat timing of both levels
# takes the mean over the slices' registers too. In run T13 the top's reference stood 19.4
# ps (SS) and 16.7 ps (FF) ahead of the flat one, so its hold repair left
# dsp7_msg[19] at -1.1 ps in flat timing. The repair stages therefore raise
# the minimum output delay of the core clock outputs by that offset.

# Registers and mean latency of a clock in the slice's view of one corner
proc slice_clock_figures {views corner clock} {
    set file_name $views/rqs_slice_${corner}_clocks.txt
    if {![file exists $file_name]} {
        utl::error FLW 72 "port_hold: no $file_name"
    }
    foreach line [split [read [open $file_name]] \n] {
        if {[llength $line] == 3 && [lindex $line 0] eq $clock} {
            return [lrange $line 1 2]
        }
    }
    utl::error FLW 73 "port_hold: no $clock line in $file_name"
}

# Offset in ps of the flat mean from the top's reference register, at each
# corner. The reference is the register nearest the top's mean at every
# corner at once, which can stand well off the mean at one corner, because
# the spine's registers gather in groups (run T13: a dispatch FIFO register
# of a capture leaf, 25 ps ahead of the spine).
proc port_hold_offsets {views clock} {
    set block [ord::get_db_block]
    lassign [::clock_arrival::measure $clock] name pins means
    set top_count [dict size $pins]
    set reference [lindex [at_mean_arrival $clock] end]
    set reference_times [dict get [::clock_arrival::at_vertex [lindex [$reference vertices] 0] rise] $name]
    set offsets [dict create]
    dict for {corner top_mean} $means {
        lassign [slice_clock_figures $views $corner $clock] slice_count slice_mean
        set tap_total 0.0
        set taps 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne "rqs_slice"} {
                continue
            }
            set tap [sta::find_pin "[$inst getName]/$clock"]
            set arrival [dict get [::clock_arrival::at_vertex [lindex [$tap vertices] 0] rise] $name $corner]
            set tap_total [expr {$tap_total + [sta::time_sta_ui $arrival] + $slice_mean}]
            incr taps
        }
        set top_ps  [sta::time_sta_ui $top_mean]
        set flat_ps [expr {($top_count * $top_ps + $slice_count * $tap_total) / ($top_count + $taps * $slice_count)}]
        set reference_ps [sta::time_sta_ui [dict get $reference_times $corner]]
        dict set offsets $corner [expr {$flat_ps - $reference_ps}]
        puts [format "port_hold: %s %s top mean %.1f ps over %d registers, reference %.1f ps, flat mean %.1f ps, offset %.1f ps" \
            $clock $corner $top_ps $top_count $reference_ps $flat_ps [expr {$flat_ps - $reference_ps}]]
    }
    return $offsets
}

# Raises the core clock outputs' minimum delay by the largest offset. The
# ports and their reference are those of the func SDC.
proc tighten_port_hold {views} {
    set offsets [port_hold_offsets $views clk]
    set offset [tcl::mathfunc::max 0.0 {*}[dict values $offsets]]
    set outputs [get_ports {ing_ready cpl_ready dsp*_valid dsp*_msg[*]}]
    for {set chain 0} {$chain < 144} {incr chain} {
        if {$chain % 16 != 15} {
            lappend outputs [get_ports "scan_out\[$chain\]"]
        }
    }
    set_output_delay -min $offset {*}[at_mean_arrival clk] $outputs
    puts [format "port_hold: minimum output delay %.1f ps on %d core clock outputs" $offset [llength $outputs]]
}
