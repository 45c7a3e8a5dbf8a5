# ==============================================================================
# rqs_slice_func.sdc  Slice partition constraints, functional mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk      -period 1176 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views exist at the typical corner only, so they get 10%
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ------------------------------------------------------------------------------
# Boundary electrical
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# Clock pin transition budget. The top delivers 35 ps at SS on clk (run
# T13), and with a ring_clk tap driven over a long leaf wire up to 296 ps,
# which broke hold inside the ring node of slices 2 and 6 that the slice
# alone passed. The top must deliver at most this on both clock pins, and
# its own measurement checks that at every tap. A BUFx4 drives the clock
# pins, as every input, with its input edge slowed to 320 ps, which gives
# about this transition into their 6 fF at SS. The timing views take the
# figure itself as the pins' input transition.
set clock_pin_transition 45
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y -input_transition_rise 320 -input_transition_fall 320 \
  [get_ports {clk ring_clk}]
set_load 4.0 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Every slice port is flop, pin, wire, pin, flop. The slice keeps 40% of the
# period between its own register and the pin, and gives 60% to the wire and
# the far side. Two slices talking across the spine keep 20% for the crossing.
# The split is the same on every edge, so it holds in R0 and MY.
source /opt/signoff/sdc.tcl

set outside_share 0.60

# Core clock interfaces
set core_period  [get_property [get_clocks clk] period]
set core_outside [expr {$outside_share * $core_period}]
set core_clock   [at_mean_arrival clk]

set core_inputs  [get_ports {enq_valid enq_desc* cpl_valid cpl_msg* dsp_ready stl_in_* rst_n}]
set core_outputs [get_ports {enq_ready cpl_ready dsp_valid dsp_msg* stl_out_*}]

# Scan chains 0 to 14 are on the core clock
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_inputs  [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$core_clock -max $core_outside $core_inputs
set_input_delay  {*}$core_clock -min 0             $core_inputs
set_output_delay {*}$core_clock -max $core_outside $core_outputs
set_output_delay {*}$core_clock -min 0             $core_outputs

# Scan enable fans out to every scan flop and clock gate, so it keeps only a
# tenth of the period outside and leaves the rest to its buffer tree
set scan_enable_outside [expr {0.10 * $core_period}]
set_input_delay {*}$core_clock -max $scan_enable_outside [get_ports scan_en]
set_input_delay {*}$core_clock -min 0                    [get_ports scan_en]

# Ring clock interfaces, chain 15 included
set ring_period  [get_property [get_clocks ring_clk] period]
set ring_outside [expr {$outside_share * $ring_period}]
set ring_clock   [at_mean_arrival ring_clk]

set ring_inputs  [get_ports {ring_in_* ring_rst_n scan_in[15]}]
set ring_outputs [get_ports {ring_out_* scan_out[15]}]

set_input_delay  {*}$ring_clock -max $ring_outside $ring_inputs
set_input_delay  {*}$ring_clock -min 0             $ring_inputs
set_output_delay {*}$ring_clock -max $ring_outside $ring_outputs
set_output_delay {*}$ring_clock -min 0             $ring_outputs

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------
# The ring node's request and acknowledge pass two-flop synchronizers, and its
# held address and data are sampled only after the synchronized request, so
# each crossing needs a bound of one core period and no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $core_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
