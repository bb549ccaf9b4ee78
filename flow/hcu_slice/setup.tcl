# ==============================================================================
#  setup.tcl  hcu_slice partition settings
# ==============================================================================

set top hcu_slice

# ------------------------------------------------------------------------------
#  Synthesis
# ------------------------------------------------------------------------------

set clock_period_ps     1176
set hardened_blocks     {}
set hardened_parameters {}

# ------------------------------------------------------------------------------
#  Floorplan
# ------------------------------------------------------------------------------

# Cell area grows from the scan netlist to the routed database by repair,
# the clock tree and hold buffers. The core margin applies south and north.
# At a growth of 1.10 the 1.1 slice, whose SRAM clock taps need fewer hold
# buffers than 1.0's, filled 52.4% of its core on the routed database of
# the build of commit f749fa2, under the check's band of 52.5 to 53.5%. At
# 1.08 the floorplan of that netlist gives a core of 8,886 um2 (die 92.448
# by 102.6 um) against 9,011 um2, where that build's routed cells would fill
# 53.1%; no layout has run at 1.08 yet.
set utilization  0.53
set area_growth  1.08
set aspect_ratio 1.00
set core_margin  1.08

# Each bank channel holds its facing pair's collars, macro-side registers
# and hold buffers.
set bank_channel 10.8
set macro_halo   {1.08 1.08}

set min_layer        M2
set max_layer        M5
set clock_min_layer  M4
set pin_layer        M4
set supply_pin_layer M5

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
