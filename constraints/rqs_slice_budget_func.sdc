# ==============================================================================
# rqs_slice_budget_func.sdc  Slice port budgets in numbers, functional mode
# ==============================================================================
# Times in ps, capacitances in fF.

# ------------------------------------------------------------------------------
# Budget figures
# ------------------------------------------------------------------------------
set core_period          1176
set ring_period          5000
set inside_share         0.40
set outside_share        0.60
set crossing_share       0.20
set scan_enable_share    0.10
set data_pin_transition  60
set clock_pin_transition 45
set output_load          4.0
set setup_uncertainty    35
set hold_uncertainty     8

# Every share counts from the mean clock arrival at the slice's own flops.
# Ports carry no clock tree, so each input delay adds that arrival and each
# output delay takes it off. The figures are the mean arrivals at SS that
# the views stage of run S11 reported; a new slice build writes its own in
# the views' rqs_slice_<corner>_clocks.txt, and these two lines must follow.
set core_insertion 222.4
set ring_insertion 136.1

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_propagated_clock [all_clocks]

set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold  $hold_uncertainty  [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views exist at the typical corner only, so they get 10%
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ------------------------------------------------------------------------------
# Pin transition and load
# ------------------------------------------------------------------------------
set_input_transition $clock_pin_transition [get_ports {clk ring_clk}]
set_input_transition $data_pin_transition  [all_inputs -no_clocks]
set_load $output_load [all_outputs]

# ------------------------------------------------------------------------------
# Core clock interfaces
# ------------------------------------------------------------------------------
set core_outside  [expr {$outside_share * $core_period}]
set core_partner  [expr {($crossing_share + $inside_share) * $core_period}]
set core_in_max   [expr {$core_insertion + $core_outside}]
set core_out_max  [expr {$core_outside - $core_insertion}]
set core_in_min   $core_insertion
set core_out_min  [expr {-$core_insertion}]

# Enqueue, completion and dispatch, towards the stations and the egress head
set spine_inputs  [get_ports {enq_valid enq_desc[*] cpl_valid cpl_msg[*] dsp_ready rst_n}]
set spine_outputs [get_ports {enq_ready cpl_ready dsp_valid dsp_msg[*]}]
set_input_delay  -clock clk -max $core_in_max  $spine_inputs
set_input_delay  -clock clk -min $core_in_min  $spine_inputs
set_output_delay -clock clk -max $core_out_max $spine_outputs
set_output_delay -clock clk -min $core_out_min $spine_outputs

# Partner link: 20% for the crossing and 40% inside the partner
set partner_inputs  [get_ports {stl_in_req stl_in_valid stl_in_entry[*] stl_in_refuse}]
set partner_outputs [get_ports {stl_out_req stl_out_valid stl_out_entry[*] stl_out_refuse}]
set_input_delay  -clock clk -max [expr {$core_insertion + $core_partner}] $partner_inputs
set_input_delay  -clock clk -min $core_in_min                            $partner_inputs
set_output_delay -clock clk -max [expr {$core_partner - $core_insertion}] $partner_outputs
set_output_delay -clock clk -min $core_out_min                           $partner_outputs

# Scan chains 0 to 14
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs  "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay  -clock clk -max $core_in_max  [get_ports $core_scan_inputs]
set_input_delay  -clock clk -min $core_in_min  [get_ports $core_scan_inputs]
set_output_delay -clock clk -max $core_out_max [get_ports $core_scan_outputs]
set_output_delay -clock clk -min $core_out_min [get_ports $core_scan_outputs]

# Scan enable fans out to every scan flop and clock gate, so only a tenth of
# the period is outside and the rest belongs to its buffer tree
set_input_delay -clock clk -max [expr {$core_insertion + $scan_enable_share * $core_period}] [get_ports scan_en]
set_input_delay -clock clk -min $core_in_min [get_ports scan_en]

# ------------------------------------------------------------------------------
# Ring clock interfaces
# ------------------------------------------------------------------------------
# A ring hop between two slices keeps 20% for the crossing and 40% inside
# the next slice, which is the same 60% as a hop to or from the spine
set ring_outside [expr {$outside_share * $ring_period}]
set ring_inputs  [get_ports {ring_in_valid ring_in_first ring_in_data[*] ring_rst_n scan_in[15]}]
set ring_outputs [get_ports {ring_out_valid ring_out_first ring_out_data[*] scan_out[15]}]
set_input_delay  -clock ring_clk -max [expr {$ring_insertion + $ring_outside}] $ring_inputs
set_input_delay  -clock ring_clk -min $ring_insertion                        $ring_inputs
set_output_delay -clock ring_clk -max [expr {$ring_outside - $ring_insertion}] $ring_outputs
set_output_delay -clock ring_clk -min [expr {-$ring_insertion}]               $ring_outputs

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------
# Request and acknowledge of the ring node pass two-flop synchronizers and
# the held address and data are sampled after them, so one core period
# bounds each crossing and no hold check applies
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $core_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
