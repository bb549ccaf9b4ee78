# ==============================================================================
#  slew.tcl  Slew repair on extracted wires
# ==============================================================================

# The resizer judges a net's slew on its own estimate of the wire, which for
# long routed nets on the resistive lower metals reads well under the
# extracted slew. Where a level asks for it, each net with a load over its
# slew limit on the extracted wires gets a buffer at the centre of those
# loads, which drives them. A net whose loads all miss, or whose load is a
# port, is buffered whole there. A buffer whose own slew misses is sized up,
# and any other such driver gets a buffer beside it. This runs with the
# clock ECO, so that the timing ECO sees the new nets extracted.
proc slow_loads {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set loads {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin ne "" && [llength [get_property $pin clocks]] > 0} {
            # The clock tree is the clock ECO's
            continue
        } elseif {$pin ne "" && [get_property $pin direction] eq "output"} {
            dict lappend loads "" [list $pin 0 0]
            continue
        } elseif {$pin ne "" && [get_property $pin direction] eq "input"} {
            set net [get_nets -of_objects $pin]
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        } elseif {$pin eq "" && [get_ports -quiet $name] ne ""} {
            set port [get_ports $name]
            if {[get_property $port direction] ne "output"} {
                continue
            }
            set bterm [[ord::get_db_block] findBTerm $name]
            set net [get_nets [[$bterm getNet] getName]]
            set box [$bterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set pin $port
        } else {
            continue
        }
        dict lappend loads [get_full_name $net] [list $pin $x $y]
    }
    return $loads
}

proc split_slow_nets {buffer_cell strong_buffer_cell} {
    set index 0
    set loads [slow_loads]
    set handled {}
    if {[dict exists $loads ""]} {
        # A driver whose own slew misses: a buffer is sized up in place, and
        # any other driver gets a buffer beside it that drives its net.
        foreach load [dict get $loads ""] {
            set pin [lindex $load 0]
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            set net [get_nets -of_objects $pin]
            lappend handled [get_full_name $net]
            if {[string match BUF* $master]} {
                if {$master ne $strong_buffer_cell} {
                    replace_cell $cell $strong_buffer_cell
                    puts "final: [get_full_name $cell] $master sized up to $strong_buffer_cell"
                    incr index
                }
                continue
            }
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            insert_buffer -buffer_cell $buffer_cell -net $net -location $location \
                -buffer_name slew_split_$index -net_name slew_split_net_$index
            puts "final: [get_full_name $net] driven through slew_split_$index beside [get_full_name $pin]"
            incr index
        }
        dict unset loads ""
    }
    dict for {name net_loads} $loads {
        if {$name in $handled} {
            continue
        }
        set net [get_nets $name]
        set pins {}
        set x 0.0
        set y 0.0
        set whole 0
        foreach load $net_loads {
            lassign $load pin load_x load_y
            if {[get_ports -quiet [get_full_name $pin]] ne ""} {
                set whole 1
            }
            lappend pins $pin
            set x [expr {$x + $load_x / double([llength $net_loads])}]
            set y [expr {$y + $load_y / double([llength $net_loads])}]
        }
        set all [get_pins -of_objects $net -filter "direction==input"]
        if {[llength $pins] >= [llength $all]} {
            set whole 1
        }
        set location [list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]]
        # An input port's driving cell sees all of the wire up to the new
        # buffer, so on a net that a port drives the buffer stands at the
        # port, as buffer_ports puts it, and drives the loads that miss.
        foreach bterm [[[ord::get_db_block] findNet $name] getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set box [$bterm getBBox]
                set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                                  [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
            }
        }
        set options [list -buffer_cell $buffer_cell -net $net -location $location \
                         -buffer_name slew_split_$index -net_name slew_split_net_$index]
        if {!$whole} {
            lappend options -load_pins $pins
        }
        insert_buffer {*}$options
        puts [format "final: %s split, %d of %d loads on slew_split_%d at %s" $name [llength $net_loads] \
            [llength $all] $index $location]
        incr index
    }
    return $index
}
