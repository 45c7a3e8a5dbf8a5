# ==============================================================================
# extraction.tcl  Parasitic extraction of a routed database
# ==============================================================================
# One place for the extraction that the routed stages, the views and the ECO
# trial share: the platform's rules, which sign-off's extraction uses too.
# Setting the cut layers' resistance beforehand changed nothing (the routed
# slice of run S5 read a mean clock arrival of 173.5 ps at SS with and
# without), so the rules alone decide.

proc extract_routed {} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
}
