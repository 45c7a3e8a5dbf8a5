# ==============================================================================
# test_abstracts.tcl  Abstracts and slice Liberty against the netlists' ports
# ==============================================================================

set views    $::env(HANDOFF_VIEWS)
set out_dir  $::env(HANDOFF_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $views/rqs_slice/rqs_slice.lef
read_lef $views/rqs_top/rqs_top.lef

# Signal pins of each abstract
foreach level {rqs_slice rqs_top} {
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    puts "FAIL  $level.lef holds no macro $level"
    exit 1
  }
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend names [$mterm getName]
    }
  }
  set listing [open $out_dir/${level}_lef_pins.txt w]
  puts $listing [join [lsort $names] \n]
  close $listing
  puts [format "LEF   %s: %.3f by %.3f um, %d signal pins" $level \
    [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] [llength $names]]
}

# Ports of each slice timing view, bit by bit. The timing model writes the
# supplies as plain input pins, so VDD and VSS are passed over by name.
foreach corner {slow typical fast} {
  read_liberty $views/rqs_slice/rqs_slice_$corner.lib
  set names {}
  foreach port [get_lib_pins rqs_slice_$corner/rqs_slice/*] {
    if {[get_name $port] in {VDD VSS}} {
      continue
    }
    if {[$port is_bus]} {
      foreach bit [get_lib_pins rqs_slice_$corner/rqs_slice/[get_name $port]\[*\]] {
        lappend names [get_name $bit]
      }
    } else {
      lappend names [get_name $port]
    }
  }
  set listing [open $out_dir/rqs_slice_${corner}_lib_pins.txt w]
  puts $listing [join [lsort -unique $names] \n]
  close $listing
  puts [format "LIB   rqs_slice_%s: %d pins" $corner [llength [lsort -unique $names]]]
}
