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
        set late [expr {[mean_arrival [register_clock_pins $gated_net]] - $free_mean}]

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
        puts [format "cts: %s registers %+.1f ps from the free mean" [get_full_name $gate] $late]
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
