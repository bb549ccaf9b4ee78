# ==============================================================================
#  slice_port_slack.tcl  Worst slack through each slice port
# ==============================================================================

# Run in sta from the project's root. VIEW is unit (the flat unit, timed as
# flat_timing.tcl times it) or slice (the slice alone on its own budgets).
# CORNER, MODE, SLICE_NETLIST, SLICE_SPEF and REPORT are always needed, and
# TOP_NETLIST and TOP_SPEF for the unit.
foreach name {VIEW CORNER MODE SLICE_NETLIST SLICE_SPEF REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "slice_port_slack: $name is not set"
    }
    set [string tolower $name] $::env($name)
}
if {$view ni {unit slice}} {
    error "slice_port_slack: VIEW is $view, not unit or slice"
}
set inputs [list $slice_netlist $slice_spef]
if {$view eq "unit"} {
    foreach name {TOP_NETLIST TOP_SPEF} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "slice_port_slack: $name is not set"
        }
        set [string tolower $name] $::env($name)
    }
    lappend inputs $top_netlist $top_spef
}
foreach file $inputs {
    if {![file readable $file]} {
        error "slice_port_slack: cannot read $file"
    }
}

source flow/common/platform.tcl
set slices {u_slice_nw u_slice_ne u_slice_sw u_slice_se}

# ------------------------------------------------------------------------------
#  Design
# ------------------------------------------------------------------------------

foreach lib [concat [cell_libs $corner] [list $macro_lib]] {
    read_liberty $lib
}
read_verilog $slice_netlist
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1

# The SDC picks its port reference from the clock arrivals when it is read,
# so the parasitics are read first, as in sign-off.
if {$view eq "slice"} {
    link_design hcu_slice
    read_spef $slice_spef
    read_sdc constraints/hcu_slice.sdc
} else {
    read_verilog $top_netlist
    link_design hcu
    read_spef $top_spef
    foreach slice $slices {
        read_spef -path $slice $slice_spef
    }
    read_sdc constraints/hcu.sdc

    # The slice's own SDC holds its collar select register in func mode.
    if {$mode eq "func"} {
        foreach slice $slices {
            set register [get_cells $slice/*select_reg]
            if {[llength $register] != 1} {
                error "slice_port_slack: expected one collar select register in $slice, found [llength $register]"
            }
            foreach pin [get_pins -of_objects $register -filter "direction == output"] {
                set_case_analysis [expr {[get_property $pin lib_pin_name] eq "QN"}] $pin
            }
        }
    }
}

# ------------------------------------------------------------------------------
#  Ports
# ------------------------------------------------------------------------------

# Bits of one port are taken together, and in the unit over all four slices.
set ports {}
set directions {}
if {$view eq "slice"} {
    set objects [get_ports *]
} else {
    set objects {}
    foreach slice $slices {
        lappend objects {*}[get_pins $slice/*]
    }
}
foreach object $objects {
    set name [regsub {\[\d+\]$} [get_property $object name] ""]
    if {$name ne "clk"} {
        dict lappend ports $name $object
        dict set directions $name [get_property $object direction]
    }
}
if {[dict size $ports] == 0} {
    error "slice_port_slack: no slice ports found"
}

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

file mkdir [file dirname $report]
set file [open $report w]
puts $file [format "# %s %s %s" $view $corner $mode]
puts $file "# [join [lmap input $inputs {file normalize $input}]]"
puts $file [format "%-12s %-6s %6s %10s %10s" port dir bits setup_ps hold_ps]
foreach name [lsort [dict keys $ports]] {
    set pins [dict get $ports $name]
    set slacks {}
    foreach min_max {max min} {
        set worst ""
        foreach end [find_timing_paths -through $pins -path_delay $min_max -group_path_count 1 \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
            if {[$end is_unconstrained]} {
                continue
            }
            set slack [$end slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        lappend slacks [expr {$worst eq "" ? "none" : [ps $worst]}]
    }
    puts $file [format "%-12s %-6s %6d %10s %10s" $name [dict get $directions $name] \
        [expr {[llength $pins] / ($view eq "slice" ? 1 : [llength $slices])}] {*}$slacks]
}
close $file
puts [exec cat $report]
