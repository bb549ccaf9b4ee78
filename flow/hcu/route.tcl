# ==============================================================================
#  route.tcl  hcu routing settings
# ==============================================================================

# The lane and color pins crowd the spine's south edge, where ten extra
# iterations of the global router left a dozen overflows.
set congestion_iterations  50
set overflow_limit         100

# Repair on the global route's wires, with margins for the detailed route:
# the lane and crossbar registers' clock came 40 ps later on the routed top
# than on the tree stage's estimate.
set groute_repair          1
set groute_setup_margin_ps 5
set groute_hold_margin_ps  15
