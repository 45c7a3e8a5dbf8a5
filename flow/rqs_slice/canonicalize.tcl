# ==============================================================================
# canonicalize.tcl  Slice register arrays kept as named words
# ==============================================================================

# Register arrays become one flop word per address here, ahead of the coarse
# passes, which would otherwise merge their write ports and widen the words
# (ring_occupied, 32 words of 5 bits, came out as 2 words of 80 bits). The
# words then keep the RTL's names, which the sign-off rtl check pairs by.
memory_collect
memory_map
