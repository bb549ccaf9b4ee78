rtl/hcu_pkg.sv
rtl/hcu_clock_gate.sv
rtl/hcu_reset_sync.sv
rtl/hcu_sram_bank.sv
rtl/hcu_rmw_pipe.sv
rtl/hcu_bist_march.sv
rtl/hcu_slice_control.sv
rtl/hcu_readout_queue.sv
rtl/hcu_slice_input.sv
rtl/hcu_slice_combine.sv
rtl/hcu_slice_cache.sv
rtl/hcu_slice_front.sv
rtl/hcu_slice.sv
rtl/hcu_lane_intake.sv
rtl/hcu_crossbar.sv
rtl/hcu_readout_merge.sv
rtl/hcu_registers.sv
rtl/hcu_sequencer.sv
rtl/hcu_color_station.sv
rtl/hcu.sv
