# ============================================================================
# hcu.sdc : Chindwin-HCU top-level constraints by mode
# ============================================================================

# SIGNOFF_MODE is func, bist or shift. The flow sets it to flow (or leaves it
# unset): the functional clock with test_mode low and scan_en free, so that
# shift paths get hold repair too.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func bist shift}} {
    error "hcu.sdc: unknown mode $mode"
}

# ============================================================================
# Clock
# ============================================================================

set clk_period 1176
if {$mode eq "shift"} {
    set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ---------------------------------------------------------------- on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ============================================================================
# Mode
# ============================================================================

switch $mode {
    func {
        # Operation: the test controls are tied low, which selects the
        # synchronized reset and the functional data input of every scan flop
        set_case_analysis 0 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
    }
    bist {
        # The march runs with the test controls low, as in operation
        set_case_analysis 0 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
    }
    shift {
        # Scan shift: test_mode bypasses the reset synchronizer and opens the
        # clock gates, scan_en selects the scan input of every scan flop
        set_case_analysis 1 [get_ports test_mode]
        set_case_analysis 1 [get_ports scan_en]
    }
    flow {
        # Placement and repair: test_mode is held low as in operation, because
        # its bypass paths to the gated outputs exist only at the shift period.
        # scan_en stays free so that the scan paths get hold repair.
        set_case_analysis 0 [get_ports test_mode]
    }
}

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# In the flow's mode, a session may give the flat unit's reference as its
# offset from the top's own at SS and at FF, in ps (flat_reference_offset_ps,
# set by the top's finish settings). Flat timing counts the port budgets from
# the mean clock arrival over every register of the unit, the slices'
# included, where the top's own SDC takes the top's registers alone. The
# budgets then move on the sides that the flat reference makes harder: a
# later reference takes the offset from input setup and output hold, an
# earlier one from output setup and input hold. Sign-off and every other
# session count from the top's own reference. The routes that follow a
# measurement move the reference again, so input setup also takes the
# guard that the finish settings give (flat_reference_guard_ps).
set input_max_offset  0
set input_min_offset  0
set output_max_offset 0
set output_min_offset 0
if {$mode eq "flow" && [info exists ::flat_reference_offset_ps]} {
    lassign $::flat_reference_offset_ps setup_offset hold_offset
    set setup_guard 0.0
    if {[info exists ::flat_reference_guard_ps]} {
        set setup_guard $::flat_reference_guard_ps
    }
    set input_max_offset  [expr {max(0.0, $setup_offset + $setup_guard)}]
    set output_max_offset [expr {max(0.0, -$setup_offset)}]
    set input_min_offset  [expr {min(0.0, $hold_offset)}]
    set output_min_offset [expr {-max(0.0, $hold_offset)}]
}

# ---------------------------------------------------------------- lane link, south
set lane_inputs  [get_ports {lane_valid* lane_bin* lane_inc*}]
set lane_outputs [get_ports lane_ready]
set_input_delay  {*}$outside -max [expr {530 + $input_max_offset}] $lane_inputs
set_input_delay  {*}$outside -min [expr {0 + $input_min_offset}]   $lane_inputs
set_output_delay {*}$outside -max [expr {530 + $output_max_offset}] $lane_outputs
set_output_delay {*}$outside -min [expr {0 + $output_min_offset}]   $lane_outputs

# ---------------------------------------------------------------- color bus, south to north
set color_inputs  [get_ports {color_in_valid color_in_data*}]
set color_outputs [get_ports {color_out_valid color_out_data*}]
set_input_delay  {*}$outside -max [expr {590 + $input_max_offset}] $color_inputs
set_input_delay  {*}$outside -min [expr {0 + $input_min_offset}]   $color_inputs
set_output_delay {*}$outside -max [expr {590 + $output_max_offset}] $color_outputs
set_output_delay {*}$outside -min [expr {0 + $output_min_offset}]   $color_outputs

# ---------------------------------------------------------------- readout link, north
set readout_inputs  [get_ports rdo_ready]
set readout_outputs [get_ports {rdo_valid rdo_data* rdo_last}]
set_input_delay  {*}$outside -max [expr {645 + $input_max_offset}] $readout_inputs
set_input_delay  {*}$outside -min [expr {0 + $input_min_offset}]   $readout_inputs
set_output_delay {*}$outside -max [expr {645 + $output_max_offset}] $readout_outputs
set_output_delay {*}$outside -min [expr {0 + $output_min_offset}]   $readout_outputs

# ---------------------------------------------------------------- register port, west
set register_inputs  [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay  {*}$outside -max [expr {470 + $input_max_offset}] $register_inputs
set_input_delay  {*}$outside -min [expr {0 + $input_min_offset}]   $register_inputs
set_output_delay {*}$outside -max [expr {470 + $output_max_offset}] $register_outputs
set_output_delay {*}$outside -min [expr {0 + $output_min_offset}]   $register_outputs

# ---------------------------------------------------------------- test port, west
# The shift budget gives the tester 40% of the shift period on each side.
# Outside shift the scan paths are still timed, at the register port's budget.
set test_budget 470
if {$mode eq "shift"} {
    set test_budget 4000
}
set test_inputs  [get_ports {test_mode scan_en scan_in*}]
set test_outputs [get_ports scan_out*]
set_input_delay  {*}$outside -max [expr {$test_budget + $input_max_offset}] $test_inputs
set_input_delay  {*}$outside -min [expr {0 + $input_min_offset}]            $test_inputs
set_output_delay {*}$outside -max [expr {$test_budget + $output_max_offset}] $test_outputs
set_output_delay {*}$outside -min [expr {0 + $output_min_offset}]            $test_outputs

# scan_en switches only in shift, at the shift period. In the flow's mode it is
# free at the functional period, so its setup budget there is set to zero to
# keep the buffer tree from being sized for 850 MHz.
if {$mode eq "flow"} {
    set_input_delay {*}$outside -max 0 [get_ports scan_en]
}

# ---------------------------------------------------------------- reset, west
set reset [get_ports rst_n]
if {$mode in {func bist flow}} {
    # rst_n is asynchronous. It clears the synchronizer and, through it, the
    # gated lane_ready, rdo_valid and reg_ack, so its paths are bounded by one
    # period counted from the port, whatever the tree's latency.
    set_max_delay $clk_period -ignore_clock_latency -from $reset
    # rst_n has no phase relation to clk, and a release that meets the clock
    # edge is settled by the synchronizer's second stage, so no hold check.
    set_false_path -hold -from $reset
} else {
    # With test_mode high the synchronizer is bypassed, so rst_n is a
    # synchronous input on the test budget.
    set_input_delay {*}$outside -max $test_budget $reset
    set_input_delay {*}$outside -min 0            $reset
}
