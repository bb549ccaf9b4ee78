# ==============================================================================
#  port_reference.tcl  Register that the top's port budgets count from
# ==============================================================================

proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "port_reference: $name is not set"
    }
    return $::env($name)
}
proc input_file {name} {
    set path [input $name]
    if {![file readable $path]} {
        error "port_reference: cannot read $path ($name)"
    }
    return $path
}
set view     [input VIEW]
set sdc_copy [input SDC_COPY]

# ------------------------------------------------------------------------------
#  Design
# ------------------------------------------------------------------------------

# Each view is loaded as the run that it stands for loads it. Flat timing
# reads the unit in sta through its own scripts/flat_design.tcl, so the SDC
# takes the register nearest the mean over every register of the unit. The
# top's sign-off reads the top alone in openroad, one corner a session, with
# the slices by their timing models, so the SDC takes the top's registers
# alone. The finish and Vt-swap sessions do the same with SS and FF loaded
# together in the flow's mode.
switch $view {
    flat {
        set ::env(MODE) func
        set ::env(ANNOTATION_REPORT) [file rootname $sdc_copy]_parasitics.rpt
        source scripts/flat_design.tcl
        set loaded_corners [list [input CORNER]]
        set per_corner 0
    }
    signoff - flow {
        source flow/common/platform.tcl
        source flow/common/corners.tcl
        suppress_message STA 1212
        if {$view eq "signoff"} {
            set loaded_corners [list [input CORNER]]
            set mode func
        } else {
            set loaded_corners $timing_corners
            set mode flow
        }
        read_db [input_file TOP_DB]
        define_corners {*}$loaded_corners
        foreach corner $loaded_corners {
            foreach lib [concat [cell_libs $corner] [list $macro_lib [input_file SLICE_LIB_$corner]]] {
                read_liberty -corner $corner $lib
            }
        }

        # Parasitics before the SDC, which picks its port reference from
        # the clock arrivals when it is read.
        foreach corner $loaded_corners {
            read_spef -corner $corner [input_file TOP_SPEF_$corner]
        }
        set ::env(SIGNOFF_MODE) $mode
        set ::clock_tree_built 1
        read_sdc constraints/hcu.sdc
        set per_corner 1
    }
    default {
        error "port_reference: VIEW is $view, not flat, signoff or flow"
    }
}

# ------------------------------------------------------------------------------
#  Parasitics
# ------------------------------------------------------------------------------

# The flat view is checked as it is loaded.
if {$view ne "flat"} {
    source flow/common/annotation.tcl
    check_annotation [file rootname $sdc_copy]_parasitics.rpt
}

# ------------------------------------------------------------------------------
#  Reference pin of the input delays
# ------------------------------------------------------------------------------

# The pin is read from the constraints as the timer holds them, so that it
# is the one that every input delay counts from.
write_sdc -no_timestamp $sdc_copy
set file [open $sdc_copy]
set references {}
set probes {}
while {[gets $file line] >= 0} {
    if {![regexp {^set_input_delay (\S+) .*-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]} \
            $line -> delay reference port]} {
        if {[string match set_input_delay* $line] && [string match {*-reference_pin*} $line]} {
            error "port_reference: unreadable input delay in $sdc_copy: $line"
        }
        continue
    }
    if {$reference ni $references} {
        lappend references $reference
    }
    if {[regexp { -(max|min) } $line -> side]} {
        lappend probes $side $port $delay
    }
}
close $file
if {[llength $references] != 1} {
    error "port_reference: expected one reference pin in the input delays, found [llength $references]: $references"
}
set reference [lindex $references 0]

# ------------------------------------------------------------------------------
#  Arrival
# ------------------------------------------------------------------------------

# A -max input delay counts from the late arrival of the reference's rising
# clock and a -min delay from its early one. Each is read at the start of a
# timed input path, less its delay, and a second input path must agree.
foreach corner $loaded_corners {
    set corner_args {}
    if {$per_corner} {
        set corner_args [list -corner $corner]
    }
    foreach side {max min} {
        set found {}
        foreach {probe_side port delay} $probes {
            if {$probe_side ne $side} {
                continue
            }
            set end [lindex [find_timing_paths -from [get_ports $port] -path_delay $side {*}$corner_args] 0]
            if {$end eq "" || [$end is_unconstrained]} {
                continue
            }
            lappend found $port [expr {([[[$end path] start_path] arrival] - [sta::time_ui_sta $delay]) * 1e12}]
            if {[llength $found] == 4} {
                break
            }
        }
        if {[llength $found] != 4} {
            error "port_reference: fewer than two timed input paths with a $side delay at $corner"
        }
        lassign $found first_port arrival($side) second_port second
        if {abs($second - $arrival($side)) > 0.01} {
            error [format "port_reference: %s and %s count from %.3f and %.3f ps at %s" \
                       $first_port $second_port $arrival($side) $second $corner]
        }
    }
    puts [format "port_reference: %s %s %s %.3f %.3f" $corner $view $reference $arrival(max) $arrival(min)]
}

# ------------------------------------------------------------------------------
#  Slice registers
# ------------------------------------------------------------------------------

# The flat view also gives the earliest and latest late clock arrival over
# the slices' registers and SRAM clock pins, as scripts/clock_spread.tcl
# reads them, for the finish stage's clock trim (clock_trim.tcl).
if {$view eq "flat"} {
    set low ""
    set high ""
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        if {[lsearch -exact $slices [lindex [split $name /] 0]] < 0} {
            continue
        }
        set clock_arrival_ps [get_property $pin arrival_max_rise]
        if {![string is double -strict $clock_arrival_ps] || abs($clock_arrival_ps) > 1e6} {
            error "port_reference: no clock arrival at $name"
        }
        if {$low eq "" || $clock_arrival_ps < $low} {
            set low $clock_arrival_ps
        }
        if {$high eq "" || $clock_arrival_ps > $high} {
            set high $clock_arrival_ps
        }
    }
    if {$low eq ""} {
        error "port_reference: no slice register in the flat view"
    }
    puts [format "slice_range: %s %.3f %.3f" [lindex $loaded_corners 0] $low $high]
}
