# ==============================================================================
#  cts.tcl  hcu clock tree settings
# ==============================================================================

set cts_root_buffer [cell_name BUFx12]
set cts_buffers     [list [cell_name BUFx4] [cell_name BUFx8] [cell_name BUFx12]]

set detached_clock_pins {}
set macro_clock_buffer  [cell_name BUFx12]

# The slices' clock pins leave the net while the spine's tree is built, and
# are reached by a trunk of their own from a root buffer beside the port.
# Delay buffers ahead of the trunk or of the spine's tree bring the slices'
# registers, counted through their views, to the spine's registers' mean.
set slice_clock_pin    clk
set trunk_root_buffer  [cell_name BUFx16f]
set trunk_buffer       [cell_name BUFx16f]
set trunk_delay_buffer [cell_name BUFx12]
set trunk_tolerance_ps 10
set max_trunk_delays   12

set hold_margin_ps 6
set setup_tns_pct  100

# Gates take their clock from higher up the tree where their registers come
# late, and from behind delay buffers where they come early, so that the
# lane and crossbar inputs need no hold buffers.
set balance_clock_gates 1
set gate_delay_buffer   [cell_name BUFx4]
set gate_tolerance_ps   10
set clock_port          clk

# The tree stage's hold repair put 890 of its 1,835 cells on scan hops on
# release 1.0, mostly between the readout queue's and the crossbar's gated
# branches, so the chains are stitched again by clock leaf first.
set restitch_scan_by_clock 1

# Each color input drives one station A register over no logic, and its
# port buffer took a hold cell behind it on release 1.0. The buffer itself
# becomes the delay cell. On the first 1.1 build each lane_bin and lane_inc
# input then held a BUFx2 port buffer and two HB4xp67 hold cells at the
# finish stage: it needs about 42 ps of hold delay at FF in a session at FF
# alone, against 36 ps from one HB4xp67. Their port buffers become delay
# cells too, which leaves one hold cell on each. lane_valid stays a buffer:
# it feeds the stall logic, whose setup missed by 5 ps at the tree stage
# behind an HB4xp67.
set port_delay_cells {color_in_data* HB4xp67_ASAP7_75t_R lane_bin* HB4xp67_ASAP7_75t_R lane_inc* HB4xp67_ASAP7_75t_R}
