# ==============================================================================
# route_setup.tcl : constraints, layer resistance and the held tree
# ==============================================================================

set ::clock_tree_built 1
read_constraints constraints/rqs_top_func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# The platform leaves M8 and M9 without resistance, which stops drop
# analysis (PSM-0021). The values are those of the extraction rules.
source $::env(SET_RC_TCL)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $::env(DONT_USE_CELLS)

# Signals use M2 to M7, with M8 and M9 left to the supply mesh. Non-leaf
# clock nets take the H-tree's layers.
source $::env(TOP_FLOW)/htree.tcl
set clock_layers [lindex $htree_trunk_layers 0]-[lindex $htree_trunk_layers end]
set_routing_layers -signal M2-M7 -clock $clock_layers

# The scripted tree stays as built
set tree_nets {}
foreach net [$block getNets] {
    if {[string match clk_* [$net getName]] && [$net getNonDefaultRule] ne "NULL"} {
        lappend tree_nets [$net getName]
    }
}
set_dont_touch [get_nets $tree_nets]
