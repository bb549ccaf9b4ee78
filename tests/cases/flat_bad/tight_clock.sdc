# ==============================================================================
#  tight_clock.sdc  Flat timing bad case, clock at 0.9 ns
# ==============================================================================

create_clock -name clk -period 900 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]
