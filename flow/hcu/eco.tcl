# ==============================================================================
#  eco.tcl  hcu routed ECO settings
# ==============================================================================

# Sign-off found hold at FF 2.8 ps short on 57 inputs of the lane register
# and the first color station, and 15 pins over the slew limit at SS on long
# nets of placement buffers, after the finish and swap stages. Slew is
# repaired at SS first, then setup at SS, then hold at FF in func mode with
# 3 ps of margin for the new wires.
set eco_corners        {slew SS setup SS hold FF}
set eco_mode           func
set eco_hold_margin_ps 3

# Flat timing of the unit takes its port reference from every register of
# the unit, and at SS that reference came 14.6 ps later than the top's own
# (u_slice_ne/u_front.head_inc[27]_reg/CLK at 482.8 ps against
# u_crossbar.upd_inc[29]_reg/CLK at 468.2 ps, late arrivals). Input paths
# that met setup by 10 ps in the top's sign-off then missed by 4.6 ps in
# flat timing, behind two HB4 hold cells on lane_bin[41]. Setup is repaired
# at SS with that difference and 5 ps for the new wires.
set eco_setup_margin_ps 20
