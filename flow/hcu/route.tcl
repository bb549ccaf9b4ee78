# ==============================================================================
#  route.tcl  hcu routing settings
# ==============================================================================

# The input hold buffers of the lane and color pins crowd the spine's south
# edge, where a dozen global-route overflows remain. The detailed router is
# let to resolve them, and the overflow stands in the route record.
set congestion_iterations  10
set overflow_limit         100

# Repair on the global route stops at the incremental route's end on the
# same overflows (GRT-0232), so the tree stage's repair stands.
set groute_repair          0
