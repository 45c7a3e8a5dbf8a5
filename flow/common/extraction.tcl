# ==============================================================================
# extraction.tcl  Parasitic extraction of a routed database
# ==============================================================================
# One place for the extraction that the routed stages, the views and the ECO
# share: the platform's rules, which sign-off's extraction uses too.
#
# extract_parasitics does not annotate the timer. Without the SPEF read back,
# timing after it runs on whatever parasitics were set before, or on none
# (a slice view written so had 185 ps of insertion where sign-off read
# 232 ps), so the SPEF is written and read back for each corner.

proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
}
