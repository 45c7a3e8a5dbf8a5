# ==============================================================================
# views.tcl  Routed slice abstract, timing view and parasitics
# ==============================================================================

# One session writes one corner, because a session with several corners gives
# every view the slow clock-to-output. The slow session also writes the
# abstract, the parasitics and the netlist.
set flow_dir  [file dirname [file dirname [file normalize [info script]]]]
set root_dir  [file dirname $flow_dir]
set build_dir $::env(SLICE_BUILD)
set views     $build_dir/views
set corner    $::env(SLICE_CORNER)
file mkdir $views $build_dir/reports

set slice_corners [list $corner]
source $flow_dir/rqs_slice/corners.tcl
source $flow_dir/common/checks.tcl

read_db $build_dir/final.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------
# write_timing_model folds the input driver into every arc, so the view is
# written from the slice constraints without their set_driving_cell, and the
# clock pins take the budget's transition instead
set source_sdc [open $root_dir/constraints/rqs_slice_func.sdc]
set view_sdc   [open $views/rqs_slice_$corner.sdc w]
# A command continued over lines is dropped whole
set sdc_text [string map [list "\\\n" " "] [read $source_sdc]]
foreach line [split $sdc_text \n] {
  if {![string match set_driving_cell* $line]} {
    puts $view_sdc $line
  }
}
puts $view_sdc {set_input_transition $clock_pin_transition [get_ports {clk ring_clk}]}
close $source_sdc
close $view_sdc

source $flow_dir/common/extraction.tcl
extract_routed $build_dir/extracted_$corner.spef

set ::clock_tree_built 1
read_constraints $views/rqs_slice_$corner.sdc
set_propagated_clock [all_clocks]

set report [open $build_dir/reports/final_$corner.rpt w]
puts $report [corner_slacks]
puts $report [format "mean flop arrival clk      %.1f ps" [mean_clock_arrival clk]]
puts $report [format "mean flop arrival ring_clk %.1f ps" [mean_clock_arrival ring_clk]]
close $report
puts [read [open $build_dir/reports/final_$corner.rpt]]

# Register count and mean clock latency by clock, from which the top finds
# the mean clock arrival over both levels
set clock_file [open $views/rqs_slice_${corner}_clocks.txt w]
foreach clock {clk ring_clk} {
  set registers [dict size [lindex [::clock_arrival::measure $clock] 1]]
  puts $clock_file [format "%-8s %6d %8.2f" $clock $registers [mean_clock_arrival $clock]]
}
close $clock_file
report_checks -path_delay max -group_path_count 5 -digits 1 > $build_dir/reports/final_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/reports/final_${corner}_hold.rpt
report_clock_latency -digits 1 > $build_dir/reports/final_${corner}_latency.rpt

# ------------------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------------------
write_timing_model -library_name rqs_slice_$corner -cell_name rqs_slice $views/rqs_slice_$corner.lib

# The model leaves the derates out of its input checks: they are put back in
# this session (view_derate.tcl), which leaves the derates unset after it
source $flow_dir/rqs_slice/view_derate.tcl
set lib_file [open $views/rqs_slice_$corner.lib]
set lib_text [view_derate::derate_input_checks [read $lib_file] $build_dir/reports/view_derate_$corner.rpt]
close $lib_file
set lib_file [open $views/rqs_slice_$corner.lib w]
puts -nonewline $lib_file $lib_text
close $lib_file

# The model's input arcs are scalars taken at an ideal input slew, so a slow
# edge at a slice pin costs delay inside the slice that the top cannot see
# (run T7: flat timing read -115.4 ps at SS on row-2 scan inputs that the
# view passed at -0.5 ps, behind 58 fF of top wire). Each data input of the
# view therefore carries a max_transition, which the top's repair meets with
# repeaters and which sign-off checks at the slice pins. Clock pins keep the
# library default; the clock slew limit covers them.
set max_input_slew 60.0

# The slice drives its outputs as sized for the SDC's load, while the top's
# nets on them reached 23.7 fF (scan_out) in run T13. Each output of the
# view carries that load as its max_capacitance, so the top's repair
# buffers the longer nets next to the pin. The model gives an output that is
# also read inside the slice that internal load as its pin capacitance, and
# the timer counts it into the load held to the limit: in run T17 sign-off
# read 4.8 fF at u_slice0/stl_out_valid (3.46 fF of it the pin's own) against
# 4 fF, with 1.35 fF outside. The limit is therefore the SDC's load plus the
# pin's own capacitance.
if {![regexp {\nset_load\s+([0-9.]+)\s+\[all_outputs\]} [read [open $root_dir/constraints/rqs_slice_func.sdc]] -> max_output_load]} {
  utl::error FLW 74 "views: no set_load on all outputs in the slice constraints"
}
set lib_file [open $views/rqs_slice_$corner.lib]
set lib_text [read $lib_file]
close $lib_file
if {![regexp {time_unit\s*:\s*"1ps"} $lib_text]} {
  utl::error FLW 52 "views: the timing model's time unit is not 1ps"
}
# write_timing_model lists a pin's timing groups in no fixed order, so two
# writes of one slice differed in bytes (run S7), and every top stage that
# keys on the view ran again. The groups of each pin are sorted by their text.
set lib_lines {}
set pin ""
set limited 0
set loaded 0
set output_index ""
set own_loads 0
set groups {}
set group {}
foreach line [split $lib_text \n] {
  if {[llength $group] > 0} {
    lappend group $line
    if {$line eq "      \}"} {
      lappend groups [join $group \n]
      set group {}
    }
    continue
  }
  if {$line eq "      timing() \{"} {
    set group [list $line]
    continue
  }
  if {[llength $groups] > 0} {
    lappend lib_lines {*}[lsort $groups]
    set groups {}
  }
  lappend lib_lines $line
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set output_index ""
    continue
  }
  if {$pin ni {"" clk ring_clk} && [regexp {^(\s*)direction : input;} $line -> indent]} {
    lappend lib_lines "${indent}max_transition : $max_input_slew;"
    incr limited
  }
  if {[regexp {^(\s*)direction : output;} $line -> indent]} {
    set output_index [llength $lib_lines]
    lappend lib_lines "${indent}max_capacitance : $max_output_load;"
    incr loaded
  } elseif {$output_index ne "" && [regexp {^(\s*)capacitance : ([0-9.]+);} $line -> indent own_load]} {
    lset lib_lines $output_index "${indent}max_capacitance : [format %.4f [expr {$max_output_load + $own_load}]];"
    set output_index ""
    incr own_loads
  }
}
if {[llength $group] > 0 || [llength $groups] > 0} {
  utl::error FLW 56 "views: a timing group of the model did not close"
}
if {$limited < 200} {
  utl::error FLW 53 "views: only $limited input pins found for a slew limit"
}
set lib_file [open $views/rqs_slice_$corner.lib w]
puts -nonewline $lib_file [join $lib_lines \n]
close $lib_file
if {$loaded < 100} {
  utl::error FLW 75 "views: only $loaded output pins found for a load limit"
}
if {$own_loads != $loaded} {
  utl::error FLW 91 "views: $own_loads of $loaded output pins have a capacitance for their load limit"
}
puts "Timing view: max_transition $max_input_slew ps on $limited data inputs, max_capacitance $max_output_load fF and the pin's own on $loaded outputs"

# Parasitics, netlist and abstract come from the slow session only
if {$corner ne "slow"} {
  exit 0
}

# ------------------------------------------------------------------------------
# Parasitics and netlist
# ------------------------------------------------------------------------------
file copy -force $build_dir/extracted_$corner.spef $views/rqs_slice.spef
file copy -force $build_dir/final.v $views/rqs_slice.v

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
# The slice owns M1 to M5 and two of every three M6 tracks, routed or not, so
# the abstract blocks them whole. Its own obstructions on every third M6
# track are replaced by the inverse pattern, which leaves those tracks open
# for the top's clock branches. The blockages stop 0.5 um short of the die
# edge, so that the edge pins stay reachable, and the supply straps block
# their own tracks.
set m6     [$tech findLayer M6]
set margin [ord::microns_to_dbu 0.5]
set x_low  [expr {[$die xMin] + $margin}]
set x_high [expr {[$die xMax] - $margin}]
set y_low  [expr {[$die yMin] + $margin}]
set y_high [expr {[$die yMax] - $margin}]

foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $m6} {
    odb::dbObstruction_destroy $obstruction
  }
}

foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $x_low $y_low $x_high $y_high
}

set supply_rows {}
foreach net_name {VDD VSS} {
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_rows [list [$box yMin] [$box yMax]]
    }
  }
}

# Reserved track centres at 0.016 + 0.192 k um; each strip blocks the two
# slice tracks between them and keeps one spacing to the reserved wires
set strips 0
for {set centre 16} {$centre + 192 <= [$die yMax]} {incr centre 192} {
  set strip_low  [expr {$centre + 48}]
  set strip_high [expr {$centre + 144}]
  set on_supply 0
  foreach row $supply_rows {
    if {[lindex $row 0] < $strip_high && [lindex $row 1] > $strip_low} {
      set on_supply 1
    }
  }
  if {!$on_supply} {
    odb::dbObstruction_create $block $m6 $x_low $strip_low $x_high $strip_high
    incr strips
  }
}
puts "$strips M6 blockage strips, every third track open"

write_abstract_lef -bloat_factor 0 $views/rqs_slice.lef

# ------------------------------------------------------------------------------
# Pin stubs
# ------------------------------------------------------------------------------
# The abstract writes the slice's own wire from each pin inward as an
# obstruction that overlaps the pin. The top's router then found no access
# point on the pins that such a stub leaves shortest (DRT-0073 on ring_clk),
# so every small obstruction that overlaps a signal pin on its layer becomes
# part of that pin. A shape that overlaps a pin is on the pin's net.
proc rect_of {line} {
  regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1
  return [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set lef   [open $views/rqs_slice.lef]
set lines [split [read $lef] \n]
close $lef

# Signal pin shapes by layer, and the line that ends each pin's first port
set pin_rects {}
set port_ends [dict create]
set pin ""
set layer ""
set in_port 0
foreach line $lines index [lsearch -all $lines *] {
  if {[regexp {^  PIN (\S+)} $line -> name]} {
    set pin [expr {$name in {VDD VSS} ? "" : $name}]
  } elseif {[regexp {^  END } $line]} {
    set pin ""
  } elseif {$pin ne "" && [regexp {^\s*PORT} $line]} {
    set in_port 1
  } elseif {$pin ne "" && $in_port && [regexp {^\s*END\s*$} $line]} {
    set in_port 0
    if {![dict exists $port_ends $pin]} {
      dict set port_ends $pin $index
    }
  } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
  } elseif {$pin ne "" && $in_port && [regexp {^\s*RECT} $line]} {
    lappend pin_rects [list $pin $layer [rect_of $line]]
  }
}

# Obstructions that overlap a pin on its layer, moved to the pin
set pin_layers [lsort -unique [lmap entry $pin_rects {lindex $entry 1}]]
set stubs [dict create]
set dropped {}
set in_obs 0
foreach line $lines index [lsearch -all $lines *] {
  if {[regexp {^  OBS} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^  END} $line]} {
    set in_obs 0
  } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
  } elseif {$in_obs && [regexp {^\s*RECT} $line]} {
    if {$layer ni $pin_layers} {
      continue
    }
    set rect [rect_of $line]
    lassign $rect x0 y0 x1 y1
    if {$x1 - $x0 > 2.0 || $y1 - $y0 > 2.0} {
      continue
    }
    foreach entry $pin_rects {
      lassign $entry name pin_layer pin_rect
      if {$pin_layer eq $layer && [overlaps $rect $pin_rect]} {
        dict lappend stubs $name "      LAYER $layer ;" "        RECT  $x0 $y0 $x1 $y1 ;"
        lappend dropped $index
        break
      }
    }
  }
}

set skip   [dict create]
foreach index $dropped {
  dict set skip $index 1
}
set insert [dict create]
dict for {name end} $port_ends {
  if {[dict exists $stubs $name]} {
    dict set insert $end [dict get $stubs $name]
  }
}
set output {}
foreach line $lines index [lsearch -all $lines *] {
  if {[dict exists $skip $index]} {
    continue
  }
  if {[dict exists $insert $index]} {
    lappend output {*}[dict get $insert $index]
  }
  lappend output $line
}
set lef [open $views/rqs_slice.lef w]
puts -nonewline $lef [join $output \n]
close $lef
puts "Abstract: [llength $dropped] obstruction stubs moved into [dict size $stubs] pins"

# ------------------------------------------------------------------------------
# Cuts at the edge
# ------------------------------------------------------------------------------
# The routing blockages leave a 0.5 um band at the edge open, and
# write_abstract_lef writes no cut layers, so the top's router could not see
# the slice's vias in that band and set its own V4 cuts 24 nm from them
# (run T7, V4.S.1-2-3). Every signal cut within 0.6 um of the edge is added
# to the abstract's obstructions on its own cut layer.
set reach     [ord::microns_to_dbu 0.6]
set cut_lines [dict create]
set decoder   [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set via [$decoder getVia]
    } else {
      continue
    }
    lassign [$decoder getPoint] x y
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] ne "CUT"} {
        continue
      }
      set cut_x0 [expr {$x + [$box xMin]}]
      set cut_y0 [expr {$y + [$box yMin]}]
      set cut_x1 [expr {$x + [$box xMax]}]
      set cut_y1 [expr {$y + [$box yMax]}]
      if {$cut_x0 - [$die xMin] >= $reach && [$die xMax] - $cut_x1 >= $reach
          && $cut_y0 - [$die yMin] >= $reach && [$die yMax] - $cut_y1 >= $reach} {
        continue
      }
      dict lappend cut_lines [$layer getName] [format "     RECT  %.3f %.3f %.3f %.3f ;" \
        [ord::dbu_to_microns $cut_x0] [ord::dbu_to_microns $cut_y0] \
        [ord::dbu_to_microns $cut_x1] [ord::dbu_to_microns $cut_y1]]
    }
  }
}

if {[dict size $cut_lines] == 0} {
  utl::error FLW 54 "abstract: no signal cut found within 0.6 um of the edge"
}
set lef   [open $views/rqs_slice.lef]
set lines [split [read $lef] \n]
close $lef
set output {}
set in_obs 0
set obs_closed 0
foreach line $lines {
  if {[regexp {^  OBS} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^  END} $line]} {
    set in_obs 0
    incr obs_closed
    dict for {name rects} $cut_lines {
      lappend output "    LAYER $name ;" {*}$rects
    }
  }
  lappend output $line
}
if {$obs_closed != 1} {
  utl::error FLW 55 "abstract: expected one OBS section, found $obs_closed"
}
set lef [open $views/rqs_slice.lef w]
puts -nonewline $lef [join $output \n]
close $lef
puts "Abstract: [join [lmap {name rects} $cut_lines {format "%d %s" [llength $rects] $name}] {, }] cuts within 0.6 um of the edge"

# ------------------------------------------------------------------------------
# Reserved tracks in the abstract
# ------------------------------------------------------------------------------
# No M6 shape of the written abstract, obstruction or pin, may cover a
# reserved track, which spans 16 nm on each side of its centre
set dbu [$block getDbUnitsPerMicron]
set lef [open $views/rqs_slice.lef]
set layer ""
set covered 0
set m6_shapes 0
foreach line [split [read $lef] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    set layer $name
  }
  if {$layer ne "M6" || ![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
    continue
  }
  incr m6_shapes
  set low  [expr {round(min($y0, $y1) * $dbu)}]
  set high [expr {round(max($y0, $y1) * $dbu)}]
  set first [expr {int(ceil(($low - 16 - 16) / 192.0))}]
  for {set track $first} {16 + 192 * $track - 16 < $high} {incr track} {
    if {16 + 192 * $track + 16 > $low} {
      incr covered
      if {$covered <= 10} {
        puts "M6 shape $x0 $y0 $x1 $y1 covers reserved track [expr {(16 + 192 * $track) / double($dbu)}] um"
      }
    }
  }
}
close $lef
if {$m6_shapes == 0} {
  utl::error FLW 50 "the abstract has no M6 shape, so the reserved track check read nothing"
}
if {$covered > 0} {
  utl::error FLW 51 "$covered M6 shapes of the abstract cover reserved tracks"
}
puts "Abstract: $m6_shapes M6 shapes, none on a reserved track"
