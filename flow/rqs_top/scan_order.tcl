# ==============================================================================
# scan_order.tcl : top chain order that keeps clock gate groups together
# ==============================================================================
# In run T7 the spine's chains went by distance alone and crossed between
# the clock gates of neighbouring FIFO entries at almost every step. Each
# gate has a subtree of its own, so most shift paths carried the skew of two
# subtrees, and hold repair put about 4,000 buffers on SI pins. This order
# still starts from the scan input and goes to the nearest flop, but it
# finishes the flops behind one clock driver before it moves on.
# It replaces the distance-only scan_order of the common scan script.

proc scan_clock_driver {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

proc scan_order {flops start} {
  lassign $start x y
  set left {}
  foreach entry $flops {
    lappend left [list {*}$entry [scan_clock_driver [lindex $entry 0]]]
  }
  set order {}
  set group ""
  while {[llength $left] > 0} {
    set in_group [expr {$group ne "" && [lsearch -exact -index 3 $left $group] >= 0}]
    set best -1
    set best_distance -1
    set index 0
    foreach entry $left {
      if {!$in_group || [lindex $entry 3] eq $group} {
        set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      incr index
    }
    set entry [lindex $left $best]
    set left  [lreplace $left $best $best]
    lappend order [lindex $entry 0]
    lassign $entry - x y group
  }
  return $order
}
