# ==============================================================================
# test_timing.tcl  Worst slack of one level from its hand-off views
# ==============================================================================
# Runs in sta. Reads the PDK's cell libraries in place and every other file
# from the hand-off folder only.

set views   $::env(HANDOFF_VIEWS)
set level   $::env(HANDOFF_LEVEL)
set mode    $::env(HANDOFF_MODE)
set corners $::env(HANDOFF_CORNERS)
set timed   $::env(HANDOFF_TIMED)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict create slow SS typical TT fast FF]

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
sta::suppress_msg 1212 1111
define_corners {*}$corners
foreach corner $corners {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_[dict get $process $corner]_nldm_2\[12\]*.lib*] {
        read_liberty -corner $corner $lib
      }
    }
  }
  if {$level eq "rqs_slice"} {
    read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
    read_liberty -corner $corner $lib_dir/fakeram7_256x32.lib
  } else {
    read_liberty -corner $corner $views/rqs_slice/rqs_slice_$corner.lib
    read_liberty -corner $corner -min $views/rqs_slice/rqs_slice_${corner}_min.lib
  }
}

# ------------------------------------------------------------------------------
# Netlist, parasitics and constraints
# ------------------------------------------------------------------------------
# Tap, fill and decap cells have no timing view and link as black boxes
read_verilog $views/$level/$level.v
if {[catch {link_design $level} message]} {
  fail "$level: the netlist does not link: $message"
}

set ports [open $::env(HANDOFF_PORTS) w]
puts $ports [join [lsort [lmap port [get_ports *] {get_full_name $port}]] \n]
close $ports

if {$timed} {
  foreach corner $corners {
    read_spef -corner $corner $views/$level/${level}_$corner.spef
  }
}

set sdc $views/$level/${level}_$mode[expr {$level eq "rqs_slice" ? "_$corners" : ""}].sdc
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$failed} {
  fail "$sdc does not read: $message"
}
set unmatched [regexp -all -line {^.*(not found|no valid objects|matches nothing).*$} $log]
if {$unmatched > 0} {
  fail "$sdc names $unmatched objects that match nothing"
}
if {[llength [all_clocks]] != 2} {
  fail "$sdc defines [llength [all_clocks]] clocks, not clk and ring_clk"
}
puts "READ  $sdc"

if {!$timed} {
  exit 0
}

# ------------------------------------------------------------------------------
# Annotation
# ------------------------------------------------------------------------------
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "$level: cannot read report_parasitic_annotation"
}
puts "NOTE  $level $mode: $unannotated drivers without parasitics"

# ------------------------------------------------------------------------------
# Figures and worst paths
# ------------------------------------------------------------------------------
foreach corner $corners {
  foreach {side check} {max setup min hold} {
    set scene [sta::find_scene $corner]
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    puts [format "FIGURE %s %s %s %s %.3f" $level $mode $corner $check $worst]
    set path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack]
    set path_end [lindex $path_end 0]
    set end_pin  [get_full_name [$path_end pin]]
    set start    [get_full_name [[[$path_end path] start_path] pin]]
    set net      -
    set clock    -
    catch {set net [get_full_name [get_nets -of_objects [$path_end pin]]]}
    catch {set clock [get_name [$path_end target_clk]]}
    puts [format "PATH %s %s %s %s %.3f %s %s %s %s" $level $mode $corner $check \
      [sta::time_sta_ui [$path_end slack]] $start $end_pin $net $clock]
  }
}
