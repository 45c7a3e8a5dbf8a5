# ==============================================================================
# fix_wires.tcl : routed wires written again as FIXED
# ==============================================================================

# A net's routed wire is written again path by path with the FIXED type, so
# that the detailed router keeps it. With a fixed net in the design, the
# router's later iterations also rip up only the nets with markers instead
# of every net.
proc fix_wire {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set names [dict create]
    foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
        dict set names [set odb::dbWireDecoder_$name] $name
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set ops {}
    while {1} {
        set op [dict get $names [$decoder next]]
        switch $op {
            END_DECODE { break }
            PATH { lappend ops [list PATH [$decoder getLayer]] }
            JUNCTION { lappend ops [list JUNCTION [$decoder getJunctionValue]] }
            SHORT { lappend ops [list SHORT [$decoder getJunctionValue] [$decoder getLayer]] }
            VWIRE { lappend ops [list VWIRE [$decoder getJunctionValue] [$decoder getLayer]] }
            POINT { lappend ops [list POINT [$decoder getJunctionId] {*}[$decoder getPoint]] }
            POINT_EXT { lappend ops [list POINT_EXT [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
            VIA { lappend ops [list VIA [$decoder getJunctionId] [$decoder getVia]] }
            TECH_VIA { lappend ops [list TECH_VIA [$decoder getJunctionId] [$decoder getTechVia]] }
            RECT {
                set index [$decoder getJunctionId]
                lappend ops [list RECT $index {*}[lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]]
            }
            ITERM { lappend ops [list ITERM [$decoder getITerm]] }
            BTERM { lappend ops [list BTERM [$decoder getBTerm]] }
            RULE { lappend ops [list RULE [$decoder getRule]] }
        }
    }

    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set ids [dict create]
    set count [llength $ops]
    for {set index 0} {$index < $count} {incr index} {
        set entry [lindex $ops $index]
        set rule ""
        if {[lindex $entry 0] in {PATH JUNCTION SHORT VWIRE} && $index + 1 < $count && [lindex $ops [expr {$index + 1}] 0] eq "RULE"} {
            set rule [lindex $ops [expr {$index + 1}] 1]
        }
        switch [lindex $entry 0] {
            PATH {
                if {$rule eq ""} { $encoder newPath [lindex $entry 1] FIXED } else { $encoder newPath [lindex $entry 1] FIXED $rule }
            }
            JUNCTION {
                set junction [dict get $ids [lindex $entry 1]]
                if {$rule eq ""} { $encoder newPath $junction FIXED } else { $encoder newPath $junction FIXED $rule }
            }
            SHORT {
                set junction [dict get $ids [lindex $entry 1]]
                if {$rule eq ""} { $encoder newPathShort $junction [lindex $entry 2] FIXED } else { $encoder newPathShort $junction [lindex $entry 2] FIXED $rule }
            }
            VWIRE {
                set junction [dict get $ids [lindex $entry 1]]
                if {$rule eq ""} { $encoder newPathVirtualWire $junction [lindex $entry 2] FIXED } else { $encoder newPathVirtualWire $junction [lindex $entry 2] FIXED $rule }
            }
            POINT { dict set ids [lindex $entry 1] [$encoder addPoint [lindex $entry 2] [lindex $entry 3]] }
            POINT_EXT { dict set ids [lindex $entry 1] [$encoder addPoint [lindex $entry 2] [lindex $entry 3] [lindex $entry 4]] }
            VIA { dict set ids [lindex $entry 1] [$encoder addVia [lindex $entry 2]] }
            TECH_VIA { dict set ids [lindex $entry 1] [$encoder addTechVia [lindex $entry 2]] }
            RECT { dict set ids [lindex $entry 1] [$encoder addRect {*}[lrange $entry 2 5]] }
            ITERM { $encoder addITerm [lindex $entry 1] }
            BTERM { $encoder addBTerm [lindex $entry 1] }
            RULE { }
        }
    }
    $encoder end
    $net setWireType FIXED
    return [llength $ops]
}
