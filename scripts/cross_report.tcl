# ==============================================================================
# cross_report.tcl : cross-partition paths and clock arrivals, one corner
# ==============================================================================
source [file dirname [info script]]/measure_flat.tcl

if {$::annotation_failed} {
  fail "cross_report $corner: parasitics incomplete, no table written"
}

# 5% OCV on every cell and net, whatever the SDC sets; the SRAMs keep 10%
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set checks $::env(CROSS_REPORT_CHECKS)
set tables $::env(CROSS_REPORT_TABLES)
set depth  $::env(CROSS_REPORT_DEPTH)

# Latencies come in seconds, slacks in the SDC's unit
proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

proc partition {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  if {[regexp {^(u_slice\d+)/} [get_full_name $pin] -> instance]} {
    return $instance
  }
  return spine
}

proc owner {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  return [get_full_name [$pin instance]]
}

# A table is complete only with its closing line
proc write_table {name header rows} {
  set file [open $::tables/${name}_$::corner.tsv w]
  puts $file [join $header \t]
  foreach row $rows {
    puts $file [join $row \t]
  }
  puts $file "# end [llength $rows] rows"
  close $file
}

# ------------------------------------------------------------------------------
# Register groups
# ------------------------------------------------------------------------------
# Grouped as scripts/measure_insertion.tcl groups them. The SRAM clock pins
# are clocked early on purpose and stand apart from their level.
set sram_cells {fakeregfile_128x64 fakeram7_256x32}

# ------------------------------------------------------------------------------
# Register clock arrivals
# ------------------------------------------------------------------------------
# Midway between early and late, as sign-off's own helper measures it
set latencies [::clock_arrival::latencies]
set arrival [dict create]
set level_rows {}
foreach clock {clk ring_clk} {
  if {![dict exists $latencies $clock]} {
    fail "cross_report $corner: $clock reaches no register, or clocks are ideal"
  }
  set groups [dict create]
  dict for {pin values} [dict get $latencies $clock] {
    set latency [lindex [dict values $values] 0]
    set instance [get_full_name [$pin instance]]
    dict set arrival $instance [list $clock $latency]
    if {[[[$pin instance] cell] name] in $sram_cells} {
      set group sram
    } elseif {[string match u_slice* $instance]} {
      set group slices
    } else {
      set group spine
    }
    dict lappend groups $group $latency
  }
  dict for {group values} $groups {
    lappend level_rows [list $clock $group [llength $values] [ps [tcl::mathfunc::min {*}$values]] \
      [ps [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] [ps [tcl::mathfunc::max {*}$values]]]
  }
}
write_table levels {clock group registers least_ps mean_ps most_ps} $level_rows

# A clock gate is no register, and its enable check is timed at its own
# clock input, taken on the rising edge
proc clock_pin_arrival {instance clock} {
  if {[dict exists $::arrival $instance]} {
    lassign [dict get $::arrival $instance] found latency
    if {$found eq $clock} {
      return $latency
    }
  }
  foreach pin [get_pins -quiet -of_objects [get_cells $instance]] {
    if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} {
      continue
    }
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $found $clock]} {
      set latency [lindex [dict values [dict get $found $clock]] 0]
      dict set ::arrival $instance [list $clock $latency]
      return $latency
    }
  }
  fail "cross_report $::corner: no $clock arrival at a clock pin of $instance"
}

# ------------------------------------------------------------------------------
# Tap arrivals
# ------------------------------------------------------------------------------
# A tap is a hierarchical pin and has no arrival of its own. It takes the
# earliest arrival at the loads of the slice's own clock net, next to the pin.
set tap_rows {}
foreach instance $instances {
  foreach clock {clk ring_clk} {
    set arrivals {}
    foreach pin [get_pins -quiet -of_objects [get_nets $instance/$clock]] {
      if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
        continue
      }
      set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {[dict exists $found $clock]} {
        lappend arrivals [lindex [dict values [dict get $found $clock]] 0]
      }
    }
    if {[llength $arrivals] == 0} {
      fail "cross_report $corner: no $clock arrival at the loads of $instance/$clock"
    }
    lappend tap_rows [list $instance $clock [llength $arrivals] [ps [tcl::mathfunc::min {*}$arrivals]]]
  }
}
write_table taps {instance clock loads arrival_ps} $tap_rows

# ------------------------------------------------------------------------------
# Paths through the slice pins
# ------------------------------------------------------------------------------
set boundary {}
foreach instance $instances {
  foreach pin [get_pins $instance/*] {
    if {[file tail [get_full_name $pin]] ni {clk ring_clk}} {
      lappend boundary $pin
    }
  }
}

# Every distinct path to each endpoint is listed, so a pair of launch and
# capture pins is never hidden behind a worse one. An endpoint that fills
# the depth may hold more and stops the report.
set pairs [dict create]
foreach check $checks {
  set delay [dict get {hold min setup max} $check]
  set per_endpoint [dict create]
  set ends [find_timing_paths -path_delay $delay -through $boundary -group_path_count 100000000 \
    -endpoint_path_count $depth -unique_paths_to_endpoint]
  foreach end $ends {
    set start [get_property $end startpoint]
    set stop  [get_property $end endpoint]
    set key [list [get_full_name $start] [get_full_name $stop]]
    dict incr per_endpoint [lindex $key 1]
    set slack [get_property $end slack]
    if {[dict exists $pairs $key $check] && [dict get $pairs $key $check] <= $slack} {
      continue
    }
    if {![dict exists $pairs $key]} {
      set launch_clock [get_name [get_property $end startpoint_clock]]
      set capture_clock [get_name [get_property $end endpoint_clock]]
      dict set pairs $key info [list [partition $start] [owner $start] [get_name [$start port]] $launch_clock \
        [partition $stop] [owner $stop] [get_name [$stop port]] $capture_clock]
    }
    dict set pairs $key $check $slack
  }
  if {[dict size $per_endpoint] == 0} {
    fail "cross_report $corner: no $check path through the slice pins"
  }
  dict for {endpoint count} $per_endpoint {
    if {$count >= $depth} {
      fail "cross_report $corner: $endpoint has $count or more $check paths, raise CROSS_REPORT_DEPTH"
    }
  }
  puts [format "FIGURE cross_report_%s_%s_endpoints %d" $check $corner [dict size $per_endpoint]]
  puts [format "FIGURE cross_report_%s_%s_paths %d" $check $corner [llength $ends]]
}

# ------------------------------------------------------------------------------
# Pairs without one of the checks
# ------------------------------------------------------------------------------
# A pair found for one check and not the other is asked for again alone, with
# no depth, and must have no such check (the SDC's false paths remove it).
set unchecked 0
dict for {key values} $pairs {
  foreach check $checks {
    if {[dict exists $values $check]} {
      continue
    }
    lassign $key start_name end_name
    set start [get_pins -quiet $start_name]
    if {$start eq ""} {
      set from [get_ports $start_name]
    } else {
      set from [$start instance]
    }
    set found [find_timing_paths -path_delay [dict get {hold min setup max} $check] -from $from \
      -to [get_pins $end_name] -group_path_count 1 -endpoint_path_count 1]
    if {[llength $found] != 0} {
      fail "cross_report $corner: $start_name -> $end_name has a $check check that the listing missed"
    }
    incr unchecked
  }
}
puts [format "FIGURE cross_report_unchecked_%s %d" $corner $unchecked]

# ------------------------------------------------------------------------------
# Table, one line per pair
# ------------------------------------------------------------------------------
set path_rows {}
dict for {key values} $pairs {
  lassign [dict get $values info] from launch_instance launch_pin launch_clock to capture_instance capture_pin capture_clock
  set row [list $from $launch_instance $launch_pin $launch_clock $to $capture_instance $capture_pin $capture_clock]
  foreach instance [list $launch_instance $capture_instance] clock [list $launch_clock $capture_clock] {
    if {$instance eq ""} {
      lappend row port
    } else {
      lappend row [ps [clock_pin_arrival $instance $clock]]
    }
  }
  foreach check $checks {
    lappend row [expr {[dict exists $values $check] ? [format %.1f [dict get $values $check]] : "none"}]
  }
  lappend path_rows $row
}
write_table paths [concat {launch_partition launch_instance launch_pin launch_clock
  capture_partition capture_instance capture_pin capture_clock launch_arrival_ps capture_arrival_ps} \
  [lmap check $checks {string cat $check _ps}]] $path_rows

puts "PASS  cross_report $corner: [llength $path_rows] pairs, [llength $tap_rows] taps, [llength $level_rows] register groups"
exit 0
