# ==============================================================================
# early_branch.tcl : registers and clock gates on the early clock branch
# ==============================================================================
# The dispatch output registers, ing_ready and cpl_ready are clocked ahead of
# the spine so that their outputs meet the port budgets. The clock tree
# script hangs them on the early branch, and the scan order keeps them off
# the head of a chain, where a scan input from a far pin would be captured
# about 200 ps early.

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

# Clock pins on the early branch: each port register's own clock pin, or
# the clock pin of the gate in front of it, where that pin is on clock_net
proc early_clock_pins {block clock_net} {
    set pins {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^(dsp[0-7]_valid|dsp[0-7]_msg\[|ing_ready$|cpl_ready$)} [$bterm getName]]} {
            continue
        }
        set register [port_register $bterm]
        if {$register eq "NULL"} {
            continue
        }
        set clock_pin [$register findITerm CLK]
        set driver NULL
        foreach iterm [[$clock_pin getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            set clock_pin [[$driver getInst] findITerm CLK]
        }
        if {[$clock_pin getNet] eq $clock_net && $clock_pin ni $pins} {
            lappend pins $clock_pin
        }
    }
    return $pins
}

# Names of the registers on the early branch: those clocked at an early
# clock pin, and those behind an early clock gate
proc early_registers {block clock_net} {
    set names [dict create]
    foreach pin [early_clock_pins $block $clock_net] {
        set inst [$pin getInst]
        if {![string match ICG* [[$inst getMaster] getName]]} {
            dict set names [$inst getName] 1
            continue
        }
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                set sink [$iterm getInst]
                if {$sink ne $inst} {
                    dict set names [$sink getName] 1
                }
            }
        }
    }
    return $names
}

# Cells from the early registers behind the ports that match pattern to the
# pins: each register, the clock gate in front of it, and the buffers and
# inverters between it and its port
proc early_port_cells {block pattern} {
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
