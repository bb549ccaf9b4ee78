# ==============================================================================
#  clock_trim.tcl  Clock buffer masters chosen on the extracted wires for the
#                  unit's clock spread
# ==============================================================================
#
# The unit's clock spread is set by a few of the top's clock buffers at its
# ends. On the first 1.1 build the latest registers were the 21 behind two
# leaves of the crossbar's first slot gate, on a buffer whose net runs
# 110 um (569.5 ps at SS against the slices' latest, 553.6 ps), and the
# earliest the 28 behind the lane intake's far buffer, whose BUFx2 delay
# brought them 26 ps ahead of the lane register's mean (460 ps), and one
# free register on a tree-level buffer (454.5 ps). Swapping a buffer's
# master keeps its nets and their extracted wires, so the arrivals after a
# swap are timed exactly: on that build, the far buffer's delay cell as an
# HB1xp67 brought its registers to 488.9 ps against a lane mean of 487.9.
#
# The trim runs in the finish stage on the clock ECO's extraction. Each
# round takes the top register at each end of the unit's range, at the
# corner whose spread is the larger, tries other masters for the three
# buffers above it (faster ones at the late end, slower ones at the early
# end, delay cells for a buffer that drives one buffer), and keeps the swap
# that narrows the larger of the SS and FF spreads most. The slices'
# registers count by their range in flat timing, which the finish stage's
# flat reference sessions measure: the slice's timing view gave a range
# 20 to 24 ps earlier than flat timing on that build, since it leaves out
# the slow slew that the trunk brings to the slice's clock pin.

# Late arrival in ps of each pin at each corner: {corner {pin ps}}
proc trim_arrivals {pins} {
    sta::worst_slack_cmd max
    set found {}
    foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        dict for {key seconds} [::clock_arrival::edges $vertex rise max] {
            lassign $key clock corner edge
            if {$edge eq "rise"} {
                dict set found $corner $pin [expr {$seconds * 1e12}]
            }
        }
    }
    return $found
}

# The slices' register range at each corner from the finish stage's flat
# reference report (flat_reference.tcl): {corner {low high}}, in ps
proc trim_slice_ranges {report} {
    set file [open $report]
    set text [read $file]
    close $file
    set ranges {}
    foreach corner $::timing_corners {
        if {![regexp -line "^${corner}_slice_low_ps\\s+(-?\[\\d.\]+)\$" $text -> low]
            || ![regexp -line "^${corner}_slice_high_ps\\s+(-?\[\\d.\]+)\$" $text -> high]} {
            error "clock_trim: no slice register range at $corner in $report"
        }
        dict set ranges $corner [list $low $high]
        puts [format "clock_trim: slices' registers %.1f to %.1f ps at %s in flat timing" $low $high $corner]
    }
    return $ranges
}

# Buffers up the clock path from a register clock pin, nearest first
proc trim_drivers {pin depth} {
    set found {}
    set current $pin
    for {set level 0} {$level < $depth} {incr level} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $current] -filter "direction==output"]
        if {$driver eq ""} {
            break
        }
        set cell [get_cells -of_objects $driver]
        if {![string match BUF* [get_property $cell ref_name]] && ![string match HB* [get_property $cell ref_name]]} {
            break
        }
        lappend found $cell
        set current [get_pins -of_objects $cell -filter "direction==input"]
    }
    return $found
}

# Masters to try for a buffer: faster or slower ones of the clock tree's
# sizes and flavours, and delay cells where it drives a single buffer.
proc trim_masters {cell side} {
    set master [get_property $cell ref_name]
    if {![regexp {^(BUFx\d+f?|HB\dxp67)_ASAP7_75t_(L|SL|R)$} $master -> size flavour]} {
        return {}
    }
    set sizes {BUFx4 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
    set delay_sizes {BUFx2 BUFx3 BUFx4 HB1xp67 HB2xp67 HB3xp67 HB4xp67}
    set output [get_pins -of_objects $cell -filter "direction==output"]
    set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"]
    set single [expr {[llength $loads] == 1
                      && [string match BUF* [get_property [get_cells -of_objects $loads] ref_name]]}]
    set found {}
    if {$side eq "late"} {
        set index [lsearch $sizes $size]
        if {$index < 0} {
            set index 0
        }
        foreach bigger [lrange $sizes $index end] {
            foreach faster {L SL} {
                lappend found ${bigger}_ASAP7_75t_$faster
            }
        }
    } elseif {$single} {
        foreach delay $delay_sizes {
            foreach slower {L R} {
                lappend found ${delay}_ASAP7_75t_$slower
            }
        }
    } else {
        # A buffer that drives registers keeps its size, since a smaller one
        # loses slew at its loads, and may take the slower flavour.
        lappend found ${size}_ASAP7_75t_R
    }
    set masters {}
    foreach name [lsort -unique $found] {
        if {$name ne $master && [llength [get_lib_cells -quiet */$name]] > 0} {
            lappend masters $name
        }
    }
    return $masters
}

# Registers whose arrival a swap of the cell can change: those below the net
# that drives its input
proc trim_affected {cell} {
    set input [get_pins -of_objects $cell -filter "direction==input"]
    return [register_clock_pins [get_nets -of_objects $input]]
}

proc trim_spread {arrivals slice_ranges corner} {
    set values [dict values [dict get $arrivals $corner]]
    lassign [dict get $slice_ranges $corner] slice_low slice_high
    set low [expr {min([tcl::mathfunc::min {*}$values], $slice_low)}]
    set high [expr {max([tcl::mathfunc::max {*}$values], $slice_high)}]
    return [expr {$high - $low}]
}

proc trim_cost {arrivals slice_ranges} {
    set worst 0.0
    foreach corner $::timing_corners {
        set worst [expr {max($worst, [trim_spread $arrivals $slice_ranges $corner])}]
    }
    return $worst
}

# Swaps masters until the larger spread is at most target less margin, or no
# swap narrows it by 0.5 ps. Returns the swaps kept, as a list of cell name,
# old master and new master, and leaves them made.
proc trim_clock_spread {slice_ranges target_ps margin_ps max_swaps} {
    set top_pins {}
    foreach pin [all_registers -clock_pins] {
        if {[clock_cell_kind [get_cells -of_objects $pin]] eq "register"} {
            lappend top_pins $pin
        }
    }

    set arrivals [trim_arrivals $top_pins]
    set cost [trim_cost $arrivals $slice_ranges]
    set start $cost
    set swapped {}
    for {set round 0} {$round < $max_swaps && $cost > $target_ps - $margin_ps} {incr round} {
        # The corner with the larger spread, and its top registers at each end
        set worst_corner ""
        set worst -1.0
        foreach corner $::timing_corners {
            set spread [trim_spread $arrivals $slice_ranges $corner]
            if {$spread > $worst} {
                set worst $spread
                set worst_corner $corner
            }
        }
        set ranked [lsort -real -stride 2 -index 1 [dict get $arrivals $worst_corner]]
        set ends [list early [lindex $ranked 0] late [lindex $ranked end-1]]

        set best_cost $cost
        set best {}
        set tried {}
        foreach {side pin} $ends {
            foreach cell [trim_drivers $pin 3] {
                set name [get_full_name $cell]
                set original [get_property $cell ref_name]
                set affected [trim_affected $cell]
                foreach master [trim_masters $cell $side] {
                    if {[dict exists $tried $name,$master]} {
                        continue
                    }
                    dict set tried $name,$master 1
                    replace_cell $cell $master
                    set trial $arrivals
                    dict for {corner values} [trim_arrivals $affected] {
                        dict for {affected_pin value} $values {
                            dict set trial $corner $affected_pin $value
                        }
                    }
                    set trial_cost [trim_cost $trial $slice_ranges]
                    replace_cell $cell $original
                    if {$trial_cost < $best_cost - 0.5} {
                        set best_cost $trial_cost
                        set best [list $cell $name $original $master $trial]
                    }
                }
            }
        }
        if {$best eq ""} {
            puts [format "clock_trim: no swap narrows the spread of %.1f ps at %s" $worst $worst_corner]
            break
        }
        lassign $best cell name original master arrivals
        replace_cell $cell $master
        if {[dict exists $swapped $name]} {
            dict set swapped $name [list [lindex [dict get $swapped $name] 0] $master]
        } else {
            dict set swapped $name [list $original $master]
        }
        puts [format "clock_trim: %s %s -> %s, spread %.1f -> %.1f ps" $name $original $master $cost $best_cost]
        set cost $best_cost
    }
    set ::clock_trim_spreads {}
    foreach corner $::timing_corners {
        set spread [trim_spread $arrivals $slice_ranges $corner]
        dict set ::clock_trim_spreads $corner $spread
        puts [format "clock_trim: spread at %s %.1f ps" $corner $spread]
    }
    puts [format "clock_trim: %d cells swapped, the larger spread %.1f -> %.1f ps" [dict size $swapped] $start $cost]
    set kept {}
    dict for {name masters} $swapped {
        lappend kept $name {*}$masters
    }
    return $kept
}
