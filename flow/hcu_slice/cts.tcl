# ==============================================================================
#  cts.tcl  hcu_slice clock tree settings
# ==============================================================================

set cts_root_buffer [cell_name BUFx12]
set cts_buffers     [list [cell_name BUFx4] [cell_name BUFx8] [cell_name BUFx12]]

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers. These pins leave the clock net while the tree
# is built and join the register tree afterwards, behind a buffer of their
# own.
set detached_clock_pins {rclk wclk}
set macro_clock_buffer  [cell_name BUFx12]

# Flat timing of the unit reads hold inside a block 4 to 6 ps worse than the
# block alone, so hold is repaired with 6 ps of margin over the SDC.
set hold_margin_ps 6
set setup_tns_pct  100

# Each macro buffer is fed from the net up the tree that brings its SRAM's
# clock pins to the registers' mean.
set balance_macro_clocks 1
