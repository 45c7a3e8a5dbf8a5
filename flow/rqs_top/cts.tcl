# ==============================================================================
# cts.tcl : scripted H-tree, spine and ring clock trees, repair
# ==============================================================================

# Platform settings of the synthesis run. They name the slice views of the
# synthesis run, so the views for timing are taken first.
set build $::env(TOP_BUILD)
set views $::env(SLICE_VIEWS)
source $build/synth/objects/vars.tcl
source $::env(TOP_FLOW)/../common/checks.tcl

read_db $build/place.odb
set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Timing setup, slow and fast corners
# ------------------------------------------------------------------------------
source $::env(TOP_FLOW)/corners.tcl

read_constraints constraints/rqs_top_func.sdc
source $::env(SET_RC_TCL)
# The tree runs on M6 and M7 above the leaves, so clock wires are estimated
# as M7
set_wire_rc -clock -layer M7
set_dont_use $::env(DONT_USE_CELLS)

# ------------------------------------------------------------------------------
# Clock ports
# ------------------------------------------------------------------------------
source $::env(TOP_FLOW)/htree.tcl

set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]
set ring_port  [$block findBTerm ring_clk]
set ring_net   [$ring_port getNet]
set die_top    [[$block getDieArea] yMax]

# ------------------------------------------------------------------------------
# Sinks of clk
# ------------------------------------------------------------------------------
# Every sink hangs off the row branch point nearest to it. The gates
# of the dispatch FIFOs' storage, which captures from the slices' dispatch
# registers, form a third group per row that is clocked ahead of the rest
# of the spine (see the balance below).
proc capture_gate {inst} {
    foreach gated [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$gated isInputSignal] &&
            [string match {u_egress_head/gen_dispatch*.u_dsp_fifo/storage*} [[$gated getInst] getName]]} {
            return 1
        }
    }
    return 0
}

# Rows of the clk taps, for the spine sinks
set tap_rows [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rqs_slice"} {
        dict set tap_rows [lindex [centre_of [[$inst findITerm clk] getBBox]] 1] 1
    }
}
set row_ys [lsort -integer [dict keys $tap_rows]]

set row_sinks [dict create]
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [[$inst getMaster] getName] eq "rqs_slice"} {
        continue
    }
    lassign [centre_of [$inst getBBox]] x y
    set row 0
    for {set index 1} {$index < 4} {incr index} {
        if {abs($y - [lindex $row_ys $index]) < abs($y - [lindex $row_ys $row])} {
            set row $index
        }
    }
    set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gates" : "flops"}]
    if {$kind eq "gates" && [capture_gate $inst]} {
        set kind capture
    }
    dict lappend row_sinks "$row $kind" $iterm
}

# ------------------------------------------------------------------------------
# H-tree of clk
# ------------------------------------------------------------------------------
# Each row end drives the crossbar to the partner taps and the spine's row
# driver, which feeds one leaf driver for the clock gates and one for the
# other registers. The delay that balances the spine to the slices goes
# mostly in front of the row driver, on the path that both leaves share, so
# that the 5% derate on their separate paths stays small for hold.
set core_tree [htree_build clk clk clk]
set tree_nets [dict get $core_tree nets]
set tree_x    [dict get $core_tree tree_x]
set root_y    [dict get $core_tree root_y]
set centre_y  [dict get $core_tree centre_y]
set row_ys    [dict get $core_tree row_ys]
set leaf_cell $htree_cross_cell
set leaf_nets {}
dict for {row half_net} [dict get $core_tree row_halves] {
    set y [lindex $row_ys $row]
    set spine_net [tree_buffer clk_spine_$row $leaf_cell $tree_x $y $half_net]
    lappend tree_nets $spine_net
    foreach kind {gates flops} {
        set leaf_net [tree_buffer clk_spine_${kind}_$row $leaf_cell $tree_x $y $spine_net]
        move_sinks [dict get $row_sinks "$row $kind"] $leaf_net
        lappend leaf_nets $leaf_net
    }

    # The capture leaf branches off before the row driver, so that the
    # delay added there for the other spine registers does not reach it
    if {[dict exists $row_sinks "$row capture"]} {
        set leaf_net [tree_buffer clk_spine_capture_$row $leaf_cell $tree_x $y $half_net]
        move_sinks [dict get $row_sinks "$row capture"] $leaf_net
        lappend leaf_nets $leaf_net
    }
}

# ------------------------------------------------------------------------------
# H-tree of ring_clk
# ------------------------------------------------------------------------------
# The ring taps get the same tree from the ring_clk pin beside clk. The CTS
# tree of run T13 reached them over leaf wires of up to 280 ps of transition
# at SS, 133 ps apart, and clocked the spine's ring registers 90 ps ahead of
# the slices' ring registers. The ring runs up and down the spine, so the
# spine's ring registers take a leaf at the row nearest each, gates and
# registers apart as on clk, and are balanced to the slices' ring registers
# below. The sinks are taken before the tree's trunk joins the pin's net.
set ring_row_ys {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rqs_slice"} {
        lappend ring_row_ys [lindex [centre_of [[$inst findITerm ring_clk] getBBox]] 1]
    }
}
set ring_row_ys [lsort -integer -unique $ring_row_ys]

set ring_sinks [dict create]
foreach iterm [$ring_net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq "rqs_slice"} {
        continue
    }
    set y [lindex [centre_of [[$iterm getInst] getBBox]] 1]
    set row 0
    for {set index 1} {$index < 4} {incr index} {
        if {abs($y - [lindex $ring_row_ys $index]) < abs($y - [lindex $ring_row_ys $row])} {
            set row $index
        }
    }
    set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gates" : "flops"}]
    dict lappend ring_sinks "$row $kind" $iterm
}
set ring_tree [htree_build clk_ring ring_clk ring_clk BUFx16f_ASAP7_75t_L]
lappend tree_nets {*}[dict get $ring_tree nets]
set ring_row_ys [dict get $ring_tree row_ys]

dict for {key iterms} $ring_sinks {
    lassign $key row kind
    set leaf_net [tree_buffer clk_ring_spine_${kind}_$row $leaf_cell [dict get $ring_tree tree_x] \
        [lindex $ring_row_ys $row] [dict get [dict get $ring_tree row_halves] $row]]
    move_sinks $iterms $leaf_net
    lappend leaf_nets $leaf_net
}

puts [format "cts: %d tree nets" [llength $tree_nets]]
dict for {key iterms} $row_sinks {
    puts [format "cts: row %s %s: %d sinks" {*}$key [llength $iterms]]
}

# Tree nets at double spacing. The crossbars and the tap drops keep single
# spacing on M7: where a drop reaches a slice tap next to an M7 supply
# strap, the router left two spacing markers against the doubled rule in
# runs T6 and T7 (52 nm, which the deck allows).
create_ndr -name clock_tree -spacing {*2}
create_ndr -name clock_cross -spacing {M2:M6 *2}
foreach net $tree_nets {
    set name [$net getName]
    if {[string match clk*_cross_* $name] || [string match clk*_tap_* $name]} {
        set rule clock_cross
    } else {
        set rule clock_tree
    }
    assign_ndr -ndr $rule -net $name
}

# ------------------------------------------------------------------------------
# Registers behind each leaf net
# ------------------------------------------------------------------------------
# Clock pins of the registers that a sink clocks, through its clock gate
proc register_pins {iterms} {
    set names {}
    foreach iterm $iterms {
        set inst [$iterm getInst]
        if {![string match ICG* [[$inst getMaster] getName]]} {
            lappend names "[$inst getName]/CLK"
            continue
        }
        foreach gated [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$gated isInputSignal]} {
                lappend names "[[$gated getInst] getName]/CLK"
            }
        }
    }
    return $names
}

# Gated nets get a tree of their own, so they are listed with the leaves
proc gated_nets {iterms} {
    set nets {}
    foreach iterm $iterms {
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend nets [[$inst findITerm GCLK] getNet]
        }
    }
    return $nets
}

set groups [dict create]
set cts_nets {}
proc net_sinks {nets} {
    set sinks {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

set ring_cts_nets {}
foreach net $leaf_nets {
    set sinks [net_sinks [list $net]]
    dict set groups [$net getName] [register_pins $sinks]
    if {[string match clk_ring_* [$net getName]]} {
        lappend ring_cts_nets $net {*}[gated_nets $sinks]
    } else {
        lappend cts_nets $net {*}[gated_nets $sinks]
    }
}

# ------------------------------------------------------------------------------
# Legalization of the tree buffers
# ------------------------------------------------------------------------------
# The leaf drivers are held at their branch points too. Left free, the tree
# builder took the driver of a leaf without buffers to its registers (run
# T14: clk_ring_spine_flops_3 from the row at 429 um to 523 um), and the
# delay put in front of it then hung a 94 um stub on the ring's bar, which
# made the row-3 ring taps 17 ps late.
detailed_placement
foreach net [concat $tree_nets $leaf_nets] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getInst] setPlacementStatus FIRM
        }
    }
}

# ------------------------------------------------------------------------------
# Leaf trees
# ------------------------------------------------------------------------------
# With the nets listed, the tree builder buffers below the leaf drivers only
# and leaves the scripted tree as it is
estimate_parasitics -placement
clock_tree_synthesis \
    -clk_nets [join [lmap net [concat $cts_nets $ring_cts_nets] {$net getName}] " "] \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx12f_ASAP7_75t_L \
    -sink_clustering_enable \
    -apply_ndr none \
    -dont_use_dummy_load

# The tree builder clones a root driver whose sinks lie far apart
# (clone_N_NAME, on a net clonenet_N_NAME), and the clone takes its input
# from the original's input net. The balance below puts delay in front of
# the original only, so in run T11 clone_1_clk_spine_capture_2_driver
# clocked four dispatch FIFO gates 87 ps ahead of the spine's mean arrival
# (sign-off's port skew at SS). A scripted driver's clone is undone: its
# loads go back to the original's net.
set undone 0
foreach inst [$block getInsts] {
    if {![regexp {^clone_[0-9]+_(clk_.*_driver)$} [$inst getName] -> original_name]} {
        continue
    }
    set original [$block findInst $original_name]
    if {$original eq "NULL"} {
        utl::error FLW 66 "cts: clone [$inst getName] has no original $original_name"
    }
    set clone_net    [[$inst findITerm Y] getNet]
    set original_net [[$original findITerm Y] getNet]
    foreach iterm [$clone_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $original_net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $clone_net
    incr undone
}
puts "cts: $undone clones of scripted drivers undone"

# In run T10 a leaf buffer under the clock gate of dispatch port 1's
# message registers drove six registers beside it and one 80 um away, and
# that register's clock pin saw 68.8 ps of slew at TT against 60. Sinks
# more than 40 um from the median of their leaf's sinks move to a copy of
# the leaf buffer, driven from the same net; the step below then moves the
# copy to its registers.
proc median {values} {
    set values [lsort -integer $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}
set split 0
set far_limit [ord::microns_to_dbu 40]
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
        continue
    }
    set leaf_net [[$inst findITerm Y] getNet]
    set sinks {}
    foreach iterm [$leaf_net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[string match *BUF* [[[$iterm getInst] getMaster] getName]]} {
            set sinks {}
            break
        }
        lappend sinks [list $iterm {*}[centre_of [[$iterm getInst] getBBox]]]
    }
    if {[llength $sinks] < 2} {
        continue
    }
    set median_x [median [lmap sink $sinks {lindex $sink 1}]]
    set median_y [median [lmap sink $sinks {lindex $sink 2}]]
    set far {}
    foreach sink $sinks {
        lassign $sink iterm x y
        if {abs($x - $median_x) + abs($y - $median_y) > $far_limit} {
            lappend far $sink
        }
    }
    if {[llength $far] == 0 || [llength $far] == [llength $sinks]} {
        continue
    }
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_far"]
    set copy_net [odb::dbNet_create $block "[$leaf_net getName]_far"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach sink $far {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $copy_net
    }
    lassign [centre_of [$inst getBBox]] x y
    $copy setLocation [expr {$x - [[$copy getMaster] getWidth] / 2}] [expr {$y - [[$copy getMaster] getHeight] / 2}]
    $copy setPlacementStatus PLACED
    incr split
}
global_connect
puts "cts: $split leaf buffers split for sinks over 40 um from the rest"

# In run T7 the tree builder left a ring_clk leaf buffer 50 um from its
# twelve ring node registers at the south edge, and the routed leaf wire
# gave 75 ps of clock slew at TT against 60. Leaf buffers further than
# 15 um from the centre of their registers move to that centre.
set pulled 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
        continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set sink [$iterm getInst]
        if {[string match *BUF* [[$sink getMaster] getName]]} {
            set count -1
            break
        }
        lassign [centre_of [$sink getBBox]] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {$count <= 0} {
        continue
    }
    lassign [centre_of [$inst getBBox]] x y
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    if {abs($centre_x - $x) + abs($centre_y - $y) > [ord::microns_to_dbu 15]} {
        $inst setLocation [expr {$centre_x - [[$inst getMaster] getWidth] / 2}] [expr {$centre_y - [[$inst getMaster] getHeight] / 2}]
        incr pulled
    }
}
puts "cts: $pulled leaf buffers moved to their registers"
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------
# The slice's own insertion is the max_clock_tree_path (latest register) or
# min_clock_tree_path (earliest) of a clock pin in the slow view
proc slice_insertion {lib_file pin kind} {
    set text [read [open $lib_file]]
    set pattern [format {pin\("%s"\).*?%s_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $pin $kind]
    if {![regexp $pattern $text -> value]} {
        utl::error FLW 41 "cts: no ${kind}_clock_tree_path on $pin in $lib_file"
    }
    return $value
}

# Mean late arrival at SS over a list of pin names. Pin properties read
# whatever arrivals were last computed, so the timing is brought up to date
# first.
proc mean_arrival {names} {
    sta::worst_slack_cmd max
    set total 0.0
    foreach name $names {
        set total [expr {$total + [get_property [sta::find_pin $name] arrival_max_rise]}]
    }
    return [expr {$total / [llength $names]}]
}

set insertion [slice_insertion $views/rqs_slice_slow.lib clk max]
set tap_pins  [htree_tap_names $core_tree]
set tap_mean  [mean_arrival $tap_pins]

# The spine's ring registers go to the middle of the slices' ring registers
set ring_insertion [expr {([slice_insertion $views/rqs_slice_slow.lib ring_clk max] +
    [slice_insertion $views/rqs_slice_slow.lib ring_clk min]) / 2}]
set ring_tap_pins [htree_tap_names $ring_tree]
set ring_tap_mean [mean_arrival $ring_tap_pins]

# Spine registers land where the slices' flops do. The slice's
# max_clock_tree_path is its latest flop, and its dispatch registers are
# clocked about 30 ps (SS) before that: in run T7 the slice to FIFO paths
# took 1,959 hold buffers and still read -5.9 ps of FF hold in flat timing.
# The capture groups are therefore clocked 25 ps ahead of the spine target.
# Their registers launch only into the dispatch output registers, so hold
# repair covers those paths for the earlier launch.
set capture_offset 25.0
set targets [dict create]
foreach name [dict keys $groups] {
    if {[string match clk_ring_spine_* $name]} {
        dict set targets $name [expr {$ring_tap_mean + $ring_insertion}]
    } elseif {[string match clk_spine_capture_* $name]} {
        dict set targets $name [expr {$tap_mean + $insertion - $capture_offset}]
    } else {
        dict set targets $name [expr {$tap_mean + $insertion}]
    }
}
puts [format "cts: taps at %.1f ps, slice insertion %.1f ps, spine target %.1f ps" $tap_mean $insertion [expr {$tap_mean + $insertion}]]
puts [format "cts: ring taps at %.1f ps, slice ring insertion %.1f ps, spine ring target %.1f ps" \
    $ring_tap_mean $ring_insertion [expr {$ring_tap_mean + $ring_insertion}]]

# Delay buffers go in front of a leaf driver, in rounds, each buffer
# counted at 25 ps so that no group overshoots its target
set delay_cell  BUFx2_ASAP7_75t_L
set delay_count 0
proc add_delay {driver count} {
    global delay_cell delay_count
    for {set index 0} {$index < $count} {incr index} {
        set input [$driver findITerm A]
        lassign [centre_of [$driver getBBox]] x y
        set delayed [tree_buffer clk_delay_$delay_count $delay_cell $x $y [$input getNet]]
        $input disconnect
        $input connect $delayed
        incr delay_count
    }
}

# Delay for the gated leaves first, then for the other leaves on top of
# what their row already has
proc balance {names} {
    global block groups targets
    for {set round 0} {$round < 8} {incr round} {
        set added 0
        foreach name $names {
            set late [expr {[dict get $targets $name] - [mean_arrival [dict get $groups $name]]}]
            set count [expr {int($late / 25.0)}]
            if {$count == 0 && $late > 12.0} {
                set count 1
            }
            if {$count > 0} {
                regsub {^clk_spine_gates_} $name {clk_spine_} driver
                add_delay [$block findInst ${driver}_driver] $count
                incr added $count
            }
        }
        if {$added == 0} {
            return
        }
        estimate_parasitics -placement
    }
}

balance [lsearch -all -inline -not [dict keys $groups] clk_spine_flops_*]
balance [lsearch -all -inline [dict keys $groups] clk_spine_flops_*]

dict for {name pins} $groups {
    puts [format "cts: %-20s %4d registers at %6.1f ps, target %6.1f ps" \
        $name [llength $pins] [mean_arrival $pins] [dict get $targets $name]]
}
puts "cts: $delay_count delay buffers"

# From here on repair leaves the scripted tree as it is
set_dont_touch [get_nets [lmap net $tree_nets {$net getName}]]

# The ring tree's clusters can join registers far apart, so long leaf wires
# get repeaters. The limit stands above the platform's 151 um: with the
# capture leaves, each half net of the H-tree drives six legalized row
# drivers, whose wire came to more than 151 um, and the repair then stops on
# the held net (RSZ-3006) instead of passing over it.
repair_clock_nets -max_wire_length 200

# Legalized, then fixed with the rest of the scripted tree
detailed_placement
foreach inst [$block getInsts] {
    if {[string match clk_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# ------------------------------------------------------------------------------
# Constraints after the tree
# ------------------------------------------------------------------------------
# Port budgets now count from the mean arrival at the spine registers
set ::clock_tree_built 1
read_constraints constraints/rqs_top_func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
source $::env(TOP_FLOW)/port_hold.tcl
tighten_port_hold $views

# ------------------------------------------------------------------------------
# Repair, slow and fast corners
# ------------------------------------------------------------------------------
# Slew with 20% to spare: in run T10 sixteen ring_out_data nets from slice 7,
# within the limit on the placement's wire estimate, came out of detailed
# routing at up to 437 ps against 320
repair_design -slew_margin 20
repair_timing -setup -sequence "sizeup,swap,buffer,vt_swap"
# Hold repair may use the platform's delay cells, which its *xp* pattern
# bars with the rest. Long hold fixes in BUFx2 cells alone crowded the
# spine in run T14, whose incremental route then stalled.
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5
set_dont_use $delay_cells
detailed_placement
estimate_parasitics -placement
repair_timing -setup -sequence "sizeup,swap,buffer,vt_swap"

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies $block

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports

# Clock arrival by group at SS, late with the 5% derate
set tree_report [open $reports/cts_tree.rpt w]
puts $tree_report [format "%-24s %9s %9s %9s %9s" group registers min mean max]
dict for {name pins} $groups {
    set values [lsort -real [lmap pin $pins {get_property [sta::find_pin $pin] arrival_max_rise}]]
    puts $tree_report [format "%-24s %9d %9.1f %9.1f %9.1f" $name [llength $values] \
        [lindex $values 0] [mean_arrival $pins] [lindex $values end]]
}
foreach {label pins view_insertion} [list clk $tap_pins $insertion ring_clk $ring_tap_pins $ring_insertion] {
    set tap_values [lsort -real [lmap pin $pins {get_property [sta::find_pin $pin] arrival_max_rise}]]
    puts $tree_report ""
    foreach pin $pins {
        set tap [sta::find_pin $pin]
        puts $tree_report [format "tap %-20s %9.1f ps, transition %5.1f ps" $pin \
            [get_property $tap arrival_max_rise] [get_property $tap slew_max_rise]]
    }
    puts $tree_report [format "%-28s %9.1f ps" "$label tap spread" [expr {[lindex $tap_values end] - [lindex $tap_values 0]}]]
    puts $tree_report [format "%-28s %9.1f ps" "$label slice insertion (view)" $view_insertion]
    puts $tree_report [format "%-28s %9.1f ps" "$label pin to slice register" [expr {[lindex $tap_values end] + $view_insertion}]]
}
close $tree_report
puts [read [open $reports/cts_tree.rpt]]

foreach corner {slow fast} {
    puts "cts: $corner corner"
    report_checks -path_delay max -corner $corner -format end
    report_checks -path_delay min -corner $corner -format end
}
report_checks -path_delay max -group_path_count 5 -corner slow \
    -fields {slew cap fanout} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast \
    -fields {slew cap fanout} -digits 1 > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_design_area

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------
write_db $build/cts.odb
