# ==============================================================================
# measure_doctor_db.tcl : copy of a database with one planted fault
# ==============================================================================
# hold_buffers adds unconnected BUFx2 cells named hold_doctored_<n> worth 15%
# of the cell area; slvt swaps cells to their SLVT twins until 30% are SLVT.
# tree_layer adds 20 um of M5 to clk_cross_1 from its driver's output pin;
# tree_unrouted removes the wire of clk_ring_tap_2_1.

read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set logic {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  lappend logic $inst
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

switch $::env(FAULT) {
  hold_buffers {
    set buffer [$db findMaster BUFx2_ASAP7_75t_R]
    set area [expr {double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu}]
    set count [expr {int(ceil(0.15 * $cell_area / $area))}]
    for {set index 0} {$index < $count} {incr index} {
      odb::dbInst_create $block $buffer hold_doctored_$index
    }
    puts "doctor_db: $count hold buffers added"
  }
  slvt {
    set wanted [expr {int(ceil(0.30 * [llength $logic]))}]
    set slvt 0
    foreach inst $logic {
      if {[string match *_SL [[$inst getMaster] getName]]} {
        incr slvt
      }
    }
    foreach inst $logic {
      if {$slvt >= $wanted} {
        break
      }
      set name [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} {
        continue
      }
      set twin [$db findMaster ${stem}SL]
      if {$twin ne "NULL"} {
        $inst swapMaster $twin
        incr slvt
      }
    }
    puts "doctor_db: $slvt of [llength $logic] cells SLVT"
  }
  tree_layer {
    set net [$block findNet clk_cross_1]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "no routed net clk_cross_1"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "clk_cross_1 has no driver"
    }
    set box [$driver getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath [[$db getTech] findLayer M5] ROUTED
    $encoder addPoint $x $y
    $encoder addPoint $x [expr {$y + 20 * $dbu}]
    $encoder end
    puts "doctor_db: 20 um of M5 on clk_cross_1 from [[$driver getInst] getName]/[[$driver getMTerm] getName]"
  }
  tree_unrouted {
    set net [$block findNet clk_ring_tap_2_1]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "no routed net clk_ring_tap_2_1"
    }
    odb::dbWire_destroy [$net getWire]
    puts "doctor_db: wire of clk_ring_tap_2_1 removed"
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}
write_db $::env(BAD_DB)
