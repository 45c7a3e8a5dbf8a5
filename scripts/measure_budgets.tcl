# ==============================================================================
# measure_budgets.tcl : slice budgets against what the top delivers
# ==============================================================================
# MEASURE_BUDGET_PART pins: the top with the slice's timing view, where every
# slice pin is a cell pin. MEASURE_BUDGET_PART paths: the flat design of both
# levels (measure_flat.tcl).

set part      $::env(MEASURE_BUDGET_PART)
set corner    $::env(MEASURE_CORNER)
set instances $::env(MEASURE_INSTANCES)
set reports   $::env(MEASURE_REPORTS)

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

proc verdict {ok message} {
  if {!$ok} {
    set ::failed 1
  }
  puts "[expr {$ok ? "PASS" : "FAIL"}]  $message"
}

# ------------------------------------------------------------------------------
# Budget figures
# ------------------------------------------------------------------------------
# Read from the budget SDC, so that the measurement and the hand-off agree
set budget_sdc $::env(MEASURE_BUDGET_SDC)
if {[catch {open $budget_sdc} channel]} {
  fail "budgets $corner: cannot read $budget_sdc"
}
set budget [dict create]
foreach line [split [read $channel] \n] {
  if {[regexp {^set\s+(\w+)\s+(-?[0-9.]+)\s*$} $line -> name value]} {
    dict set budget $name $value
  }
}
close $channel
foreach name {core_period ring_period inside_share outside_share crossing_share
              data_pin_transition clock_pin_transition output_load setup_uncertainty} {
  if {![dict exists $budget $name]} {
    fail "budgets $corner: $budget_sdc sets no $name"
  }
}

# Top tree to the slice tap at SS, and the spread between the eight taps
set tap_budget        330.0
set tap_spread_budget 20.0

set ::failed 0

if {$part eq "paths"} {
  source [file dirname [info script]]/measure_flat.tcl
  set ::failed $::annotation_failed
} elseif {$part eq "pins"} {
  # ----------------------------------------------------------------------------
  # Top with the slice view
  # ----------------------------------------------------------------------------
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  sta::suppress_msg 1212
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2\[12\]*.lib*] {
        read_liberty $lib
      }
    }
    read_liberty $::env(MEASURE_LIBERTY)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  read_liberty $lib_dir/fakeregfile_128x64.lib
  read_liberty $lib_dir/fakeram7_256x32.lib

  set view_lib $::env(MEASURE_SLICE_VIEW_LIB)
  if {[catch {read_liberty $view_lib} message]} {
    fail "budgets pins $corner: slice view $view_lib: $message"
  }

  read_verilog $::env(MEASURE_TOP_NETLIST)
  if {[catch {link_design rqs_top} message]} {
    fail "budgets pins $corner: rqs_top does not link: $message"
  }
  foreach instance $instances {
    set found [get_cells -quiet $instance]
    if {[llength $found] != 1 || [get_property $found ref_name] ne "rqs_slice" || [get_lib_cells -quiet */rqs_slice] eq ""} {
      fail "budgets pins $corner: $instance is not the slice's timing view"
    }
  }
  read_spef $::env(MEASURE_TOP_SPEF)

  set ::clock_tree_built 1
  if {[catch {read_sdc constraints/rqs_top_func.sdc} message]} {
    fail "budgets pins $corner: constraints/rqs_top_func.sdc: $message"
  }
  set_propagated_clock [all_clocks]

  # A pin's transition does not depend on the mode, and scan_en is held
  # constant in both, so the hold is lifted to time its wire
  unset_case_analysis [get_ports scan_en]
} else {
  fail "budgets: MEASURE_BUDGET_PART is '$part', not pins or paths"
}

set report [open $reports/budgets_${part}_$corner.rpt w]

# ==============================================================================
# Pins
# ==============================================================================
if {$part eq "pins"} {
  set view_text [read [open $view_lib]]
  set limits [regexp -all -inline -line {max_transition\s*:\s*([0-9.]+)} $view_text]
  set limits [lsort -unique [lmap {match value} $limits {set value}]]
  if {[llength $limits] != 1} {
    fail "budgets pins $corner: the view gives [llength $limits] input max_transition values ($limits), not one"
  }
  set transition_limit [lindex $limits 0]
  if {$transition_limit != [dict get $budget data_pin_transition]} {
    verdict 0 "view max_transition $transition_limit ps differs from the budget's [dict get $budget data_pin_transition] ps"
  }
  set clock_limit [dict get $budget clock_pin_transition]
  set load_limit  [dict get $budget output_load]

  # The budget is the top's load on an output. The model gives an output
  # that is also read inside the slice that internal load as its pin
  # capacitance, which the net's capacitance includes, so it is taken off.
  set own_loads [dict create]
  set view_pin ""
  foreach line [split $view_text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> view_pin]} {
    } elseif {$view_pin ne "" && [regexp {^\s*capacitance\s*:\s*([0-9.]+)\s*;} $line -> value]} {
      dict set own_loads $view_pin $value
      set view_pin ""
    }
  }
  set scene       [sta::cmd_scene]

  puts $report "Slice pins at $corner, top with the slice view ([file tail $view_lib])\n"
  puts $report [format "%-9s %-8s %-22s %9s %9s" instance item pin figure budget]

  set taps {}
  set group_loads [dict create]
  foreach instance $instances {
    set worst_input 0.0
    set worst_input_pin ""
    set worst_load  0.0
    set worst_load_pin ""
    set untimed {}
    set unrouted {}
    set unconnected 0
    foreach pin [get_pins $instance/*] {
      set name [file tail [get_full_name $pin]]
      if {$name in {VDD VSS}} {
        continue
      }
      set direction [get_property $pin direction]
      set net [get_nets -quiet -of_objects $pin]
      if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
        incr unconnected
        continue
      }
      if {[sta::Net_wire_capacitance $net $scene max] <= 0} {
        lappend unrouted $name
      }

      if {$direction eq "input"} {
        set slew [get_property $pin slew_max]
        if {$slew eq ""} {
          lappend untimed $name
          continue
        }
        if {$name in {clk ring_clk}} {
          set ok [expr {$slew <= $clock_limit}]
          verdict $ok [format "clock pin transition %s/%s %s: %.1f ps (budget %.1f ps)" $instance $name $corner $slew $clock_limit]
          puts [format "FIGURE clock_pin_transition_%s_%s_ps %.1f" $instance $name $slew]
          puts $report [format "%-9s %-8s %-22s %9.1f %9.1f" $instance slew $name $slew $clock_limit]
          set arrival [get_property $pin arrival_max_rise]
          puts [format "FIGURE tap_arrival_%s_%s_ps %.1f" $instance $name $arrival]
          puts $report [format "%-9s %-8s %-22s %9.1f %9s" $instance arrival $name $arrival \
            [expr {$name eq "clk" ? $tap_budget : "-"}]]
          if {$name eq "clk"} {
            lappend taps $arrival
            verdict [expr {$arrival <= $tap_budget}] [format "tap arrival %s/clk %s: %.1f ps (budget %.1f ps)" $instance $corner $arrival $tap_budget]
          }
        } elseif {$slew > $worst_input || $worst_input_pin eq ""} {
          set worst_input $slew
          set worst_input_pin $name
        }
      } else {
        if {![dict exists $own_loads $name]} {
          fail "budgets pins $corner: the view gives no capacitance for $name"
        }
        set load [expr {[sta::Net_capacitance $net $scene max] * 1e15 - [dict get $own_loads $name]}]
        regexp {^([a-z]+)_} $name -> group
        if {![dict exists $group_loads $group] || $load > [dict get $group_loads $group]} {
          dict set group_loads $group $load
        }
        if {$load > $worst_load || $worst_load_pin eq ""} {
          set worst_load $load
          set worst_load_pin $name
        }
      }
    }

    if {[llength $untimed] > 0} {
      verdict 0 "pin transition $instance $corner: no slew at [llength $untimed] connected inputs: [lrange $untimed 0 4]"
    }
    if {[llength $unrouted] > 0} {
      verdict 0 "pin nets $instance $corner: [llength $unrouted] nets without wire parasitics: [lrange $unrouted 0 4]"
    }
    if {$worst_input_pin eq "" || $worst_load_pin eq ""} {
      fail "budgets pins $corner: $instance has no connected data input or output"
    }
    puts [format "FIGURE input_transition_%s_ps %.1f" $instance $worst_input]
    puts [format "FIGURE output_load_%s_ff %.2f" $instance $worst_load]
    puts [format "FIGURE unloaded_pins_%s %d" $instance $unconnected]
    puts $report [format "%-9s %-8s %-22s %9.1f %9.1f" $instance slew $worst_input_pin $worst_input $transition_limit]
    puts $report [format "%-9s %-8s %-22s %9.2f %9.2f" $instance load $worst_load_pin $worst_load $load_limit]
    verdict [expr {$worst_input <= $transition_limit}] \
      [format "input transition %s %s: %.1f ps at %s (view limit %.1f ps)" $instance $corner $worst_input $worst_input_pin $transition_limit]
    verdict [expr {$worst_load <= $load_limit}] \
      [format "output load %s %s: %.2f fF at %s (budget %.2f fF)" $instance $corner $worst_load $worst_load_pin $load_limit]
  }

  dict for {group load} $group_loads {
    puts [format "FIGURE output_load_%s_ff %.2f" $group $load]
  }

  set spread [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]
  puts [format "FIGURE tap_spread_ps %.1f" $spread]
  verdict [expr {$spread <= $tap_spread_budget}] [format "tap spread %s: %.1f ps (budget %.1f ps)" $corner $spread $tap_spread_budget]
  close $report
  exit $::failed
}

# ==============================================================================
# Paths
# ==============================================================================
# Each share counts from the mean clock arrival at the slice's own
# registers, the reference of the slice SDC. SRAM clock pins are an early
# branch and stay out of the mean.
set latencies [::clock_arrival::latencies {fakeregfile_128x64 fakeram7_256x32}]
set reference [dict create]
foreach clock {clk ring_clk} {
  if {![dict exists $latencies $clock]} {
    fail "budgets paths $corner: $clock reaches no register, or clocks are ideal"
  }
  dict for {pin corners} [dict get $latencies $clock] {
    if {[regexp {^(u_slice\d+)/} [get_full_name $pin] -> instance]} {
      dict lappend reference $instance,$clock [sta::time_sta_ui [lindex [dict values $corners] 0]]
    }
  }
}

# Tap arrival: the earliest arrival at the loads of the slice's clock net
proc tap_arrival {instance clock} {
  set arrivals {}
  foreach pin [get_pins -quiet -of_objects [get_nets $instance/$clock]] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
      continue
    }
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $found $clock]} {
      lappend arrivals [sta::time_sta_ui [lindex [dict values [dict get $found $clock]] 0]]
    }
  }
  if {[llength $arrivals] == 0} {
    fail "budgets paths $::corner: no clock arrival at the loads of $instance/$clock"
  }
  return [tcl::mathfunc::min {*}$arrivals]
}

# The clock pin is hierarchical here, so its first cells stand for it
proc first_cell_slew {instance clock} {
  set slews {}
  foreach pin [get_pins -quiet -of_objects [get_nets $instance/$clock]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      lappend slews [get_property $pin slew_max]
    }
  }
  if {[llength $slews] == 0 || "" in $slews} {
    fail "budgets paths $::corner: no transition at the first cells of $instance/$clock"
  }
  return [tcl::mathfunc::max {*}$slews]
}

puts $report "Clock arrival at $corner in the flat design, ps\n"
puts $report [format "%-9s %-9s %9s %9s %9s %9s %9s" instance clock registers tap mean max "mean - tap"]
foreach instance $instances {
  foreach clock {clk ring_clk} {
    if {![dict exists $reference $instance,$clock]} {
      fail "budgets paths $corner: no $clock register in $instance"
    }
    set values [dict get $reference $instance,$clock]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    set tap  [tap_arrival $instance $clock]
    dict set reference $instance,$clock $mean
    puts $report [format "%-9s %-9s %9d %9.1f %9.1f %9.1f %9.1f" $instance $clock [llength $values] \
      $tap $mean [tcl::mathfunc::max {*}$values] [expr {$mean - $tap}]]
    puts [format "FIGURE slice_insertion_%s_%s_ps %.1f" $instance $clock [expr {$mean - $tap}]]
    puts [format "FIGURE first_clock_cell_transition_%s_%s_ps %.1f" $instance $clock [first_cell_slew $instance $clock]]
  }
}

proc owner {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  if {[regexp {^(u_slice\d+)/} [get_full_name $pin] -> instance]} {
    return $instance
  }
  return spine
}

# Arrival of the first and the last point of a path inside an instance
proc boundary_arrivals {end instance} {
  set first ""
  set last  ""
  foreach point [get_property $end points] {
    if {[string match $instance/* [get_full_name [get_property $point pin]]]} {
      set arrival [get_property $point arrival]
      if {$first eq ""} {
        set first $arrival
      }
      set last $arrival
    }
  }
  return [list $first $last]
}

set groups [dict create \
  enqueue    {enq_*} \
  completion {cpl_*} \
  dispatch   {dsp_*} \
  partner    {stl_*} \
  ring       {ring_in_* ring_out_*} \
  reset      {rst_n} \
  ring_reset {ring_rst_n}]

set uncertainty [dict get $budget setup_uncertainty]
set rows {}
puts $report "\nShare of the period outside the slice at $corner, worst path of each instance, group and side, ps\n"
puts $report [format "%-9s %-11s %-9s %9s %9s  %s" instance group side figure budget "startpoint -> endpoint"]
foreach instance $instances {
  dict for {group patterns} $groups {
    set pins {}
    foreach pattern $patterns {
      lappend pins {*}[get_pins $instance/$pattern]
    }
    set ends [find_timing_paths -path_delay max -through $pins -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst [dict create]
    set skipped 0
    foreach end $ends {
      set start [get_property $end startpoint]
      set stop  [get_property $end endpoint]
      set from  [owner $start]
      set to    [owner $stop]
      set start_clock [get_property $end startpoint_clock]
      set end_clock   [get_property $end endpoint_clock]
      if {$from eq "port" || $to eq "port" || $start_clock eq "" || $end_clock eq ""
          || [get_name $start_clock] ne [get_name $end_clock]} {
        incr skipped
        continue
      }
      set clock  [get_name $end_clock]
      set period [get_property $end_clock period]

      if {$from eq $instance && $to eq "spine"} {
        # The far side's wire, setup and clock offset, as the output delay holds them
        lassign [boundary_arrivals $end $instance] first last
        set side  output
        set share [dict get $budget outside_share]
        set slack [get_property $end slack]
        set value [expr {$period - $uncertainty + [dict get $reference $instance,$clock] - $slack - $last}]
      } elseif {$from eq "spine" && $to eq $instance} {
        lassign [boundary_arrivals $end $instance] first last
        set side  input
        set share [dict get $budget outside_share]
        set value [expr {$first - [dict get $reference $instance,$clock]}]
      } elseif {$from ne "spine" && $to ne "spine" && $from ne $to} {
        # Between two slices: the wire and the offset of their mean arrivals
        set launch [lindex [boundary_arrivals $end $from] 1]
        set land   [lindex [boundary_arrivals $end $to] 0]
        set side   [expr {$from eq $instance ? "to_$to" : "from_$from"}]
        set share  [dict get $budget crossing_share]
        set value  [expr {$land - $launch + [dict get $reference $from,$clock] - [dict get $reference $to,$clock]}]
      } else {
        incr skipped
        continue
      }
      set limit [expr {$share * $period}]
      set key   [regsub {_u_slice\d+$} $side {_slice}]
      if {![dict exists $worst $key] || $value > [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $value $limit [get_full_name $start] [get_full_name $stop]]
      }
    }

    if {[dict size $worst] == 0} {
      verdict 0 "share $instance $group $corner: no path between partitions through [llength $pins] pins ($skipped left aside)"
      continue
    }
    dict for {side entry} $worst {
      lassign $entry value limit start stop
      puts $report [format "%-9s %-11s %-9s %9.1f %9.1f  %s -> %s" $instance $group $side $value $limit $start $stop]
      puts [format "FIGURE share_%s_%s_%s_ps %.1f" $instance $group $side $value]
      verdict [expr {$value <= $limit}] [format "share %s %s %s %s: %.1f ps outside the slice (budget %.1f ps)" \
        $instance $group $side $corner $value $limit]
    }
  }
}
close $report
exit $::failed
