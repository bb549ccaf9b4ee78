# ==============================================================================
#  route.tcl  hcu routing settings
# ==============================================================================

# The lane and color pins crowd the spine's south edge, where ten extra
# iterations of the global router left a dozen overflows and 50 leave none.
set congestion_iterations  50
set overflow_limit         0

# Repair on the global route re-routes the nets of every hold buffer at once,
# which took the top's 3,553 hold endpoints past 20 minutes without a first
# report, so the top is repaired on its extracted wires in the finish stage.
set groute_repair          0
