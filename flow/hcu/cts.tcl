# ==============================================================================
#  cts.tcl  hcu clock tree settings
# ==============================================================================

set cts_root_buffer [cell_name BUFx12]
set cts_buffers     [list [cell_name BUFx4] [cell_name BUFx8] [cell_name BUFx12]]

# The slices' clock pins stay on the tree as sinks. Their views carry the
# routed slice's insertion delay, which the tree builder balances against
# the spine's registers.
set detached_clock_pins {}
set macro_clock_buffer  [cell_name BUFx12]

set hold_margin_ps 6
set setup_tns_pct  100

# Gates take their clock from higher up the tree where their registers come
# late, so that the lane and crossbar inputs need no hold buffers.
set balance_clock_gates 1
set clock_port          clk
