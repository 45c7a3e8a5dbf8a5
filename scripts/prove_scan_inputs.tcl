# ==============================================================================
# prove_scan_inputs.tcl : the scan inputs carry no data in the functional mode
# ==============================================================================
# Run in sta from the repository root by scripts/prove_scan_inputs.sh, which
# sets PROVE_SLICE_NETLIST, PROVE_TOP_NETLIST and PROVE_REPORT. On the flat
# design of both levels, with the func SDC's case analysis, every scan input
# port must reach through buffers and inverters only, and only the SI pins of
# scan flops whose SE pin the case analysis holds at 0. With the next state of
# those flops independent of SI at SE = 0 (checked from their Liberty by the
# shell script), no path from a scan input carries data in this mode, which
# is the reason for the func SDC's setup false path from these ports.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set report  [open $::env(PROVE_REPORT) w]
set failures 0

proc fail_item {message} {
  global report failures
  puts $report "FAIL  $message"
  incr failures
}

sta::suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2\[12\]*.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib
read_verilog $::env(PROVE_SLICE_NETLIST)
read_verilog $::env(PROVE_TOP_NETLIST)
link_design rqs_top
set ::clock_tree_built 1
read_sdc constraints/rqs_top_func.sdc
set_propagated_clock [all_clocks]

set ports [get_ports {scan_in[*]}]
if {[llength $ports] < 100} {
  fail_item "only [llength $ports] scan input ports found"
}
set heads 0
set scan_masters [dict create]

# Leaf loads of the net at a pin, across the slice boundary
proc leaf_loads {pin} {
  set loads {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {$other ne $pin && [$other is_load] && ![$other is_hierarchical]} {
      lappend loads $other
    }
  }
  $iterator finish
  return $loads
}

foreach port $ports {
  set name [get_full_name $port]
  set front [leaf_loads [sta::get_port_pin $port]]
  set ends 0
  set visited 0
  while {[llength $front] > 0} {
    set pin [lindex $front 0]
    set front [lrange $front 1 end]
    if {[incr visited] > 10000} {
      fail_item "$name: fan-out beyond 10000 pins"
      break
    }
    set inst [$pin instance]
    set inst_name [get_full_name $inst]
    set master [get_property $inst ref_name]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      foreach out [get_pins -of_objects $inst -filter "direction == output"] {
        lappend front {*}[leaf_loads $out]
      }
      continue
    }
    incr ends
    if {![string match SDFH* $master] || [get_property $pin lib_pin_name] ne "SI"} {
      fail_item "$name reaches [get_full_name $pin] ($master), neither a buffer nor a scan flop's SI"
      continue
    }
    set value [sta::pin_sim_logic_value [get_pins "$inst_name/SE"]]
    if {$value ne "0"} {
      fail_item "$name ends at [get_full_name $pin], whose SE is '$value' under the func case analysis"
      continue
    }
    dict set scan_masters $master 1
    puts $report "HEAD  $name $inst_name $master SE=0"
    incr heads
  }
  if {$ends == 0} {
    fail_item "$name reaches no endpoint"
  }
}
puts $report "MASTERS [dict keys $scan_masters]"
puts $report "FIGURE scan_inputs [llength $ports]"
puts $report "FIGURE chain_heads $heads"
puts $report "FIGURE failures $failures"
close $report
exit [expr {$failures > 0 ? 1 : 0}]
