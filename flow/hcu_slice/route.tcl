# ==============================================================================
#  route.tcl  hcu_slice routing settings
# ==============================================================================

set congestion_iterations  50
set overflow_limit         0
set groute_repair          0
