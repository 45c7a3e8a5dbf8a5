# ==============================================================================
# slice_pins.tcl  Slice abstract pins against the routed slice
# ==============================================================================
# The abstract must place every pin in the slice's own R0 frame, as the top
# mirrors it for the right column. Each signal pin shape of the final
# database, taken from the die's lower left corner, must appear unchanged
# among the abstract's rectangles of that pin and layer.

set build_dir $::env(SLICE_BUILD)
set lef_file  $::env(HANDOFF_LEF)

read_db $build_dir/final.odb
set block [ord::get_db_block]
set die   [$block getDieArea]

proc microns {dbu} {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

# ------------------------------------------------------------------------------
# Abstract text
# ------------------------------------------------------------------------------
set lef [open $lef_file]
set lines [split [read $lef] \n]
close $lef

set foreign ""
set origin  "0.000 0.000"
set size    ""
set pin     ""
set layer   ""
set lef_rects [dict create]
foreach line $lines {
  if {[regexp {^\s*FOREIGN\s+(\S+)\s+(\S+)\s+(\S+)} $line -> name x y]} {
    set foreign [format "%s %.3f %.3f" $name $x $y]
  } elseif {[regexp {^\s*ORIGIN\s+(\S+)\s+(\S+)} $line -> x y]} {
    set origin [format "%.3f %.3f" $x $y]
  } elseif {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
    set size [format "%.3f %.3f" $width $height]
  } elseif {[regexp {^  PIN (\S+)} $line -> name]} {
    set pin $name
  } elseif {[regexp {^  END (\S+)} $line]} {
    set pin ""
  } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
  } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
    dict lappend lef_rects $pin [format "%s %.3f %.3f %.3f %.3f" $layer $x0 $y0 $x1 $y1]
  }
}

# ------------------------------------------------------------------------------
# Frame
# ------------------------------------------------------------------------------
set problems {}
set width  [microns [expr {[$die xMax] - [$die xMin]}]]
set height [microns [expr {[$die yMax] - [$die yMin]}]]
if {$foreign ne "rqs_slice 0.000 0.000"} {
  lappend problems "FOREIGN is '$foreign', not rqs_slice at 0 0"
}
if {$origin ne "0.000 0.000"} {
  lappend problems "ORIGIN is $origin, not 0 0"
}
if {$size ne "$width $height"} {
  lappend problems "SIZE is $size, the die is $width by $height"
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
set checked 0
set edges [dict create east 0 west 0 north 0 south 0]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![dict exists $lef_rects $name]} {
    lappend problems "pin $name is missing from the abstract"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x0 [expr {[$box xMin] - [$die xMin]}]
      set y0 [expr {[$box yMin] - [$die yMin]}]
      set x1 [expr {[$box xMax] - [$die xMin]}]
      set y1 [expr {[$box yMax] - [$die yMin]}]
      set shape "[[$box getTechLayer] getName] [microns $x0] [microns $y0] [microns $x1] [microns $y1]"
      if {$shape ni [dict get $lef_rects $name]} {
        lappend problems "pin $name: shape $shape of the database is not in the abstract"
      }
      incr checked
      set gaps [dict create west $x0 south $y0 \
        east [expr {[$die xMax] - [$die xMin] - $x1}] north [expr {[$die yMax] - [$die yMin] - $y1}]]
      set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
      dict incr edges $edge
    }
  }
  dict unset lef_rects $name
}
dict for {name rects} $lef_rects {
  if {$name ni {VDD VSS}} {
    lappend problems "the abstract has a pin $name that the database lacks"
  }
}

puts "Abstract frame: SIZE $size, FOREIGN $foreign, ORIGIN $origin"
puts "Abstract pins: $checked shapes checked; nearest edge [join [lmap {edge count} $edges {format "%s %d" $edge $count}] {, }]"
foreach problem [lrange $problems 0 9] {
  puts "Abstract: $problem"
}
if {[llength $problems] > 0} {
  utl::error FLW 80 "the slice abstract differs from the database's R0 frame in [llength $problems] places"
}
puts "Abstract: every pin in the R0 frame"
