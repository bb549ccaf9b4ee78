# ==============================================================================
#  clock_spread.tcl  Clock arrival at every register of the unit
# ==============================================================================
#
#  The variables of flat_design.tcl, and REPORT.

if {![info exists ::env(REPORT)] || $::env(REPORT) eq ""} {
    error "clock_spread: REPORT is not set"
}
set report $::env(REPORT)
source scripts/flat_design.tcl

# ------------------------------------------------------------------------------
#  Groups
# ------------------------------------------------------------------------------

# Top registers behind a clock gate are found through the buffers below its
# output. Every other top register is free. Slice registers and SRAM clock
# pins are grouped by slice.
proc buffer_fanout {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set next {}
        foreach current $nets {
            foreach pin [get_pins -quiet -of_objects $current -filter "direction==input"] {
                set cell [get_cells -of_objects $pin]
                if {[string match BUF* [get_property $cell ref_name]]} {
                    lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
                } else {
                    lappend found [get_full_name $pin]
                }
            }
        }
        set nets $next
    }
    return $found
}

set gated [dict create]
foreach gate [get_cells -filter "ref_name=~ICG*"] {
    set output [get_pins -of_objects $gate -filter "lib_pin_name==GCLK"]
    foreach name [buffer_fanout [get_nets -of_objects $output]] {
        dict set gated $name [get_full_name $gate]
    }
}

set arrivals [dict create]
set clock_pins [all_registers -clock_pins]
if {[llength $clock_pins] == 0} {
    error "clock_spread: no register clock pins"
}
foreach pin $clock_pins {
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "clock_spread: no clock arrival at $name"
    }
    set cell [get_cells -of_objects $pin]
    set group "top free"
    foreach slice $slices {
        if {[string match $slice/* $name]} {
            set group "$slice registers"
            if {[string match fakeregfile* [get_property $cell ref_name]]} {
                set group "$slice SRAMs"
            }
        }
    }
    if {[dict exists $gated $name]} {
        set group "top gated"
        dict lappend arrivals "gate [dict get $gated $name]" $arrival
    }
    dict lappend arrivals $group $arrival
    dict lappend arrivals "unit" $arrival
    lappend pin_arrivals [get_full_name $cell] $arrival
}

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------

set file [open $report w]
puts $file [format "corner %s mode %s, clock arrival at register clock pins in ps" $corner $mode]
puts $file [format "%-52s %6s %8s %8s %8s %8s" group pins min mean max spread]
foreach group [lsort [dict keys $arrivals]] {
    set values [dict get $arrivals $group]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $file [format "%-52s %6d %8.1f %8.1f %8.1f %8.1f" $group [llength $values] $low $mean $high \
        [expr {$high - $low}]]
}
close $file

# Arrival at each register by instance, for the clock map
set csv [open [file rootname $report].csv w]
puts $csv "instance,arrival_ps"
foreach {name arrival} $pin_arrivals {
    puts $csv [format "%s,%.1f" $name $arrival]
}
close $csv
puts [exec cat $report]
