# ==============================================================================
# fanout.tcl  Balanced buffer tree for a high-fanout data net
# ==============================================================================
# repair_design buffers a net of thousands of loads as a chain along its
# Steiner tree. On the slice's scan enable (about 6,400 loads) that chain put
# the last scan enable pin 2.25 ns behind the port at the placement estimate
# (run S5), and timing repair patched it only to -223 ps at the global route.
# A scan enable is timed in every mode, so it gets a tree like a clock's:
# the loads are split by recursive bisection into groups of at most
# leaf_size, each group is driven by a buffer at its centre, and the buffers
# are grouped the same way until the driver's own net has at most leaf_size
# loads. The buffers are placed at the centres; detailed placement legalizes
# them.

# Centre of an instance, in database units
proc fanout_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split a list of {item x y} into groups of at most size items, by halving
# along the wider spread each time
proc fanout_bisect {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [fanout_bisect [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [fanout_bisect [lrange $sorted $half end] $size]]
}

# Build the tree under net_name. masters: buffer cell per level, the last
# one serving every higher level. Returns the number of buffers added.
proc fanout_tree {block net_name leaf_size masters prefix} {
  set db  [ord::get_db]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 70 "fanout_tree: no net $net_name"
  }
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [list $iterm {*}[fanout_centre [$iterm getInst]]]
    }
  }
  if {[llength $points] == 0} {
    utl::error FLW 71 "fanout_tree: $net_name has no loads"
  }
  set loads [llength $points]
  set level 0
  set added 0
  while {[llength $points] > $leaf_size} {
    set master_name [lindex $masters [expr {min($level, [llength $masters] - 1)}]]
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 72 "fanout_tree: no cell $master_name"
    }
    set next {}
    set index 0
    foreach group [fanout_bisect $points $leaf_size] {
      set x 0
      set y 0
      foreach point $group {
        set x [expr {$x + [lindex $point 1]}]
        set y [expr {$y + [lindex $point 2]}]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      set name ${prefix}_${level}_${index}
      set buffer [odb::dbInst_create $block $master $name]
      set group_net [odb::dbNet_create $block ${name}_net]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $group_net
      [$buffer findITerm A] connect $net
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $group_net
      }
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
      incr added
    }
    set points $next
    incr level
  }
  puts "fanout_tree: $net_name, $loads loads, $added buffers in $level levels, [llength $points] on the driver's net"
  return $added
}

# Buffers below a net: every buffer whose input is on the net or on the
# output of one found before. Global placement's timing mode and repair leave
# such chains on high-fanout nets; they are removed before fanout_tree.
proc fanout_buffers_below {block net_name} {
  set nets [list [$block findNet $net_name]]
  set names {}
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend names [$inst getName]
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $names
}

# The net that an input port's buffer drives
proc fanout_port_buffer_net {block port} {
  set loads [[$block findNet $port] getITerms]
  if {[llength $loads] != 1} {
    utl::error FLW 73 "fanout: $port has [llength $loads] loads, expected its one input buffer"
  }
  return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}
