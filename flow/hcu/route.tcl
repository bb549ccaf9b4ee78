# ==============================================================================
#  route.tcl  hcu routing settings
# ==============================================================================

# The input hold buffers of the lane and color pins crowd the spine's south
# edge, and the global route keeps a few hundred overflows there however long
# it iterates. The detailed router is let to resolve them, so that the first
# full pass reaches sign-off. The overflow stands in the route record.
set congestion_iterations 10
set overflow_limit        400
