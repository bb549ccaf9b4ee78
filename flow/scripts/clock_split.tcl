# ==============================================================================
#  clock_split.tcl  Far loads of a clock net on a buffer of their own
# ==============================================================================
#
# The tree builder clusters a buffer's loads on its wire estimate. On the
# top's routed wires, the lane intake's port clock buffer at the spine's
# south end fed four leaf buffers 80 um north of it, whose input came 35 ps
# after that of its near leaves (61 against 27 ps from its output at SS);
# their 28 input registers reached 62 and 63 ps past the port registers'
# mean at TT and FF, over sign-off's port skew bound of 58.8 ps. On a net
# driven by a clock buffer and loading clock buffers only, the loads whose
# wire delay exceeds the nearest load's by more than the spread given get a
# buffer of their own at their centroid, fed from the driver's input net as
# a sibling of the driver, behind a delay buffer that stands for the
# driver's own delay. Without it, as in release 1.0, the lane intake's far
# registers came 30 ps ahead of its other registers (432 ps at SS), the
# earliest of the unit. Fed from the driver's output net, beside the driver
# or at the centroid, they came 45 and 60 ps after them on the routed
# wires of the clock ECO.

# Arrivals are in the SDC's time unit, ps. Returns the names of the nets
# whose pins changed.
proc split_far_clock_loads {buffer_cell delay_cell spread_ps} {
    set candidates {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || [llength $loads] < 2
            || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set buffers_only 1
        foreach iterm $loads {
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set buffers_only 0
            }
        }
        if {$buffers_only} {
            lappend candidates $net $driver $loads
        }
    }

    set index 0
    set touched {}
    foreach {net driver loads} $candidates {
        set start [clock_split_arrival $driver]
        set delays {}
        foreach iterm $loads {
            lappend delays [expr {[clock_split_arrival $iterm] - $start}]
        }
        set nearest [tcl::mathfunc::min {*}$delays]
        set far {}
        set far_delays {}
        foreach iterm $loads delay $delays {
            if {$delay - $nearest > $spread_ps} {
                lappend far $iterm
                lappend far_delays $delay
            }
        }
        if {[llength $far] == 0 || [llength $far] == [llength $loads]} {
            continue
        }
        set x 0.0
        set y 0.0
        foreach iterm $far {
            lassign [$iterm getAvgXY] found load_x load_y
            set x [expr {$x + $load_x / double([llength $far])}]
            set y [expr {$y + $load_y / double([llength $far])}]
        }
        set x [ord::dbu_to_microns [expr {round($x)}]]
        set y [ord::dbu_to_microns [expr {round($y)}]]
        set feed [[[$driver getInst] findITerm A] getNet]
        set sibling [add_clock_buffer clkbuf_far_$index $buffer_cell $x $y $feed $far]
        add_clock_buffer clkbuf_far_delay_$index $delay_cell $x $y $feed [list [$sibling findITerm A]]
        lappend touched [$net getName] [$feed getName] clknet_far_$index clknet_far_delay_$index
        puts [format "final: %s, %d of %d loads %.1f to %.1f ps out against %.1f ps, on %s" [$net getName] \
            [llength $far] [llength $loads] [tcl::mathfunc::min {*}$far_delays] \
            [tcl::mathfunc::max {*}$far_delays] $nearest clkbuf_far_$index]
        incr index
    }
    puts "final: $index clock nets split for far loads"
    return $touched
}

proc clock_split_arrival {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "final: no clock arrival at [get_full_name $pin]"
    }
    return $arrival
}
