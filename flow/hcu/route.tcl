# ==============================================================================
#  route.tcl  hcu routing settings
# ==============================================================================

# The input hold buffers of the lane and color pins crowd the spine's south
# edge, where a dozen global-route overflows remain. The detailed router is
# let to resolve them, and the overflow stands in the route record.
set congestion_iterations  10
set overflow_limit         100

# Setup and hold are repaired on the global route, hold with 15 ps over the
# SDC for the detailed router's changes, so that the finish stage can keep
# its reroute for the last misses.
set groute_repair          1
set groute_setup_margin_ps 5
set groute_hold_margin_ps  15
