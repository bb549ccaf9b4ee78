# ==============================================================================
#  clock_gates.tcl  Moving clock gates up the tree to balance gated branches
# ==============================================================================
#
# The tree builder balances a clock gate as a sink of its own, without the
# tree behind it, so the registers behind the large gates of the top came
# 40 to 90 ps after the free registers, and their inputs needed hold
# buffers. Each gate takes its clock from the buffer further up the tree
# that brings its registers nearest to the free registers' mean arrival.
# Buffers left without loads are removed. The tree stage runs this on the
# placement estimate, and the finish stage again on the extracted wires.

proc clock_cell_kind {cell} {
    set master [get_property $cell ref_name]
    if {[string match BUF* $master]} {
        return buffer
    }
    if {[string match ICG* $master]} {
        return gate
    }
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        return macro
    }
    return register
}

# Register clock pins below a net, through buffers only
proc register_clock_pins {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set next {}
        foreach current $nets {
            foreach pin [get_pins -quiet -of_objects $current -filter "direction==input"] {
                set cell [get_cells -of_objects $pin]
                switch [clock_cell_kind $cell] {
                    buffer {
                        lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
                    }
                    register {
                        lappend found $pin
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / max(1, [llength $pins])}]
}

# Registers behind a gate named in clock_gate_offsets aim at the free
# registers' mean plus that offset, in ps.
proc gate_offset {gate} {
    if {[info exists ::clock_gate_offsets] && [dict exists $::clock_gate_offsets [get_full_name $gate]]} {
        return [dict get $::clock_gate_offsets [get_full_name $gate]]
    }
    return 0.0
}

# Moves the gates and returns the names of the nets whose pins changed, so
# that a routed design can route them again.
proc balance_clock_gates {clock_port} {
    set root_net [get_nets [[[[ord::get_db_block] findBTerm $clock_port] getNet] getName]]
    set free_mean [mean_arrival [register_clock_pins $root_net]]
    set moves {}
    foreach gate [get_cells -hierarchical -filter "ref_name=~ICG*"] {
        set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name==CLK"]
        set gated_net [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name==GCLK"]]
        set arrival [get_property $clock_pin arrival_max_rise]
        set late [expr {[mean_arrival [register_clock_pins $gated_net]] - $free_mean - [gate_offset $gate]}]

        # Inputs of the buffers up the tree, with the arrival that each gives
        set best_net ""
        set best_error [expr {abs($late)}]
        set net [get_nets -of_objects $clock_pin]
        for {set hop 1} {$hop <= 4} {incr hop} {
            set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
            if {$driver eq "" || [clock_cell_kind [get_cells -of_objects $driver]] ne "buffer"} {
                break
            }
            set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]
            set net [get_nets -of_objects $input]
            set residual [expr {$late - ($arrival - [get_property $input arrival_max_rise])}]
            if {abs($residual) < $best_error} {
                set best_error [expr {abs($residual)}]
                set best_residual $residual
                set best_net $net
                set best_hops $hop
            }
        }
        puts [format "cts: %s registers %+.1f ps from their aim" [get_full_name $gate] $late]
        if {$best_net ne ""} {
            lappend moves [sta::sta_to_db_pin $clock_pin] [sta::sta_to_db_net $best_net]
            puts [format "cts: %s up %d buffers, %+.1f ps expected" [get_full_name $gate] $best_hops $best_residual]
        }
    }
    set touched {}
    foreach {iterm net} $moves {
        lappend touched [[$iterm getNet] getName] [$net getName]
        $iterm disconnect
        $iterm connect $net
    }

    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL" || [llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0} {
                continue
            }
            set input [[$inst findITerm A] getNet]
            if {$input ne "NULL"} {
                lappend touched [$input getName]
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
        }
    }
    puts [format "cts: free registers at %.1f ps, moved %d gates" $free_mean [expr {[llength $moves] / 2}]]

    # Names of removed nets are dropped
    set block [ord::get_db_block]
    set nets {}
    foreach name [lsort -unique $touched] {
        if {[$block findNet $name] ne "NULL"} {
            lappend nets $name
        }
    }
    return $nets
}

# ------------------------------------------------------------------------------
#  Delay ahead of early gates
# ------------------------------------------------------------------------------

# Buffers made in the database, since insert_buffer stops in the tree stage
# with EST-0104
proc add_clock_buffer {name master x y feed loads} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block clknet_[string range $name 7 end]]
    $net setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc remove_clock_buffer {buffer} {
    set feed [[$buffer findITerm A] getNet]
    set net [[$buffer findITerm Y] getNet]
    foreach iterm [input_loads $net] {
        $iterm disconnect
        $iterm connect $feed
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
}

# A gate whose registers come early takes delay buffers ahead of its clock
# pin until they are within the tolerance of the free registers' mean. A
# buffer that overshoots by more than it gained is taken out again.
proc delay_early_gates {clock_port buffer_cell tolerance_ps} {
    set root_net [get_nets [[[[ord::get_db_block] findBTerm $clock_port] getNet] getName]]
    set free_mean [mean_arrival [register_clock_pins $root_net]]
    set index 0
    foreach gate [get_cells -hierarchical -filter "ref_name=~ICG*"] {
        set gated_net [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name==GCLK"]]
        set pins [register_clock_pins $gated_net]
        set offset [gate_offset $gate]
        set late [expr {[mean_arrival $pins] - $free_mean - $offset}]
        set clock_pin [sta::sta_to_db_pin [get_pins -of_objects $gate -filter "lib_pin_name==CLK"]]
        set added 0
        while {$late < -$tolerance_ps && $added < 4} {
            lassign [$clock_pin getAvgXY] found x y
            set buffer [add_clock_buffer clkbuf_gate_delay_$index $buffer_cell [ord::dbu_to_microns $x] \
                [ord::dbu_to_microns $y] [$clock_pin getNet] [list $clock_pin]]
            incr index
            incr added
            estimate_parasitics -placement
            set before $late
            set late [expr {[mean_arrival $pins] - $free_mean - $offset}]
            if {$late > 0 && $late > -$before} {
                remove_clock_buffer $buffer
                estimate_parasitics -placement
                set late $before
                incr added -1
                break
            }
        }
        if {$added > 0} {
            puts [format "cts: %s behind %d delay buffers, registers %+.1f ps from their aim" \
                [get_full_name $gate] $added $late]
        }
    }
}

# ------------------------------------------------------------------------------
#  Macro clock buffers
# ------------------------------------------------------------------------------

# Each macro's clock buffer takes its feed from the net up the tree that
# brings the macro's clock pins nearest to the registers' mean arrival.
# Returns the names of the nets whose pins changed. With report only, the
# buffers stay where they are.
proc balance_macro_buffers {buffers {report_only 0}} {
    set registers {}
    foreach pin [all_registers -clock_pins] {
        if {[clock_cell_kind [get_cells -of_objects $pin]] ne "macro"} {
            lappend registers $pin
        }
    }
    set register_mean [mean_arrival $registers]
    set moves {}
    foreach buffer $buffers {
        set cell [get_cells $buffer]
        set input [get_pins -of_objects $cell -filter "direction==input"]
        set output [get_pins -of_objects $cell -filter "direction==output"]
        set macro_pins [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"]
        set late [expr {[mean_arrival $macro_pins] - $register_mean}]
        set arrival [get_property $input arrival_max_rise]

        set best_net ""
        set best_error [expr {abs($late)}]
        set net [get_nets -of_objects $input]
        for {set hop 1} {$hop <= 4} {incr hop} {
            set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
            if {$driver eq "" || [clock_cell_kind [get_cells -of_objects $driver]] ne "buffer"} {
                break
            }
            set driver_input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]
            set net [get_nets -of_objects $driver_input]
            set residual [expr {$late - ($arrival - [get_property $driver_input arrival_max_rise])}]
            if {abs($residual) < $best_error} {
                set best_error [expr {abs($residual)}]
                set best_residual $residual
                set best_net $net
                set best_hops $hop
            }
        }
        puts [format "cts: %s macro pins %+.1f ps from the registers' mean" $buffer $late]
        if {$best_net ne "" && !$report_only} {
            lappend moves [sta::sta_to_db_pin $input] [sta::sta_to_db_net $best_net]
            puts [format "cts: %s up %d buffers, %+.1f ps expected" $buffer $best_hops $best_residual]
        }
    }
    set touched {}
    foreach {iterm net} $moves {
        lappend touched [[$iterm getNet] getName] [$net getName]
        $iterm disconnect
        $iterm connect $net
    }
    return [lsort -unique $touched]
}
