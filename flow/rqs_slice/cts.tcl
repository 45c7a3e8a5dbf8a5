# ==============================================================================
# cts.tcl  Slice clock trees, SRAM early branch and repair
# ==============================================================================

set flow_dir  [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(SLICE_BUILD)
set sdc_file  [file dirname $flow_dir]/constraints/rqs_slice_func.sdc

set slice_corners {slow fast}
source $flow_dir/rqs_slice/corners.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/timing.tcl
source $flow_dir/common/reports.tcl

read_db $build_dir/place.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

setup_timing $sdc_file

# Clock wires are estimated on M5, where the tree is routed; the platform's
# mean clock RC is for M2 and M3
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own, far from
# the flops' arrival. They are taken off the net now and hung on an early
# branch once the register tree stands.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend sram_pins $iterm
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins taken off the tree: [llength $sram_pins]"

# ------------------------------------------------------------------------------
# Register trees
# ------------------------------------------------------------------------------
# One call builds the clk tree from the tap and the ring_clk tree
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# SRAM early branch
# ------------------------------------------------------------------------------
# Each SRAM gets one BUFx8 beside its clock pins. All of them hang on the
# tree net whose arrival at SS lies one branch buffer ahead of the target,
# 50 ps before the mean flop arrival. The choice is measured and made again
# once, with the branch buffer's real delay.
set early_offset 50.0
set flop_mean [mean_clock_arrival clk slow]
set target [expr {$flop_mean - $early_offset}]
puts [format "Mean flop arrival %.1f ps at SS, SRAM target %.1f ps" $flop_mean $target]

# Arrival at a pin at SS, in ps. The timer's names carry no escapes, and
# its arrivals are brought up to date by a slack query first.
proc slow_arrival {pin_name} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin [string map {\\ {}} $pin_name]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $times clk slow]]
}

# Outputs of the clk tree buffers above the clock gates. Dummy loads, which
# balance the tree, drive nothing and are passed over.
set tree_outputs {}
set nets [list [$block findNet clk]]
while {[llength $nets] > 0} {
  set net  [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set output_net [[$inst findITerm Y] getNet]
      if {$output_net ne "NULL"} {
        lappend tree_outputs [list [$inst getName]/Y $output_net]
        lappend nets $output_net
      }
    }
  }
}
puts "clk tree buffers above the gates: [llength $tree_outputs]"

# Branch buffers, one per SRAM, beside its highest clock pin
set branch_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set branches {}
set index 0
foreach iterm $sram_pins {
  set macro [$iterm getInst]
  if {[dict exists $branches $macro]} {
    dict lappend branches $macro $iterm
    continue
  }
  set buffer [odb::dbInst_create $block $branch_buffer sram_clock_branch_$index]
  set branch_net [odb::dbNet_create $block sram_clock_$index]
  $branch_net setSigType CLOCK
  [$buffer findITerm Y] connect $branch_net
  set box [$iterm getBBox]
  $buffer setLocation [expr {[[$macro getBBox] xMax] + round(1.0 * $dbu)}] [$box yMin]
  $buffer setPlacementStatus PLACED
  dict set branches $macro [list $buffer $branch_net $iterm]
  incr index
}
dict for {macro entry} $branches {
  set branch_net [lindex $entry 1]
  foreach iterm [lrange $entry 2 end] {
    $iterm connect $branch_net
  }
}

# Hang every branch buffer on one tree net
proc hang_branches {branches net} {
  dict for {macro entry} $branches {
    set input [[lindex $entry 0] findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $net
  }
}

proc sram_mean_arrival {sram_pins} {
  set total 0.0
  foreach iterm $sram_pins {
    set total [expr {$total + [slow_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]}]
  }
  return [expr {$total / [llength $sram_pins]}]
}

# Three tries, each with the branch delay measured on the one before; the
# try that lands nearest the target is kept
set branch_delay 25.0
set kept ""
set kept_error 1e9
for {set pass 0} {$pass < 3} {incr pass} {
  set best ""
  set best_error 1e9
  foreach entry $tree_outputs {
    lassign $entry pin net
    set error [expr {abs([slow_arrival $pin] + $branch_delay - $target)}]
    if {$error < $best_error} {
      set best $entry
      set best_error $error
    }
  }
  hang_branches $branches [lindex $best 1]
  detailed_placement
  estimate_parasitics -placement
  set source_arrival [slow_arrival [lindex $best 0]]
  set sram_arrival [sram_mean_arrival $sram_pins]
  set branch_delay [expr {$sram_arrival - $source_arrival}]
  set offset [expr {[mean_clock_arrival clk slow] - $sram_arrival}]
  puts [format "Early branch on %s: source %.1f ps, SRAM pins %.1f ps, %.1f ps before the flops" \
    [lindex $best 0] $source_arrival $sram_arrival $offset]
  if {abs($offset - $early_offset) < $kept_error} {
    set kept $best
    set kept_error [expr {abs($offset - $early_offset)}]
  }
}
hang_branches $branches [lindex $kept 1]
detailed_placement
estimate_parasitics -placement
puts [format "Early branch kept on %s, %.1f ps off the target" [lindex $kept 0] $kept_error]

# ------------------------------------------------------------------------------
# Non-default rule
# ------------------------------------------------------------------------------
# Double spacing at the default width on the tree nets that drive only
# clock buffers. ASAP7's rules forbid a wire width that is an even multiple
# of the minimum (M4.W.3, M5.W.3) and bends on M4 to M6: double width broke
# them over 600 times in the first sign-off run. Leaf nets keep the default
# rule: with the rule at the dense flop clock pins the detailed router did
# not converge. The port nets clk and ring_clk keep the default rule too:
# their pins sit on free M6 tracks next to reserved ones, so an M6 wire at
# the pin cannot keep double spacing (run S6 ended detailed routing with one
# M6 spacing marker at the clk pin for that reason).
create_ndr -name clock_double -spacing {M2:M6 *2}

set trunk_nets 0
set nets [list [$block findNet clk] [$block findNet ring_clk]]
while {[llength $nets] > 0} {
  set net  [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set trunk 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|ICG)} $master] && ![string match sram_clock_branch* [$inst getName]]} {
      set output_net [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
      if {$output_net ne "NULL"} {
        lappend nets $output_net
      }
    }
    if {![string match BUF* $master]} {
      set trunk 0
    }
  }
  if {$trunk && [llength [$net getBTerms]] == 0} {
    assign_ndr -ndr clock_double -net [$net getName]
    incr trunk_nets
  }
}
puts "Clock trunk nets on the non-default rule: $trunk_nets"

# ------------------------------------------------------------------------------
# Repair on the built tree
# ------------------------------------------------------------------------------
# The port budgets now count from the mean flop arrival, so the constraints
# are read again. Setup keeps 15 ps in hand for routing (the first routed
# slice lost 16 ps on the scan_en tree between placement and sign-off
# parasitics). Hold keeps 10 ps in hand, since flat timing across both
# levels reads a block's hold a few ps worse than the block alone.
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "After the tree\n[corner_slacks]"

repair_timing -setup -setup_margin 15 -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 10 -max_buffer_percent 20 -max_utilization 85
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
puts "After repair\n[corner_slacks]"

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------
check_macros $block
global_connect
check_supplies $block

write_db $build_dir/cts.odb

file mkdir $build_dir/reports
set report [open $build_dir/reports/cts_corners.rpt w]
puts $report [corner_slacks]
puts $report [format "mean flop arrival clk   %.1f ps (SS)" [mean_clock_arrival clk slow]]
puts $report [format "mean SRAM clock arrival %.1f ps (SS)" [sram_mean_arrival $sram_pins]]
puts $report [format "mean flop arrival ring_clk %.1f ps (SS)" [mean_clock_arrival ring_clk slow]]
close $report
report_clock_latency -digits 1 > $build_dir/reports/cts_latency.rpt
report_stage cts $build_dir/reports
