# ==============================================================================
# power.tcl : supply mesh from M9 to the slices and spine rails
# ==============================================================================

# Platform settings of the synthesis run
set build $::env(TOP_BUILD)
source $build/synth/objects/vars.tcl

read_db $build/floorplan.odb

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Die grid
# ------------------------------------------------------------------------------
# The supply enters from the bumps on M9, which carries the block pins
define_pdn_grid -name die -voltage_domains CORE -pins M9

# Spine rails and straps
add_pdn_stripe -grid die -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid die -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid die -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid die -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps come in pairs of VDD and VSS. Two pairs in the spine stand clear
# of the clock trunk at the die centre. Over each slice, pairs stand at
# 10.8 um with one near the slice centre, since sign-off's drop analysis
# draws a slice's whole current at its centre line. The right column's
# slices are mirrored, so their pairs are the left column's mirrored about
# each slice's centre: with the left column's pattern repeated, a VSS strap
# of runs T6 to T10 lay over the clk pins of slices 4 and 6 at their west
# edge, and the crossbars met it in two M7 spacing markers. Mirrored, every
# slice's clk pin keeps 0.42 um to the nearest strap.
set block        [ord::get_db_block]
set core_left    [[$block getCoreArea] xMin]
set die_width    [[$block getDieArea] dx]
set pair_width   1600
set pair_pitch   10800
set strap_width  544
set strap_step   [expr {$strap_width + 512}]

# pdngen's offset is the centre of a pair's first strap, so a pair spans
# [offset - strap_width / 2, offset + strap_step + strap_width / 2]
set m7_offsets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rqs_slice" || [[$inst getBBox] yMin] != [[[$block findInst u_slice0] getBBox] yMin]} {
        continue
    }
    set box    [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    for {set pair -4} {$pair <= 4} {incr pair} {
        set pair_centre [expr {$centre - $pair_width / 2 + $strap_step / 2 + $pair * $pair_pitch}]
        if {[$inst getOrient] eq "MY"} {
            set pair_centre [expr {2 * $centre - $pair_centre}]
        }
        lappend m7_offsets [expr {$pair_centre - $strap_step / 2 - $core_left}]
    }
}
if {[llength $m7_offsets] != 18} {
    utl::error FLW 65 "power: [llength $m7_offsets] M7 pairs over the bottom row's slices, not 18"
}
foreach spine_x {98000 119600} {
    lappend m7_offsets [expr {$spine_x - $core_left}]
}
# One pair for each offset, run the die's full height
foreach offset $m7_offsets {
    add_pdn_stripe -grid die -layer M7 -width [ord::dbu_to_microns $strap_width] -spacing 0.512 \
        -pitch [ord::dbu_to_microns $die_width] -offset [ord::dbu_to_microns $offset] -number_of_straps 1
}
add_pdn_stripe -grid die -layer M8 -width 1.6   -spacing 2.0   -pitch 10.8 -offset 2.0
add_pdn_stripe -grid die -layer M9 -width 1.6   -spacing 2.0   -pitch 10.8 -offset 2.0

# V6 and V8 cuts at pdngen's default pitch break the spacing rules
add_pdn_connect -grid die -layers {M1 M2}
add_pdn_connect -grid die -layers {M2 M5}
add_pdn_connect -grid die -layers {M5 M6}
add_pdn_connect -grid die -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid die -layers {M7 M8}
add_pdn_connect -grid die -layers {M8 M9} -cut_pitch 0.114

pdngen

# ------------------------------------------------------------------------------
# Slices
# ------------------------------------------------------------------------------
# Each slice supply pin is a pair of M6 tracks 64 nm apart. Vias on both
# tracks at pdngen's pitch stand 32 nm apart across the pair, and V6 needs
# 45 nm, so the lower track takes three cuts at the strap's left and the
# upper track four at its right.
set tech [ord::get_db_tech]
set m6   [$tech findLayer M6]
set v6   [$tech findLayer V6]
set m7   [$tech findLayer M7]

proc pair_via {name cuts} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set via   [odb::dbVia_create $block $name]
    odb::dbBox_create $via [$tech findLayer M6] -272 -16 272 16
    odb::dbBox_create $via [$tech findLayer M7] -272 -27 272 27
    foreach x $cuts {
        odb::dbBox_create $via [$tech findLayer V6] $x -16 [expr {$x + 32}] 16
    }
    return $via
}
set lower_via [pair_via M6_M7_pair_lower {-250 -172 -94}]
set upper_via [pair_via M6_M7_pair_upper {-16 62 140 218}]

set pair_vias 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rqs_slice"} {
        continue
    }
    set box [$inst getBBox]
    foreach net_name {VDD VSS} {
        set net   [$block findNet $net_name]
        set swire [lindex [$net getSWires] 0]

        # The slice's M6 pins of this net, lowest first
        set tracks {}
        foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[$geometry getTechLayer] eq $m6} {
                    lappend tracks [expr {[$box yMin] + ([$geometry yMin] + [$geometry yMax]) / 2}]
                }
            }
        }
        set tracks [lsort -integer $tracks]
        if {[llength $tracks] % 2 != 0} {
            utl::error FLW 60 "[$inst getName] $net_name: [llength $tracks] M6 pin tracks, not pairs"
        }

        # M7 straps of this net over the slice
        set straps {}
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $m7} {
                continue
            }
            if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax]} {
                lappend straps [expr {([$wire xMin] + [$wire xMax]) / 2}]
            }
        }
        if {[llength $straps] == 0} {
            utl::error FLW 61 "[$inst getName] $net_name: no M7 strap over the slice"
        }

        foreach {lower upper} $tracks {
            if {$upper - $lower != 64} {
                utl::error FLW 62 "[$inst getName] $net_name: M6 pin tracks at $lower and $upper are no pair"
            }
            foreach x $straps {
                odb::dbSBox_create $swire $lower_via $x $lower STRIPE
                odb::dbSBox_create $swire $upper_via $x $upper STRIPE
                incr pair_vias 2
            }
        }
    }
}
puts "power: $pair_vias strap vias on the slices' M6 pin pairs"

# ------------------------------------------------------------------------------
# Checks and database
# ------------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/power.odb
