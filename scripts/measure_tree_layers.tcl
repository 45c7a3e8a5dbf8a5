# ==============================================================================
# measure_tree_layers.tcl : routed layers of the top's H-tree nets
# ==============================================================================

proc fail {message} {
  puts "FAIL  tree layers: $message"
  exit 1
}

if {[catch {read_db $::env(MEASURE_DB)} message]} {
  fail "cannot read $::env(MEASURE_DB): $message"
}
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Layers of the tree script
# ------------------------------------------------------------------------------
set htree_script flow/rqs_top/htree.tcl
if {[catch {source $htree_script} message]} {
  fail "cannot source $htree_script: $message"
}
foreach name {htree_trunk_layers htree_drop_reach} {
  if {![info exists $name]} {
    fail "$htree_script sets no $name"
  }
}
if {![string is double -strict $htree_drop_reach] || $htree_drop_reach <= 0} {
  fail "$htree_script sets htree_drop_reach to $htree_drop_reach, not a length in um"
}
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
foreach name $htree_trunk_layers {
  if {$name ni $routing_layers} {
    fail "trunk layer $name of $htree_script is no routing layer"
  }
}
set allowed $htree_trunk_layers
set reach   [expr {$htree_drop_reach * $dbu}]

# ------------------------------------------------------------------------------
# Tree nets
# ------------------------------------------------------------------------------
# Port nets are taken from the ports, whatever their names
set tree_nets {}
foreach {port prefix} {clk clk ring_clk clk_ring} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no port $port, or no net on it"
  }
  lappend tree_nets [[$bterm getNet] getName]
  foreach stage {trunk_0 trunk_1 centre half_0 half_1} {
    lappend tree_nets ${prefix}_$stage
  }
  foreach row {0 1 2 3} {
    lappend tree_nets ${prefix}_cross_$row
  }
  foreach row {0 1 2 3} {
    foreach side {0 1} {
      lappend tree_nets ${prefix}_tap_${row}_$side
    }
  }
}

# ------------------------------------------------------------------------------
# Wire decoding
# ------------------------------------------------------------------------------
set opcode_names [dict create]
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set opcode_names [set odb::dbWireDecoder_$name] $name
}

# Shapes of a wire as {kind layers points length}: each segment between two
# points of a path, each via and each patch rectangle. The Tcl decoder cannot
# return a patch's offsets from the last point, so they are read from the
# wire's own data behind the patch opcode (WOP_RECT, 14 in odb).
set patch_opcode 14
set decoder [odb::dbWireDecoder]
proc wire_shapes {wire} {
  global opcode_names decoder patch_opcode
  $decoder begin $wire
  set shapes {}
  set last {}
  while {1} {
    set opcode [$decoder next]
    if {![dict exists $opcode_names $opcode]} {
      return -code error "unknown wire opcode $opcode"
    }
    switch [dict get $opcode_names $opcode] {
      END_DECODE {
        break
      }
      PATH - JUNCTION - SHORT - VWIRE {
        set last {}
      }
      POINT - POINT_EXT {
        if {[dict get $opcode_names $opcode] eq "POINT"} {
          set point [$decoder getPoint]
        } else {
          set point [lrange [$decoder getPoint_ext] 0 1]
        }
        if {[llength $last] == 2 && $point ne $last} {
          lassign $last x1 y1
          lassign $point x2 y2
          set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
          lappend shapes [list wire [[$decoder getLayer] getName] [list $last $point] $length]
        }
        set last $point
      }
      VIA - TECH_VIA {
        if {[llength $last] != 2} {
          return -code error "via without a point"
        }
        if {[dict get $opcode_names $opcode] eq "VIA"} {
          set via [$decoder getVia]
        } else {
          set via [$decoder getTechVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        lappend shapes [list via $layers [list $last] 0]
      }
      RECT {
        if {[llength $last] != 2} {
          return -code error "patch without a point"
        }
        set index [$decoder getJunctionId]
        if {[$wire getOpcode $index] != $patch_opcode} {
          return -code error "patch data not found at $index"
        }
        lassign $last x y
        lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] dx1 dy1 dx2 dy2
        set corners [list [list [expr {$x + $dx1}] [expr {$y + $dy1}]] [list [expr {$x + $dx2}] [expr {$y + $dy2}]] \
          [list [expr {$x + $dx1}] [expr {$y + $dy2}]] [list [expr {$x + $dx2}] [expr {$y + $dy1}]]]
        lappend shapes [list patch [[$decoder getLayer] getName] $corners 0]
      }
      ITERM - BTERM - RULE {
      }
    }
  }
  return $shapes
}

# Distance of a point from a box, zero inside it
proc box_distance {point box} {
  lassign $point x y
  lassign $box x_low y_low x_high y_high
  set dx [expr {max($x_low - $x, 0, $x - $x_high)}]
  set dy [expr {max($y_low - $y, 0, $y - $y_high)}]
  return [expr {hypot($dx, $dy)}]
}

# ------------------------------------------------------------------------------
# Layers of each net
# ------------------------------------------------------------------------------
# A shape below or above the trunk layers is a drop when every point of it
# lies within the reach of a pin box of its net, so that a tap buffer's drop
# may run from its own pin to the slice pin. Wires are sampled every 50 nm.
# Distances are in DBU until printed.
set sample_step [expr {max(1, int(0.05 * $dbu))}]
proc sample_points {points} {
  global sample_step
  if {[llength $points] != 2} {
    return $points
  }
  lassign $points first last
  lassign $first x1 y1
  lassign $last x2 y2
  set steps [expr {max(1, (abs($x2 - $x1) + abs($y2 - $y1)) / $sample_step)}]
  set samples {}
  for {set index 0} {$index <= $steps} {incr index} {
    lappend samples [list [expr {$x1 + ($x2 - $x1) * $index / double($steps)}] \
      [expr {$y1 + ($y2 - $y1) * $index / double($steps)}]]
  }
  return $samples
}

set failed_nets   0
set outside_wires 0
set outside_vias  0
set stray_shapes  0
set farthest      0.0
set outside_length 0
set layer_totals [dict create]
foreach name $tree_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "FAIL  net $name: not in the database"
    incr failed_nets
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts "FAIL  net $name: not routed"
    incr failed_nets
    continue
  }
  if {[catch {wire_shapes $wire} shapes]} {
    puts "FAIL  net $name: cannot decode the wire: $shapes"
    incr failed_nets
    continue
  }

  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  set lengths [dict create]
  set wires  0
  set vias   0
  set strays 0
  set net_farthest 0.0
  foreach shape $shapes {
    lassign $shape kind layers points length
    if {$kind eq "wire"} {
      dict incr lengths $layers $length
      dict incr layer_totals $layers $length
    }
    set outside 0
    foreach layer $layers {
      if {$layer ni $allowed} {
        set outside 1
      }
    }
    if {!$outside} {
      continue
    }
    if {$kind eq "via"} {
      incr vias
    } else {
      incr wires
      incr outside_length $length
    }
    set nearest 0.0
    foreach point [sample_points $points] {
      set point_nearest Inf
      foreach box $boxes {
        set point_nearest [expr {min($point_nearest, [box_distance $point $box])}]
      }
      set nearest [expr {max($nearest, $point_nearest)}]
    }
    set net_farthest [expr {max($net_farthest, $nearest)}]
    if {$nearest > $reach} {
      incr strays
    }
  }
  incr outside_wires $wires
  incr outside_vias $vias
  incr stray_shapes $strays
  set farthest [expr {max($farthest, $net_farthest)}]

  set by_layer {}
  foreach layer $routing_layers {
    if {[dict exists $lengths $layer]} {
      lappend by_layer [format "%s %.1f" $layer [expr {[dict get $lengths $layer] / double($dbu)}]]
    }
  }
  if {[llength $shapes] == 0} {
    set verdict FAIL
    set note "no wire or via in its route"
  } elseif {$strays > 0} {
    set verdict FAIL
    set note "$strays farther than $htree_drop_reach um from every pin"
  } else {
    set verdict PASS
    set note [expr {$wires + $vias > 0 ? "all drops" : "none"}]
  }
  if {$verdict eq "FAIL"} {
    incr failed_nets
  }
  puts [format "%s  net %-16s %4d wires %4d vias off %s, farthest %6.2f um, %s; %s um" $verdict $name \
    $wires $vias [join $allowed -] [expr {$net_farthest / $dbu}] $note [join $by_layer {, }]]
}

# ------------------------------------------------------------------------------
# Figures and verdict
# ------------------------------------------------------------------------------
puts [format "FIGURE tree_nets %d" [llength $tree_nets]]
puts [format "FIGURE tree_nets_failed %d" $failed_nets]
foreach layer $routing_layers {
  if {[dict exists $layer_totals $layer]} {
    puts [format "FIGURE tree_length_%s_um %.1f" $layer [expr {[dict get $layer_totals $layer] / double($dbu)}]]
  }
}
puts [format "FIGURE tree_length_outside_um %.1f" [expr {$outside_length / double($dbu)}]]
puts [format "FIGURE tree_outside_wires %d" $outside_wires]
puts [format "FIGURE tree_outside_vias %d" $outside_vias]
puts [format "FIGURE tree_stray_shapes %d" $stray_shapes]
puts [format "FIGURE tree_drop_farthest_um %.2f" [expr {$farthest / $dbu}]]
puts [format "FIGURE tree_drop_reach_um %.2f" $htree_drop_reach]

if {$failed_nets > 0} {
  fail "$failed_nets of [llength $tree_nets] nets leave [join $allowed -] beyond a drop, or are missing or unrouted"
}
puts "PASS  tree layers: [llength $tree_nets] nets on [join $allowed -], every other shape within $htree_drop_reach um of a pin"
exit 0
