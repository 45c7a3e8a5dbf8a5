# ==============================================================================
# slice_views.tcl : early slice views for the top's early checks
# ==============================================================================
# Views of the placed slice, for the top's early synthesis and early sign-off
# checks in CI, which do not wait for the routed slice. The top's layout
# stages read the routed slice's views (the slice's views stage) instead.
# One session writes one corner, because a session with several corners gives
# every view the slow clock-to-output. The slow session also writes the LEF.

set database $::env(SLICE_DB)
set views    $::env(SLICE_VIEWS)
set corner   $::env(SLICE_CORNER)
file mkdir $views

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

read_db $database
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
# The slice owns M1 to M5 and two of every three M6 tracks, routed or not, so
# the abstract blocks them whole. The slice's own obstructions on every third
# M6 track are replaced by the inverse pattern, which leaves those tracks open
# for the top's clock branches. The blockages stop 0.5 um short of the die
# edge, so that the edge pins stay reachable; the supply straps block their
# own tracks.
if {$corner eq "slow"} {
    set tech   [ord::get_db_tech]
    set m6     [$tech findLayer M6]
    set die    [$block getDieArea]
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

    # Supply strap rows on M6
    set supply_rows {}
    foreach net_name {VDD VSS} {
        foreach bpin [[$block findBTerm $net_name] getBPins] {
            foreach box [$bpin getBoxes] {
                lappend supply_rows [list [$box yMin] [$box yMax]]
            }
        }
    }

    # Reserved track centres at 0.016 + 0.192 k um; each strip blocks the two
    # tracks between them, with one spacing to the reserved wires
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
    puts "slice_views: $strips M6 blockage strips, every third track open"

    write_abstract_lef -bloat_factor 0 $views/rqs_slice.lef
}

# ------------------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------------------
# Threshold voltages as in the slice's synthesis
set process [dict get {slow SS fast FF typical TT} $corner]
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}

# The SRAM views exist at the typical corner only
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib

# write_timing_model folds the input driver into every arc, so the slice's
# constraints are read without their set_driving_cell
set source_sdc [open constraints/rqs_slice_func.sdc]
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

read_sdc $views/rqs_slice_$corner.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name rqs_slice_$corner -cell_name rqs_slice $views/rqs_slice_$corner.lib
