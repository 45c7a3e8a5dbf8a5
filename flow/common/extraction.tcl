# ==============================================================================
# extraction.tcl  Parasitic extraction with the kit's via resistances
# ==============================================================================
# ASAP7's technology LEF gives the cut layers no resistance, so extraction
# from the database alone counts every via as a short. The platform's
# setRC.tcl states them for the timer's estimate (set_layer_rc -via, in kilo-
# ohms); they are copied here onto the cut layers, in ohms, ahead of
# extraction. Without them the routed slice's clock insertion read 164.5 ps
# at SS against 233.6 ps in the first sign-off run.

proc set_cut_resistances {} {
  set rc_file $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set tech    [ord::get_db_tech]
  set count   0
  set handle  [open $rc_file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohms]} {
      set cut [$tech findLayer $layer]
      if {$cut eq "NULL"} {
        utl::error FLW 60 "setRC.tcl names the cut layer $layer, which the technology lacks"
      }
      $cut setResistance [expr {$kohms * 1000.0}]
      incr count
    }
  }
  close $handle
  if {$count == 0} {
    utl::error FLW 61 "No via resistance found in $rc_file"
  }
  return $count
}

# Extraction of the routed database with the kit's rules and via resistances
proc extract_routed {} {
  set cuts [set_cut_resistances]
  puts "extraction: $cuts cut layers given the kit's via resistance"
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
}
