# ==============================================================================
# min_views.tcl : the slice's early clock-to-output views for hold
# ==============================================================================

# The slice's timing view gives each output its latest clock-to-output delay
# at the SDC's output load, which hides hold misses on the slice-to-spine
# paths (run T17: +41.2 ps here, -5.9 ps in flat timing). Each corner's early
# view serves its min delays.
read_liberty -corner slow -min $views/rqs_slice_slow_min.lib
read_liberty -corner fast -min $views/rqs_slice_fast_min.lib
