# ==============================================================================
# place.tcl  Repair and detailed placement at the slow corner
# ==============================================================================

set flow_dir  [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(SLICE_BUILD)

source $flow_dir/common/libraries.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/timing.tcl
source $flow_dir/common/reports.tcl

read_db $build_dir/stitch.odb
set block [ord::get_db_block]

setup_timing [file dirname $flow_dir]/constraints/rqs_slice_func.sdc

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Every switching input that reaches logic gets a buffer at its pin. A fixed
# list (enq_valid and scan_en) left ring_in_valid on an AND gate in run S8,
# where no hold buffer happened to stand at the pin (electrical check).
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $port in {clk ring_clk} || [$bterm getNet] eq "NULL"} {
    continue
  }
  set logic 0
  foreach iterm [[$bterm getNet] getITerms] {
    if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {$logic} {
    regsub -all {[^A-Za-z0-9_]} $port _ stem
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx4_ASAP7_75t_L \
      -buffer_name ${stem}_input_buffer -net_name ${stem}_buffered
  }
}

# The scan enable reaches about 6,400 pins. Global placement's timing mode
# left it a chain of 241 buffers 13 deep, whose last pin the placement
# estimate put 2.25 ns behind the port; it is replaced by a balanced tree
# (flow/common/fanout.tcl), which brought that pin to 0.42 ns.
source $flow_dir/common/fanout.tcl
set chain [fanout_buffers_below $block [[fanout_port_buffer_net $block scan_en] getName]]
if {[llength $chain] > 0} {
  remove_buffers {*}$chain
}
fanout_tree $block [[fanout_port_buffer_net $block scan_en] getName] 16 \
  {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} scan_en_tree
detailed_placement

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 10
detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------
check_macros $block
global_connect
check_supplies $block

write_db $build_dir/place.odb
write_verilog $build_dir/place.v

estimate_parasitics -placement
report_stage place $build_dir/reports
