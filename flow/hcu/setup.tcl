# ==============================================================================
#  setup.tcl  hcu top level settings
# ==============================================================================

set top hcu

# ------------------------------------------------------------------------------
#  Synthesis
# ------------------------------------------------------------------------------

set clock_period_ps     1176
set hardened_blocks     {hcu_slice}
set hardened_parameters {CACHE_ENTRIES}

# ------------------------------------------------------------------------------
#  Floorplan
# ------------------------------------------------------------------------------

# The spine's column keeps the width at which the top was closed on the
# slice of release 1.0. The die is then about 1.2 times as wide as tall
# (250.128 x 210.6 um on the slice of 92.448 x 102.6 um).
set spine_width   65.232
set slice_channel 4.32
set macro_halo    {1.08 1.08}

set min_layer        M2
set max_layer        M7
set clock_min_layer  M4
set supply_pin_layer M9

# ------------------------------------------------------------------------------
#  Scan
# ------------------------------------------------------------------------------

set max_chain_length 400

# ------------------------------------------------------------------------------
#  Placement
# ------------------------------------------------------------------------------

# Cells spread over the core at their share of the free area plus a margin.
set density_margin 0.10
set max_fanout     20

# ------------------------------------------------------------------------------
#  Clock tree and hold
# ------------------------------------------------------------------------------

# The lane and color inputs go straight into the lane register and the first
# color station, so those two gates aim 25 ps ahead of the free registers,
# which their inputs' hold takes where it would otherwise take buffers.
set clock_gate_offsets {u_lane_intake.u_port_gate.u_icg -25 u_color_a.u_data_gate.u_icg -25}

# Each input needs about 35 ps of delay for hold at FF, which took three
# BUFx2 cells where one delay cell serves.
set hold_cells [list HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R]
