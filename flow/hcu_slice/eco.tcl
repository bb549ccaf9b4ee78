# ==============================================================================
#  eco.tcl  hcu_slice routed ECO settings
# ==============================================================================

# The finish stage repairs hold with 10 ps over the SDC and the swap stage
# with 3, so the ECO finds a miss only where the routed wires or the swaps
# moved a path after them. Slew is repaired at SS first, then hold at FF in
# func mode with 3 ps of margin for the new wires, as at the top.
set eco_corners        {slew SS hold FF}
set eco_mode           func
set eco_hold_margin_ps 3
# Iterations of the global router where the ECO routes the whole design
# again, as in the routing stage
set eco_congestion_iterations 50
