# ==============================================================================
#  eco.tcl  hcu routed ECO settings
# ==============================================================================

# The finish and swap stages load SS and FF together. Read alone at FF, as
# sign-off reads it, input hold at the lane register and the first color
# station missed by up to 13 ps after them, where they read -6 ps. Sign-off
# also found 15 pins over the slew limit at SS on long nets of placement
# buffers. Slew is repaired at SS first, then hold at FF in func mode with
# 3 ps of margin for the new wires.
set eco_corners        {slew SS hold FF}
set eco_mode           func
set eco_hold_margin_ps 3
