# ==============================================================================
# port_registers.tcl : output port registers and their cells
# ==============================================================================

# Register behind an output port, through buffers and the inverter after
# the scan flop's QN. The buffers and inverters passed go to path_name.
proc port_register {bterm {path_name ""}} {
    if {$path_name ne ""} {
        upvar $path_name path
    }
    set path {}
    set net [$bterm getNet]
    for {set level 0} {$level < 16 && $net ne "NULL"} {incr level} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return NULL
        }
        set master [[$driver getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master]} {
            lappend path $driver
            set net [[$driver findITerm A] getNet]
            continue
        }
        if {[string match SDF* $master] || [string match DFF* $master]} {
            return $driver
        }
        return NULL
    }
    return NULL
}

# Cells from the registers behind the ports that match pattern to the pins:
# each register, the clock gate in front of it, and the buffers and
# inverters between it and its port
proc port_output_cells {block pattern} {
    set cells [dict create]
    foreach bterm [$block getBTerms] {
        if {![regexp $pattern [$bterm getName]]} {
            continue
        }
        set register [port_register $bterm path]
        if {$register eq "NULL"} {
            continue
        }
        foreach inst [concat $path [list $register]] {
            dict set cells [$inst getName] $inst
        }
        foreach iterm [[[$register findITerm CLK] getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                dict set cells [[$iterm getInst] getName] [$iterm getInst]
            }
        }
    }
    return [dict values $cells]
}
