# ==============================================================================
# measure_insertion.tcl : clock insertion, skew and tap spread, flat
# ==============================================================================
source [file dirname [info script]]/measure_flat.tcl

# ------------------------------------------------------------------------------
# Register groups
# ------------------------------------------------------------------------------
# The registers that launch the output ports count in insertion and skew
# with the rest of their level, and their range is reported as well. The
# SRAM clock pins are clocked early on purpose and kept out.
set port_registers [dict create]
set output_ports [get_ports {dsp*_valid dsp*_msg* ing_ready cpl_ready}]
foreach end [find_timing_paths -to $output_ports -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set start [get_property $end startpoint]
  if {![$start is_top_level_port]} {
    dict set port_registers [get_full_name [$start instance]] 1
  }
}
set sram_cells {fakeregfile_128x64 fakeram7_256x32}

# Latency of each register's active edge, midway between early and late, as
# sign-off's own helper measures it
set latencies [::clock_arrival::latencies]
if {![dict exists $latencies clk]} {
  fail "insertion $mode $corner: clk reaches no register, or clocks are ideal"
}

set groups [dict create]
set port_latencies {}
set lines {}
dict for {pin corners} [dict get $latencies clk] {
  set latency [sta::time_sta_ui [lindex [dict values $corners] 0]]
  set instance [get_full_name [$pin instance]]
  if {[[[$pin instance] cell] name] in $sram_cells} {
    set group sram
  } elseif {[regexp {^(u_slice\d+)/} $instance -> slice]} {
    set group $slice
  } else {
    set group spine
  }
  dict lappend groups $group $latency
  set label $group
  if {[dict exists $port_registers $instance]} {
    lappend port_latencies $latency
    set label ${group}_port
  }
  lappend lines [list $latency $label [get_full_name $pin]]
}

set listing [open $reports/insertion_registers_$corner.rpt w]
puts $listing [format "%10s  %-13s %s" "latency ps" group "clock pin"]
foreach line [lsort -real -decreasing -index 0 $lines] {
  puts $listing [format "%10.1f  %-13s %s" {*}$line]
}
close $listing

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ------------------------------------------------------------------------------
# Insertion and skew over every slice and spine flop
# ------------------------------------------------------------------------------
set balanced {}
foreach group [concat $instances spine] {
  if {![dict exists $groups $group]} {
    fail "insertion $mode $corner: no register of $group on clk"
  }
  set values [dict get $groups $group]
  lappend balanced {*}$values
  puts [format "FIGURE clock_registers_%s %d" $group [llength $values]]
  puts [format "FIGURE clock_skew_%s_ps %.1f" $group [spread $values]]
}
set insertion [tcl::mathfunc::max {*}$balanced]
set skew [spread $balanced]
puts [format "FIGURE insertion_ps %.1f" $insertion]
puts [format "FIGURE insertion_least_ps %.1f" [tcl::mathfunc::min {*}$balanced]]
puts [format "FIGURE skew_ps %.1f" $skew]

# Output port registers, within the figures above
if {[llength $port_latencies] == 0} {
  fail "insertion $mode $corner: no clk register launches the output ports"
}
puts [format "FIGURE port_registers %d" [llength $port_latencies]]
puts [format "FIGURE port_latency_least_ps %.1f" [tcl::mathfunc::min {*}$port_latencies]]
puts [format "FIGURE port_latency_most_ps %.1f" [tcl::mathfunc::max {*}$port_latencies]]

# SRAM clock pins, a planned offset reported apart
if {![dict exists $groups sram]} {
  fail "insertion $mode $corner: no sram register found"
}
set values [dict get $groups sram]
puts [format "FIGURE sram_registers %d" [llength $values]]
puts [format "FIGURE sram_latency_least_ps %.1f" [tcl::mathfunc::min {*}$values]]
puts [format "FIGURE sram_latency_most_ps %.1f" [tcl::mathfunc::max {*}$values]]
puts [format "FIGURE sram_offset_ps %.1f" [expr {[mean $balanced] - [mean $values]}]]

# ------------------------------------------------------------------------------
# Ring clock over both levels
# ------------------------------------------------------------------------------
if {![dict exists $latencies ring_clk]} {
  fail "insertion $mode $corner: ring_clk reaches no register, or clocks are ideal"
}
set ring_groups [dict create]
dict for {pin corners} [dict get $latencies ring_clk] {
  set instance [get_full_name [$pin instance]]
  if {![regexp {^(u_slice\d+)/} $instance -> group]} {
    set group spine
  }
  dict lappend ring_groups $group [sta::time_sta_ui [lindex [dict values $corners] 0]]
}
set ring {}
set ring_slices {}
foreach group [concat $instances spine] {
  if {![dict exists $ring_groups $group]} {
    fail "insertion $mode $corner: no register of $group on ring_clk"
  }
  set values [dict get $ring_groups $group]
  lappend ring {*}$values
  if {$group ne "spine"} {
    lappend ring_slices {*}$values
  }
  puts [format "FIGURE ring_clk_registers_%s %d" $group [llength $values]]
  puts [format "FIGURE ring_clk_mean_%s_ps %.1f" $group [mean $values]]
}
set ring_insertion [tcl::mathfunc::max {*}$ring]
set ring_skew [spread $ring]
puts [format "FIGURE ring_clk_insertion_ps %.1f" $ring_insertion]
puts [format "FIGURE ring_clk_skew_ps %.1f" $ring_skew]
puts [format "FIGURE ring_clk_spine_offset_ps %.1f" [expr {[mean $ring_slices] - [mean [dict get $ring_groups spine]]}]]

# ------------------------------------------------------------------------------
# Tap arrivals and transitions
# ------------------------------------------------------------------------------
# A tap is a hierarchical pin and has neither arrival nor slew of its own. It
# takes the earliest arrival and the slowest transition at the loads of the
# slice's clock net, next to the pin, so the transition includes the slice's
# own wire from its pin to those loads.
proc tap_figures {instance clock} {
  global mode corner
  set arrivals {}
  set slews {}
  foreach pin [get_pins -quiet -of_objects [get_nets $instance/$clock]] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
      continue
    }
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $found $clock]} {
      lappend arrivals [sta::time_sta_ui [lindex [dict values [dict get $found $clock]] 0]]
      lappend slews [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]
    }
  }
  if {[llength $arrivals] == 0} {
    fail "insertion $mode $corner: no $clock arrival at the loads of $instance/$clock"
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$slews]]
}

# The slice's clock pin transition budget, from its constraints
set budget_file constraints/rqs_slice_func.sdc
if {![regexp {\nset clock_pin_transition\s+([0-9.]+)} [read [open $budget_file]] -> clock_pin_budget]} {
  fail "insertion $mode $corner: no clock_pin_transition in $budget_file"
}

set tap_spreads [dict create]
set transitions {}
foreach clock {clk ring_clk} {
  set taps {}
  set prefix [expr {$clock eq "clk" ? "" : "${clock}_"}]
  foreach instance $instances {
    lassign [tap_figures $instance $clock] tap slew
    lappend taps $tap
    lappend transitions $slew
    puts [format "FIGURE %stap_arrival_%s_ps %.1f" $prefix $instance $tap]
    puts [format "FIGURE clock_pin_transition_%s_%s_ps %.1f" $instance $clock $slew]
  }
  dict set tap_spreads $clock [spread $taps]
  puts [format "FIGURE %stap_spread_ps %.1f" $prefix [spread $taps]]
}
set tap_spread [dict get $tap_spreads clk]
set clock_pin_worst [tcl::mathfunc::max {*}$transitions]
puts [format "FIGURE clock_pin_transition_worst_ps %.1f" $clock_pin_worst]
puts [format "FIGURE clock_pin_transition_budget_ps %.1f" $clock_pin_budget]

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
# ring_clk takes the core clock's limits. The verdicts end with the core
# clock's tap spread, which the shell script looks for.
set failed $::annotation_failed
foreach {item value limit} [list \
    "ring_clk insertion" $ring_insertion 595 \
    "ring_clk skew" $ring_skew 100 \
    "ring_clk tap spread" [dict get $tap_spreads ring_clk] 20 \
    "clock pin transition" $clock_pin_worst $clock_pin_budget \
    insertion $insertion 595 \
    skew $skew 100 \
    "tap spread" $tap_spread 20] {
  set ok [expr {$value <= $limit}]
  if {!$ok} {
    set failed 1
  }
  puts [format "%s  %s %s: %.1f ps (limit %g ps)" [expr {$ok ? "PASS" : "FAIL"}] $item $corner $value $limit]
}
exit $failed
