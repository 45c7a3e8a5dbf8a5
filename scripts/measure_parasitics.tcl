# ==============================================================================
# measure_parasitics.tcl : parasitics of one level from its database
# ==============================================================================
# Usage: MEASURE_DB=final.odb MEASURE_SPEF=out.spef [MEASURE_VIEW_LIB=slice.lib]
#        openroad -exit scripts/measure_parasitics.tcl

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_db $::env(MEASURE_DB)
set block [ord::get_db_block]

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# ------------------------------------------------------------------------------
# Routed: extraction with the platform's rules
# ------------------------------------------------------------------------------
# ASAP7 has one rule set, so the slow and fast corners share this file. The
# rules and the LEF give the vias no resistance.
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(MEASURE_SPEF)
  puts "parasitics: extracted with rcx_patterns.rules from the routed database"
  exit 0
}

# ------------------------------------------------------------------------------
# Placed: the flow's wire estimate
# ------------------------------------------------------------------------------
set lib_dir $platform_dir/lib/NLDM
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2\[12\]*.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib

# The top's slices need their pins from the timing view
if {[$block findInst u_slice0] ne "NULL"} {
  read_liberty $::env(MEASURE_VIEW_LIB)
}

source $platform_dir/setRC.tcl
estimate_parasitics -placement -spef_file $::env(MEASURE_SPEF)
puts "parasitics: estimated from placement with the flow's wire RC (not routed)"
