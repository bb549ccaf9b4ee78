# ==============================================================================
#  clock_segments.tcl  Clock insertion delay of the unit by tree segment
# ==============================================================================
#
#  The variables of flat_design.tcl, and OUTPUT, the CSV to write.

if {![info exists ::env(OUTPUT)] || $::env(OUTPUT) eq ""} {
    error "clock_segments: OUTPUT is not set"
}
set csv $::env(OUTPUT)
source scripts/flat_design.tcl

# Late rising arrival in ps, as clock_spread.tcl takes it
proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "clock_segments: no clock arrival at [get_full_name $pin]"
    }
    return $value
}

# ------------------------------------------------------------------------------
#  Tree points
# ------------------------------------------------------------------------------

# A slice's clock pin is a hierarchical pin, which has no arrival of its own.
# It is taken at the earliest load of the slice's clock port inside the
# slice (its root buffer), so the wire inside the slice counts to the trunk.
set root_output [get_pins -quiet clkbuf_root/Y]
if {[llength $root_output] != 1} {
    error "clock_segments: no root buffer clkbuf_root"
}
set root [arrival $root_output]
set slice_entries {}
foreach slice $slices {
    set entry ""
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $slice/clk] -filter "direction==input"] {
        if {![get_property [get_cells -of_objects $pin] is_hierarchical]} {
            set value [arrival $pin]
            if {$entry eq "" || $value < $entry} {
                set entry $value
            }
        }
    }
    if {$entry eq ""} {
        error "clock_segments: $slice/clk has no load inside the slice"
    }
    dict set slice_entries $slice $entry
}

# ------------------------------------------------------------------------------
#  Register groups
# ------------------------------------------------------------------------------

# Registers behind a gate are found through the buffers below its output, as
# in clock_spread.tcl. Top registers behind no gate are the spine's free
# registers.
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

set gates [get_cells -filter "ref_name=~ICG*"]
if {[llength $gates] == 0} {
    error "clock_segments: no clock gates at the top"
}
set gated [dict create]
foreach gate $gates {
    set gated_clock [get_pins -of_objects $gate -filter "lib_pin_name==GCLK"]
    foreach name [buffer_fanout [get_nets -of_objects $gated_clock]] {
        dict set gated $name [get_full_name $gate]
    }
}

set groups [dict create]
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
        continue
    }
    set value [arrival $pin]
    set owner ""
    foreach slice $slices {
        if {[string match $slice/* $name]} {
            set owner $slice
        }
    }
    if {$owner ne ""} {
        set kind registers
        if {[string match fakeregfile* [get_property $cell ref_name]]} {
            set kind SRAMs
        }
        dict lappend groups [list slice $owner $kind] $value
    } elseif {[dict exists $gated $name]} {
        dict lappend groups [list gate [dict get $gated $name]] $value
    } else {
        dict lappend groups free $value
    }
    dict lappend groups unit $value
}
foreach slice $slices {
    foreach kind {registers SRAMs} {
        if {![dict exists $groups [list slice $slice $kind]]} {
            error "clock_segments: no $kind found in $slice"
        }
    }
}
foreach gate $gates {
    if {![dict exists $groups [list gate [get_full_name $gate]]]} {
        error "clock_segments: no registers behind [get_full_name $gate]"
    }
}

# ------------------------------------------------------------------------------
#  Segments
# ------------------------------------------------------------------------------

set rows {}
proc segment {name from to start values} {
    set delays [lmap value $values {expr {$value - $start}}]
    set low [tcl::mathfunc::min {*}$delays]
    set high [tcl::mathfunc::max {*}$delays]
    set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    lappend ::rows [list $name $from $to [llength $delays] $low $mean $high]
}

segment "port to root buffer" clk clkbuf_root/Y 0.0 [list $root]
foreach slice $slices {
    segment "trunk to $slice" clkbuf_root/Y $slice/clk $root [list [dict get $slice_entries $slice]]
}
foreach slice $slices {
    set entry [dict get $slice_entries $slice]
    segment "$slice registers" $slice/clk registers $entry [dict get $groups [list slice $slice registers]]
    segment "$slice SRAMs" $slice/clk "SRAM clock pins" $entry [dict get $groups [list slice $slice SRAMs]]
}
segment "spine free registers" clkbuf_root/Y registers $root [dict get $groups free]
foreach gate [lsort [lmap gate $gates {get_full_name $gate}]] {
    segment "gate $gate" clkbuf_root/Y registers $root [dict get $groups [list gate $gate]]
}
segment "every register of the unit" clk "register and SRAM clock pins" 0.0 [dict get $groups unit]

# ------------------------------------------------------------------------------
#  Output
# ------------------------------------------------------------------------------

set file [open $csv w]
puts $file "# Generated by scripts/clock_segments.tcl from $top_netlist and $slice_netlist,\
    corner $corner, mode $mode, late rising arrival"
puts $file "corner,segment,from,to,pins,min_ps,mean_ps,max_ps"
foreach row $rows {
    lassign $row name from to pins low mean high
    puts $file [format "%s,%s,%s,%s,%d,%.1f,%.1f,%.1f" $corner $name $from $to $pins $low $mean $high]
}
close $file
puts [exec cat $csv]
