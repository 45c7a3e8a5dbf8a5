# ==============================================================================
# rqs_slice_budget_shift.sdc  Slice port budgets in numbers, scan shift
# ==============================================================================
# Times in ps, capacitances in fF.

# ------------------------------------------------------------------------------
# Budget figures
# ------------------------------------------------------------------------------
set shift_period         10000
set outside_share        0.60
set data_pin_transition  60
set clock_pin_transition 45
set output_load          4.0
set setup_uncertainty    35
set hold_uncertainty     8

# Mean clock arrival at the slice's own flops at SS (views of run S11), as
# in the functional budgets
set core_insertion 222.4
set ring_insertion 136.1

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk      -period $shift_period [get_ports clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_propagated_clock [all_clocks]

# Shift: every scan flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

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
# Port budgets
# ------------------------------------------------------------------------------
# Every port keeps 60% of the shift period outside, partner and ring hops
# included, since 20% for the crossing and 40% in the next slice add to it
set outside [expr {$outside_share * $shift_period}]

set core_inputs  [get_ports {enq_valid enq_desc[*] cpl_valid cpl_msg[*] dsp_ready stl_in_* rst_n}]
set core_outputs [get_ports {enq_ready cpl_ready dsp_valid dsp_msg[*] stl_out_*}]
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_inputs  [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}

set_input_delay  -clock clk -max [expr {$core_insertion + $outside}] $core_inputs
set_input_delay  -clock clk -min $core_insertion                    $core_inputs
set_output_delay -clock clk -max [expr {$outside - $core_insertion}] $core_outputs
set_output_delay -clock clk -min [expr {-$core_insertion}]          $core_outputs

set ring_inputs  [get_ports {ring_in_valid ring_in_first ring_in_data[*] ring_rst_n scan_in[15]}]
set ring_outputs [get_ports {ring_out_valid ring_out_first ring_out_data[*] scan_out[15]}]
set_input_delay  -clock ring_clk -max [expr {$ring_insertion + $outside}] $ring_inputs
set_input_delay  -clock ring_clk -min $ring_insertion                    $ring_inputs
set_output_delay -clock ring_clk -max [expr {$outside - $ring_insertion}] $ring_outputs
set_output_delay -clock ring_clk -min [expr {-$ring_insertion}]          $ring_outputs

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------
# Chains never mix clocks, so shift adds no crossing to the ring node's
# synchronized handshakes, which keep a bound of one core period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 1176
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 1176
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
