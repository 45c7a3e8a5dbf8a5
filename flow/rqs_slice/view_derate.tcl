# ==============================================================================
# view_derate.tcl  On-chip variation in the timing view's input checks
# ==============================================================================
# write_timing_model sets the SDC's timing derates aside while it builds the
# model, so each setup and hold arc of a data input came out of the slice's
# 5% on-chip variation. The top cannot put it back: its derate scales delays,
# not the constraint of a check. In run S7 the view gave scan_in[4] a setup
# constraint of -36.4 ps where the derated slice reads -17.1 ps, and flat
# timing of run T11 read -29.3 ps at SS on the path that the top's sign-off
# passed at +0.4 ps.
#
# derate_input_checks recomputes every such arc in the session that wrote the
# view, with the slice's SDC and its derates in force. For each input pin,
# input edge and check it takes the worst path end to the arc's clock and
# forms the model's own margin,
#   setup: data delay - capture clock latency + setup time
#   hold:  capture clock latency - data delay + hold time
# where the data delay counts from the pin's arrival. It then takes the
# derates away and forms the same margin again, which must equal the model's
# value; a difference over 0.05 ps stops the stage, since the view and the
# recomputation would then not describe the same paths. Arcs for which the
# SDC has no path (a hold check across the two clocks, which the SDC sets
# false) keep the model's value and are listed in the report.

namespace eval view_derate {}

# {pin {clock {check {rf value}}}} of the setup and hold arcs in a view's text
proc view_derate::input_checks {lib_text} {
  set arcs [dict create]
  set pin ""
  set related ""
  set check ""
  set rf ""
  foreach line [split $lib_text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set related ""
      set check ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
      set check [expr {$type eq "setup_rising" ? "setup" : ($type eq "hold_rising" ? "hold" : "")}]
    } elseif {[regexp {^\s*(rise|fall)_constraint} $line -> rf]} {
    } elseif {$check ne "" && [regexp {^\s*values\("([^"]+)"\);} $line -> value]} {
      dict set arcs $pin $related $check $rf $value
    }
  }
  return $arcs
}

# Margin of one input edge to one clock, in ps, as the model forms it, or ""
# where the SDC leaves no path. Where the worst path end is bound by a path
# exception, its slack need not belong to the largest margin, so every end is
# read.
proc view_derate::margin {pin clock check rf} {
  set side [dict get {setup max hold min} $check]
  set query [list find_timing_paths -${rf}_from [get_ports $pin] -to [get_clocks $clock] \
    -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  set ends [{*}$query]
  if {[llength $ends] == 0} {
    return ""
  }
  if {[[lindex $ends 0] is_path_delay]} {
    set query [lreplace $query 8 8 100000]
    set ends [{*}$query]
  }
  set worst ""
  foreach path_end $ends {
    set path    [$path_end path]
    set data    [expr {[$path_end data_arrival_time] - [[$path start_path] arrival]}]
    set latency [$path_end target_clk_delay]
    set check_margin [$path_end margin]
    if {$check eq "setup"} {
      set value [expr {$data - $latency + $check_margin}]
    } else {
      set value [expr {$latency - $data + $check_margin}]
    }
    set value [sta::time_sta_ui $value]
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

# The view's text with each input check derated; writes a report of the arcs
# and leaves the session's derates unset
proc view_derate::derate_input_checks {lib_text report_file} {
  set arcs [input_checks $lib_text]
  set derated [dict create]
  dict for {pin clocks} $arcs {
    dict for {clock checks} $clocks {
      dict for {check rfs} $checks {
        dict for {rf value} $rfs {
          dict set derated $pin $clock $check $rf [margin $pin $clock $check $rf]
        }
      }
    }
  }

  unset_timing_derate
  set report [open $report_file w]
  puts $report [format "%-28s %-8s %-5s %-4s %9s %9s %9s" pin clock check edge model plain derated]
  set changed 0
  set kept {}
  set mismatches {}
  set new_values [dict create]
  dict for {pin clocks} $arcs {
    dict for {clock checks} $clocks {
      dict for {check rfs} $checks {
        dict for {rf value} $rfs {
          set plain [margin $pin $clock $check $rf]
          set with  [dict get $derated $pin $clock $check $rf]
          if {$plain eq "" || $with eq ""} {
            if {$plain ne $with} {
              lappend mismatches "$pin $clock $check $rf: a path with derates only or without only"
            }
            lappend kept "$pin $clock $check $rf"
            puts $report [format "%-28s %-8s %-5s %-4s %9.3f %9s %9s  kept: no path in the SDC" \
              $pin $clock $check $rf $value - -]
            continue
          }
          if {abs($plain - $value) > 0.05} {
            lappend mismatches [format "%s %s %s %s: model %.3f, recomputed %.3f" $pin $clock $check $rf $value $plain]
          }
          dict set new_values $pin $clock $check $rf [format %.5f $with]
          incr changed
          puts $report [format "%-28s %-8s %-5s %-4s %9.3f %9.3f %9.3f" $pin $clock $check $rf $value $plain $with]
        }
      }
    }
  }
  puts $report "$changed arcs derated, [llength $kept] kept, [llength $mismatches] mismatches"
  foreach line $mismatches {
    puts $report "MISMATCH $line"
  }
  close $report
  if {[llength $mismatches] > 0} {
    utl::error FLW 70 "views: [llength $mismatches] input checks differ from the model without derates, first: [lindex $mismatches 0] (see $report_file)"
  }
  if {$changed < 100} {
    utl::error FLW 71 "views: only $changed input checks found to derate"
  }

  # The values go back in the order of the text
  set lines {}
  set pin ""
  set related ""
  set check ""
  set rf ""
  foreach line [split $lib_text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set related ""
      set check ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
      set check [expr {$type eq "setup_rising" ? "setup" : ($type eq "hold_rising" ? "hold" : "")}]
    } elseif {[regexp {^\s*(rise|fall)_constraint} $line -> rf]} {
    } elseif {$check ne "" && [regexp {^(\s*)values\("[^"]+"\);} $line -> indent]
              && [dict exists $new_values $pin $related $check $rf]} {
      set line "${indent}values(\"[dict get $new_values $pin $related $check $rf]\");"
    }
    lappend lines $line
  }
  puts "Timing view: $changed input checks derated, [llength $kept] kept without a path"
  return [join $lines \n]
}
