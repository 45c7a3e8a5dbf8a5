# ==============================================================================
# measure_flat.tcl : flat design of both levels for one mode and corner
# ==============================================================================
# Sourced by the flat measurements in sta, from the repository root, with the
# inputs in MEASURE_* (scripts/measure_inputs.sh sets them).

set mode      $::env(MEASURE_MODE)
set corner    $::env(MEASURE_CORNER)
set instances $::env(MEASURE_INSTANCES)
set reports   $::env(MEASURE_REPORTS)
set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

# ------------------------------------------------------------------------------
# Views of the corner
# ------------------------------------------------------------------------------
sta::suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2\[12\]*.lib*] {
      read_liberty $lib
    }
  }
  read_liberty $::env(MEASURE_LIBERTY)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# The SRAM views exist at the typical corner only
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib

# ------------------------------------------------------------------------------
# Netlists and parasitics
# ------------------------------------------------------------------------------
# Tap, fill and decap cells have no timing view and link as black boxes
read_verilog $::env(MEASURE_SLICE_NETLIST)
read_verilog $::env(MEASURE_TOP_NETLIST)
if {[catch {link_design rqs_top} message]} {
  fail "flat $mode $corner: rqs_top does not link: $message"
}
foreach instance $instances {
  set found [get_cells -quiet $instance]
  if {[llength $found] != 1 || [get_property $found ref_name] ne "rqs_slice"} {
    fail "flat $mode $corner: no slice instance $instance"
  }
}

# The path divider stays / for every file, as read_spef maps a file's own
# divider. Set to | for a | file, it left each flat name that holds a /
# (u_enq/_1342_) apart from the netlist's escaped name, and one slice lost the
# parasitics of 37,051 drivers.
read_spef -reduce $::env(MEASURE_TOP_SPEF)
foreach instance $instances {
  read_spef -reduce -path $instance $::env(MEASURE_SLICE_SPEF)
}

# Joined boundary nets last, replacing the top's part of each
read_spef -reduce $::env(MEASURE_BOUNDARY_SPEF)

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The top's SDC with clocks propagated through both levels' trees
set ::clock_tree_built 1
if {[catch {read_sdc constraints/rqs_top_$mode.sdc} message]} {
  fail "flat $mode $corner: constraints/rqs_top_$mode.sdc: $message"
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The top's SDC sees no SRAM. Their typical-only views take the slice's 10%.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# Reduced models were made before the SDC set the port loads
read_spef -reduce $::env(MEASURE_TOP_SPEF)
read_spef -reduce $::env(MEASURE_BOUNDARY_SPEF)

# ------------------------------------------------------------------------------
# Annotation
# ------------------------------------------------------------------------------
# A driver that reaches no load (an unused output) has nothing to annotate.
# Loads are counted across the slice boundary, as the driver's own net inside
# a slice may hold no load.
proc leaf_loads {pin} {
  set count 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {$other ne $pin && [$other is_load] && ![$other is_hierarchical]} {
      incr count
    }
  }
  $iterator finish
  return $count
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count]} {
  fail "flat $mode $corner: cannot read report_parasitic_annotation"
}
set missing {}
set unloaded 0
set listing [lindex [split [string map [list "Found $partial_count partially" \x01] $annotation] \x01] 0]
foreach line [lrange [split $listing \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne "" && [leaf_loads $pin] == 0} {
    incr unloaded
  } else {
    lappend missing $name
  }
}
puts [format "FIGURE unloaded_drivers_%s_%s %d" $mode $corner $unloaded]
puts [format "FIGURE unannotated_drivers_%s_%s %d" $mode $corner [llength $missing]]
puts [format "FIGURE partially_annotated_drivers_%s_%s %d" $mode $corner $partial_count]
if {[llength $missing] > 0 || $partial_count > 0} {
  puts "FAIL  parasitics $mode $corner: [llength $missing] loaded drivers unannotated, $partial_count partially: [lrange $missing 0 4]"
  set ::annotation_failed 1
} else {
  puts "PASS  parasitics $mode $corner: every loaded net annotated"
  set ::annotation_failed 0
}
