# ==============================================================================
# write_views.tcl : database, DEF, netlist and parasitics of the routed top
# ==============================================================================
# Shared by the final stage and the ECO trial. STEM names the files in the
# build folder; the netlist leaves out taps, fill and decap cells.

proc write_routed_views {build stem} {
    write_db $build/$stem.odb
    write_def $build/$stem.def
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $build/$stem.v
    extract_routed $build/$stem.spef
}
