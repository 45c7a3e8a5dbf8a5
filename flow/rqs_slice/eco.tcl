# ==============================================================================
# eco.tcl  Threshold voltage swaps on the routed slice
# ==============================================================================

set flow_dir  [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(SLICE_BUILD)
set sdc_file  [file dirname $flow_dir]/constraints/rqs_slice_func.sdc

set slice_corners {slow fast}
source $flow_dir/rqs_slice/corners.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/timing.tcl

# Extraction drops the routed wires' patches (min-area and the like), so it
# runs in a session of its own, and this one reads its parasitics back. A
# first form that extracted here and then wrote the database lost 16,576
# patches, which sign-off's routing check found as Min_Area markers.
read_db $build_dir/final.odb
set block [ord::get_db_block]

if {$::env(SLICE_ECO_STEP) eq "extract"} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $build_dir/eco.spef
  exit 0
}

# ------------------------------------------------------------------------------
# Apply
# ------------------------------------------------------------------------------
# In a session that has run no timing, a swap leaves every wire as it was;
# the wires of each swapped cell's nets are compared all the same.
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes [list [$wire length] [$wire count]]
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend shapes [$wire getOpcode $index] [$wire getData $index]
  }
  return $shapes
}
if {$::env(SLICE_ECO_STEP) eq "apply"} {
  set swap_file [open $build_dir/eco_swaps.txt]
  set swaps [split [string trim [read $swap_file]] \n]
  close $swap_file
  foreach line $swaps {
    if {$line eq ""} {
      continue
    }
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      utl::error FLW 64 "eco: cannot apply '$line'"
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
    set before [lmap net $nets {wire_shapes $net}]
    $inst swapMaster $master
    if {[lmap net $nets {wire_shapes $net}] ne $before} {
      utl::error FLW 63 "eco: the swap of $name changed a wire"
    }
  }
  puts "eco: [llength $swaps] swaps applied, wires unchanged"

  check_placement -verbose
  write_db $build_dir/final.odb
  write_def $build_dir/final.def
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $build_dir/final.v
  exit 0
}

set ::clock_tree_built 1
setup_timing $sdc_file
set_propagated_clock [all_clocks]
foreach corner [sta::scenes] {
  read_spef -corner $corner $build_dir/eco.spef
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------
# Run S7's sign-off missed setup by 2.0 ps on one path where the flow's own
# extraction read +2.1 ps. Only faster threshold voltages of the same cell
# are allowed: they keep footprint and pins, so every wire stays as routed.
set setup_margin 10
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set cell_count [llength [$block getInsts]]
set net_count  [llength [$block getNets]]
set before_text [corner_slacks]
puts "eco: before\n$before_text"

# The resizer's cell swap reports each change to the global router, which
# crashes (signal 11 in addDirtyNet) unless an incremental session is open.
# That session also rewrites the swapped cells' nets (two were left open in
# run S7's sign-off), so this session only chooses the swaps, and a fresh
# one applies them to the routed database.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -sequence "vt_swap"

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
if {[llength [$block getInsts]] != $cell_count || [llength [$block getNets]] != $net_count} {
  utl::error FLW 60 "eco: the repair added or removed cells or nets"
}
set swapped {}
foreach inst [$block getInsts] {
  set old_name [dict get $before [$inst getName]]
  set master   [$inst getMaster]
  if {$old_name eq [$master getName]} {
    continue
  }
  set old_master [[ord::get_db] findMaster $old_name]
  regsub {_(L|R|SL)$} $old_name {} old_base
  regsub {_(L|R|SL)$} [$master getName] {} new_base
  if {$old_base ne $new_base || [$old_master getWidth] != [$master getWidth]} {
    utl::error FLW 61 "eco: [$inst getName] went from $old_name to [$master getName], not a threshold voltage swap"
  }
  lappend swapped [format "%-60s %-26s -> %s" [$inst getName] $old_name [$master getName]]
}

set after_text [corner_slacks]
puts "eco: after, [llength $swapped] cells swapped\n$after_text"
set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
if {$hold < 0} {
  utl::error FLW 62 "eco: fast hold is $hold ps after the swaps"
}

set report [open $build_dir/reports/eco.rpt w]
puts $report "before\n$before_text\nafter, [llength $swapped] cells swapped\n$after_text\n"
puts $report [join $swapped \n]
close $report

set swap_file [open $build_dir/eco_swaps.txt w]
foreach line $swapped {
  puts $swap_file "[lindex $line 0] [lindex $line end]"
}
close $swap_file
