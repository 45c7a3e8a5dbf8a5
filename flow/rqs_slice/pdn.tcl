# ==============================================================================
# pdn.tcl  Slice power grid with M6 supply pins
# ==============================================================================

set flow_dir  [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(SLICE_BUILD)

source $flow_dir/common/checks.tcl

read_db $build_dir/floorplan.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Rails and M5 straps
# ------------------------------------------------------------------------------
# The M5 straps serve as pins only while pdngen's part is checked
define_pdn_grid -name core -voltage_domains CORE -pins M5

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Each 2.7 um period holds VSS centred at 0.30 um and VDD at 0.49 um. Every
# macro is at least 8.36 um wide, so each one is crossed by both nets. At
# 5.4 um the rows along the SRAM row's top edge dropped 0.69% on VSS, most of
# it along the rails between straps, against the slice's 0.5%.
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.7 -offset 0.300

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Macro M4 supply rails
define_pdn_grid -name macros -macro -cells {fakeregfile_128x64 fakeram7_256x32} \
  -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Rails, straps and macros reach the M5 straps
foreach net {VDD VSS} {
  check_power_grid -net $net
  foreach bpin [[$block findBTerm $net] getBPins] {
    odb::dbBPin_destroy $bpin
  }
}

# ------------------------------------------------------------------------------
# SRAM straps
# ------------------------------------------------------------------------------
# The SRAMs draw most of the slice's power (7.7 mW each regfile and 4.4 mW
# the method table, of 40.6 mW, in the first sign-off run), and the core
# straps met each of them with only one or two M5 straps per net: the static
# drop reached 1.5% against the 0.5% limit. Each macro therefore gets more M5
# straps on the core pattern's grid (VSS, and VDD 0.192 um to its right) at
# 0.9 um, a third of the core pitch, kept 1 um from the macro's pin edges,
# with pdngen's own M4-M5 via at each crossing of a supply pin of the net.
set tech [ord::get_db_tech]
set m4   [$tech findLayer M4]
set m5   [$tech findLayer M5]
set dbu  [$block getDbUnitsPerMicron]

# The via that pdngen put between a macro's M4 pin and an M5 strap
proc macro_via {net m4 m5} {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] && [$wire getBlockVia] ne "NULL"} {
        set via [$wire getBlockVia]
        if {[$via getBottomLayer] eq $m4 && [$via getTopLayer] eq $m5} {
          return $via
        }
      }
    }
  }
  utl::error FLW 22 "No M4-M5 via of pdngen on [$net getName]"
}

set sram_pitch  900
set sram_first  732
set sram_added  0
set sram_vias   0
set sram_top    0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box    [$inst getBBox]
  set width  [[$inst getMaster] getWidth]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    utl::error FLW 23 "[$inst getName] is placed $orient; the SRAM straps expect R0 or MY"
  }
  set sram_top [expr {max($sram_top, [$box yMax])}]
  foreach net_name {VSS VDD} shift {0 192} {
    set net   [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    set via   [macro_via $net $m4 $m5]
    # The net's M4 pins of this macro, in the block's coordinates
    set rails {}
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getName] ne $net_name} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] ne $m4} {
            continue
          }
          if {$orient eq "R0"} {
            set x1 [expr {[$box xMin] + [$geometry xMin]}]
            set x2 [expr {[$box xMin] + [$geometry xMax]}]
          } else {
            set x1 [expr {[$box xMin] + $width - [$geometry xMax]}]
            set x2 [expr {[$box xMin] + $width - [$geometry xMin]}]
          }
          lappend rails [list $x1 [expr {[$box yMin] + [$geometry yMin]}] \
                              $x2 [expr {[$box yMin] + [$geometry yMax]}]]
        }
      }
    }
    if {[llength $rails] == 0} {
      utl::error FLW 24 "[$inst getName] has no M4 pin of $net_name"
    }
    set low  [expr {[$box xMin] + 1000}]
    set high [expr {[$box xMax] - 1000}]
    for {set step 0} {$sram_first + $step * $sram_pitch <= [$box xMax]} {incr step} {
      if {$step % 3 == 0} {
        continue
      }
      # The pair spans from 60 nm left of its VSS centre to 60 nm right of
      # its VDD centre
      set pair [expr {$sram_first + $step * $sram_pitch}]
      if {$pair - 60 < $low || $pair + 192 + 60 > $high} {
        continue
      }
      set centre [expr {$pair + $shift}]
      odb::dbSBox_create $swire $m5 [expr {$centre - 60}] [$box yMin] [expr {$centre + 60}] [$box yMax] STRIPE
      incr sram_added
      foreach rail $rails {
        lassign $rail x1 y1 x2 y2
        if {$x1 <= $centre - 60 && $x2 >= $centre + 60} {
          odb::dbSBox_create $swire $via $centre [expr {($y1 + $y2) / 2}] STRIPE
          incr sram_vias
        }
      }
    }
  }
}
puts "SRAM straps: $sram_added M5 straps, $sram_vias M4-M5 vias"

# ------------------------------------------------------------------------------
# M6 straps and supply pins
# ------------------------------------------------------------------------------
# Every third M6 track is reserved for the top, so the straps are single
# tracks. pdngen finds no via from a 0.12 um M5 strap to a 0.032 um M6
# strap, so the straps, their pins and a two-cut via at each crossing are
# drawn here. Each period of 84 tracks (5.376 um) holds VDD on tracks 1 and
# 2 and VSS on tracks 4 and 5, beside the reserved tracks 0 and 3.
set tech   [ord::get_db_tech]
set m5     [$tech findLayer M5]
set v5     [$tech findLayer V5]
set m6     [$tech findLayer M6]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set half   [expr {[$m6 getWidth] / 2}]
set period [expr {84 * 64}]

# Each net's M6 straps come in pairs on adjacent tracks, 32 nm apart, and V5
# cuts must stand 33 nm apart: the first track of a pair takes two cuts of
# 24 x 32 nm at the strap's edges, 50 nm apart, the second one cut at the
# centre, 34.5 nm from them diagonally (two cuts on both tracks broke the
# V5 spacing rule 458 times in the first sign-off run).
set strap_via_edge [odb::dbVia_create $block M5_M6_strap_edge]
odb::dbBox_create $strap_via_edge $m5 -60 -27 60 27
odb::dbBox_create $strap_via_edge $v5 -49 -16 -25 16
odb::dbBox_create $strap_via_edge $v5 25 -16 49 16
odb::dbBox_create $strap_via_edge $m6 -60 -16 60 16
set strap_via_centre [odb::dbVia_create $block M5_M6_strap_centre]
odb::dbBox_create $strap_via_centre $m5 -60 -27 60 27
odb::dbBox_create $strap_via_centre $v5 -12 -16 12 16
odb::dbBox_create $strap_via_centre $m6 -60 -16 60 16

# Over the SRAM row each period holds a second pair of each net, on tracks
# 43 and 44 (VDD) and 46 and 47 (VSS), which halves the M5 path to an M6 pin
foreach net_name {VDD VSS} tracks {{1 2} {4 5}} sram_tracks {{43 44} {46 47}} {
  set net   [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set bpin  [odb::dbBPin_create [$block findBTerm $net_name]]

  set m5_straps  {}
  set strap_vias {}
  foreach wire [$swire getWires] {
    if {![$wire isVia] && [$wire getTechLayer] eq $m5} {
      lappend m5_straps $wire
    }
  }

  for {set base 16} {$base < [$die yMax]} {incr base $period} {
    set period_tracks $tracks
    if {$base + [lindex $sram_tracks end] * 64 <= $sram_top} {
      lappend period_tracks {*}$sram_tracks
    }
    foreach track $period_tracks {
      set y [expr {$base + $track * 64}]
      if {$y - $half < [$core yMin] || $y + $half > [$core yMax]} {
        continue
      }
      set strap_via [expr {$track % 3 == 1 ? $strap_via_edge : $strap_via_centre}]
      odb::dbSBox_create $swire $m6 [$die xMin] [expr {$y - $half}] [$die xMax] [expr {$y + $half}] STRIPE
      odb::dbBox_create $bpin $m6 [$die xMin] [expr {$y - $half}] [$die xMax] [expr {$y + $half}]
      set joined 0
      foreach strap $m5_straps {
        if {[$strap yMin] <= $y - $half && [$strap yMax] >= $y + $half} {
          odb::dbSBox_create $swire $strap_via [expr {([$strap xMin] + [$strap xMax]) / 2}] $y STRIPE
          dict incr strap_vias $strap
          incr joined
        }
      }
      if {$joined == 0} {
        utl::error FLW 20 "M6 strap of $net_name at y [expr {double($y) / $dbu}] um crosses no M5 strap"
      }
    }
  }
  $bpin setPlacementStatus FIRM

  foreach strap $m5_straps {
    if {![dict exists $strap_vias $strap]} {
      utl::error FLW 21 "M5 strap of $net_name at x [expr {double([$strap xMin]) / $dbu}] um reaches no M6 strap"
    }
  }
}

# ------------------------------------------------------------------------------
# M6 reservation
# ------------------------------------------------------------------------------
# Every third M6 track from the slice origin (0.016 + 0.192 k um) is blocked
# over the whole die and stays free for the top's clock branches.
for {set y 16} {$y + $half <= [$die yMax]} {incr y 192} {
  odb::dbObstruction_create $block $m6 [$die xMin] [expr {$y - $half}] [$die xMax] [expr {$y + $half}]
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
check_supplies $block

write_db $build_dir/pdn.odb
