# ==============================================================================
#  eco.tcl  hcu routed ECO settings
# ==============================================================================

# Sign-off found hold at FF 2.8 ps short on 57 inputs of the lane register
# and the first color station, and 15 pins over the slew limit at SS on long
# nets of placement buffers, after the finish and swap stages. Slew is
# repaired at SS first, then hold at FF in func mode with 3 ps of margin for
# the new wires.
set eco_corners        {slew SS hold FF}
set eco_mode           func
set eco_hold_margin_ps 3
# Iterations of the global router where the ECO routes the whole design
# again, as in the routing stage
set eco_congestion_iterations 50
# A rerouted net whose incremental guides run over twice its pins' half
# perimeter plus 10 um gets the guides of a global route of the design
# (flow/scripts/eco.tcl, straighten_detours).
set eco_detour_limit 2.0
