# ============================================================================
# hcu_slice.sdc : hcu_slice partition constraints by mode
# ============================================================================

# SIGNOFF_MODE is func, bist or shift. The flow sets it to flow (or leaves it
# unset): the functional clock with scan_en and the collar select left
# free.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func bist shift}} {
    error "hcu_slice.sdc: unknown mode $mode"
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

# The SRAM has a typical view only, so it gets twice the derate at every corner.
set sram [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late  1.10 -cell_delay $sram

# ============================================================================
# Drivers and loads
# ============================================================================

# TIMING_VIEW=1 leaves the clock port undriven, because write_timing_model
# would add the driver's delay to every arc of a view.
if {[info exists ::env(TIMING_VIEW)] && $::env(TIMING_VIEW)} {
    set driven [all_inputs -no_clocks]
} else {
    set driven [all_inputs]
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $driven
set_load 4 [all_outputs]

# ============================================================================
# Mode
# ============================================================================

switch $mode {
    func {
        # Operation: scan_en is tied low, so every scan flop takes its
        # functional data input
        set_case_analysis 0 [get_ports scan_en]
        # The collar select is the march controller's select register, which
        # switches the four collars from the pipelines to the march. Synthesis
        # names it after the slice's net bist_select.
        set select_register [get_cells *select_reg]
        if {[llength $select_register] != 1} {
            error "hcu_slice.sdc: expected one collar select register, found [llength $select_register]"
        }
        foreach pin [get_pins -of_objects $select_register -filter "direction == output"] {
            # The register stays cleared outside a BIST, so only the pipelines'
            # paths reach the macros. An inverting output is held at 1.
            set_case_analysis [expr {[get_property $pin lib_pin_name] eq "QN"}] $pin
        }
    }
    bist {
        # The march runs with scan_en low. The collar select is left free, so
        # both mux inputs and the switch of the select are timed.
        set_case_analysis 0 [get_ports scan_en]
    }
    shift {
        # Scan shift: scan_en selects the scan input of every scan flop
        set_case_analysis 1 [get_ports scan_en]
    }
}

# ============================================================================
# Port budgets
# ============================================================================

# Every slice port has a register on both sides of the boundary. Half the
# period is given to the spine in each direction. The output minimum of
# -40 ps allows for the clock offset between the two levels' port registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ---------------------------------------------------------------- update link
set update_inputs  [get_ports {upd_valid* upd_index* upd_inc*}]
set update_outputs [get_ports upd_credit]
set_input_delay  {*}$outside -max 588 $update_inputs
set_input_delay  {*}$outside -min 0   $update_inputs
set_output_delay {*}$outside -max 588 $update_outputs
set_output_delay {*}$outside -min -40 $update_outputs

# ---------------------------------------------------------------- commands and status
set control_inputs  [get_ports {rst_n cmd_valid cmd_bist}]
set control_outputs [get_ports {cmd_done bist_fail* evt_hit* evt_miss* evt_evict*}]
set_input_delay  {*}$outside -max 588 $control_inputs
set_input_delay  {*}$outside -min 0   $control_inputs
set_output_delay {*}$outside -max 588 $control_outputs
set_output_delay {*}$outside -min -40 $control_outputs

# ---------------------------------------------------------------- readout link
set readout_inputs  [get_ports rdo_credit]
set readout_outputs [get_ports {rdo_valid rdo_data*}]
set_input_delay  {*}$outside -max 588 $readout_inputs
set_input_delay  {*}$outside -min 0   $readout_inputs
set_output_delay {*}$outside -max 588 $readout_outputs
set_output_delay {*}$outside -min -40 $readout_outputs

# ---------------------------------------------------------------- test port
# The top's test budget plus the spine's route to the slice edge.
set test_budget 750
if {$mode eq "shift"} {
    set test_budget 4300
}
set test_inputs  [get_ports {scan_en scan_in*}]
set test_outputs [get_ports scan_out*]
set_input_delay  {*}$outside -max $test_budget $test_inputs
set_input_delay  {*}$outside -min 0            $test_inputs
set_output_delay {*}$outside -max $test_budget $test_outputs
set_output_delay {*}$outside -min 0            $test_outputs

# scan_en switches only in shift, at the shift period. In the flow's mode it is
# free at the functional period, so its setup budget there is set to zero to
# keep the buffer tree from being sized for 850 MHz.
if {$mode eq "flow"} {
    set_input_delay {*}$outside -max 0 [get_ports scan_en]
}
