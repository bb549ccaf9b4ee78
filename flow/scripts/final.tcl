# ==============================================================================
#  final.tcl  Hold ECO on the routed database, fill and hand-off files
# ==============================================================================

source flow/common/session.tcl
source flow/common/corners.tcl
source flow/common/routing.tcl
source flow/$level/final.tcl

read_db $build/5_route.odb
read_corner_views

# The route stage's extraction gives the slack that the ECO starts from.
read_corner_timing $build/5_route.spef
file delete $build/reports/6_0_routed.rpt
report_corners 6_0_routed routed

# ------------------------------------------------------------------------------
#  Clock and slew ECO
# ------------------------------------------------------------------------------

source flow/scripts/slew.tcl

# Where a level asks for it, the clock gates are balanced again on the
# extracted wires (clock_gates.tcl), since routed clock wires can run slower
# than the tree stage's estimate. The nets whose pins change are routed
# again, and the design is extracted anew before the timing ECO.
# The flat unit's port reference, measured on the clock ECO's database and
# the slice's (flat_reference.tcl), for the timing ECO's port budgets.
proc measure_flat_reference {} {
    write_db $::build/6_0_clock.odb
    file delete $::build/flat_reference.txt
    set slice_name [lindex $::hardened_blocks 0]
    set slice_dir build/$slice_name
    exec -ignorestderr env TOP_DB=$::build/6_0_clock.odb TOP_SPEF_SS=$::build/6_0_clock.spef \
        TOP_SPEF_FF=$::build/6_0_clock.spef SLICE_NETLIST=$slice_dir/7_final.v \
        SLICE_SPEF_SS=$slice_dir/7_final.spef SLICE_SPEF_FF=$slice_dir/7_final.spef \
        SLICE_LIB_SS=$slice_dir/${slice_name}_SS.lib SLICE_LIB_FF=$slice_dir/${slice_name}_FF.lib \
        REPORT=$::build/flat_reference.txt \
        openroad -no_splash -exit -threads 1 flow/scripts/flat_reference.tcl >@stdout 2>@stderr
    read_flat_reference
}

proc route_changed {report} {
    global_route -end_incremental -allow_congestion
    return [route_detailed $::build/reports/${report}_drc.rpt]
}


if {[info exists final_balance_gates] && $final_balance_gates} {
    source flow/scripts/clock_gates.tcl
    global_route -start_incremental
    set block [ord::get_db_block]
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [$inst getMaster]
    }
    set clock_nets [balance_clock_gates $clock_port]

    # The clock port drives the tree's first buffers over a long wire, whose
    # slew at SS missed the limit. Where a level asks for it, a buffer at
    # the port drives that wire instead.
    if {[info exists final_root_buffer] && $final_root_buffer ne ""} {
        set box [[[ord::get_db_block] findBTerm $clock_port] getBBox]
        set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                          [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        set port_net [[[[ord::get_db_block] findBTerm $clock_port] getNet] getName]
        insert_buffer -buffer_cell $final_root_buffer -net $port_net -location $location \
            -buffer_name clkbuf_root -net_name clknet_root
        lappend clock_nets $port_net
        puts "final: clock root buffer $final_root_buffer at $location"
    }
    if {[info exists final_far_clock_spread_ps]} {
        source flow/scripts/clock_split.tcl
        lappend clock_nets {*}[split_far_clock_loads $final_far_clock_buffer $final_far_clock_delay \
                                   $final_far_clock_spread_ps]
    }
    if {[info exists final_split_slow_nets] && $final_split_slow_nets} {
        puts "final: [split_slow_nets [cell_name BUFx4] [cell_name BUFx6f]] nets split or drivers sized for slew"
    }
    set nets {}
    foreach name $clock_nets {
        lappend nets [$block findNet $name]
    }
    foreach inst [place_changed $masters] {
        foreach iterm [$inst getITerms] {
            lappend nets [$iterm getNet]
        }
    }
    set clock_nets {}
    foreach net [lsort -unique $nets] {
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend clock_nets [$net getName]
        }
    }
    check_placement -verbose
    foreach name $clock_nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "final: net $name of the clock and slew ECO not found"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "final: [llength $clock_nets] nets rerouted"
    set messages [route_changed 6_0_clock]
    set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $messages] end]
    set file [open $build/reports/6_0_clock.rpt w]
    puts $file [format "%-30s %s" nets_rerouted [llength $clock_nets]]
    puts $file [format "%-30s %s" router_violations $violations]
    close $file
    if {$violations eq "" || $violations > 0} {
        write_db $build/6_0_clock_failed.odb
        error "final: clock ECO left [expr {$violations eq "" ? "no count of" : $violations}] router violations"
    }
    extract_corners $build/6_0_clock.spef

    # Where a level asks for it, the flat unit's port reference is measured
    # on this database and the slice's (flat_reference.tcl), and the timing
    # ECO counts the port budgets from it.
    if {[info exists final_flat_reference] && $final_flat_reference} {
        measure_flat_reference
    }

    # Where a level asks for it, clock buffers at the ends of the unit's
    # clock range take other masters, timed on this extraction and the flat
    # reference's slice ranges (clock_trim.tcl). Their nets are routed and
    # extracted again, and the flat reference measured anew. The trim runs
    # again on that extraction, up to the passes that the level gives, and
    # ends at a pass that swaps nothing.
    set trim_swaps 0
    if {[info exists final_clock_trim] && [llength $final_clock_trim] == 4} {
        if {![info exists final_flat_reference] || !$final_flat_reference} {
            error "final: the clock trim needs the flat reference's slice ranges"
        }
        lassign $final_clock_trim trim_target_ps trim_margin_ps trim_max_swaps trim_passes
        source flow/scripts/clock_trim.tcl
        for {set trim_pass 1} {$trim_pass <= $trim_passes} {incr trim_pass} {
            read_routed_constraints
            set masters {}
            foreach inst [$block getInsts] {
                dict set masters [$inst getName] [$inst getMaster]
            }
            # A master swap drops the wires of the cell's nets through the
            # global router's callbacks, so the trials run before the
            # incremental route starts, and the kept swaps are made again
            # inside it.
            set swaps [trim_clock_spread [trim_slice_ranges $build/flat_reference.txt] \
                           $trim_target_ps $trim_margin_ps $trim_max_swaps]
            foreach {name old new} $swaps {
                replace_cell [get_cells $name] $old
            }
            global_route -start_incremental
            foreach {name old new} $swaps {
                replace_cell [get_cells $name] $new
                puts "final: clock trim pass $trim_pass, $name $old -> $new"
            }
            set pass_swaps [expr {[llength $swaps] / 3}]
            incr trim_swaps $pass_swaps
            if {$pass_swaps == 0} {
                global_route -end_incremental -allow_congestion
                break
            }
            set nets {}
            foreach inst [place_changed $masters] {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && ![$net isSpecial]} {
                        lappend nets $net
                    }
                }
            }
            check_placement -verbose
            foreach net [lsort -unique $nets] {
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
            puts "final: [llength [lsort -unique $nets]] nets of clock trim pass $trim_pass rerouted"
            set messages [route_changed 6_0_trim_$trim_pass]
            set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $messages] end]
            if {$violations eq "" || $violations > 0} {
                write_db $build/6_0_trim_failed.odb
                error "final: clock trim left [expr {$violations eq "" ? "no count of" : $violations}] router violations"
            }
            extract_corners $build/6_0_clock.spef
            measure_flat_reference
        }
        set file [open $build/reports/6_0_clock.rpt a]
        puts $file [format "%-30s %s" clock_trim_swaps $trim_swaps]
        dict for {corner spread} $::clock_trim_spreads {
            puts $file [format "%-30s %.1f" clock_trim_spread_${corner}_ps $spread]
        }
        close $file
    }
    # The clock ECO moved the arrivals, so the reference is picked again.
    read_routed_constraints
    if {[info exists final_removal_modes]} {
        write_db $build/6_0_clock.odb
        set removal_db $build/6_0_clock.odb
        set removal_spef $build/6_0_clock.spef
    }
    report_corners 6_0_clock clock
    puts [exec cat $build/reports/6_0_clock.rpt]
}

# ------------------------------------------------------------------------------
#  Timing ECO
# ------------------------------------------------------------------------------

# Setup and then hold are repaired on the extracted wires, each with a
# margin for the wires that the ECO routes anew and, for hold, for flat
# timing of the unit. Nets that the repair touches are estimated again from
# placement.
set before {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [$inst getMaster]
}

# A level whose global route keeps overflows cannot close an incremental
# global route (GRT-0232). It is routed anew after the repair instead.
if {![info exists final_groute]} {
    set final_groute incremental
}
if {![info exists final_repair_design]} {
    set final_repair_design 0
}

if {![info exists removal_db]} {
    set removal_db $build/5_route.odb
    set removal_spef $build/5_route.spef
}

set after_setup {}
set changed {}
set rerouted 0
set messages "Number of violations = 0"
if {$final_eco} {
    if {$final_groute eq "incremental"} {
        global_route -start_incremental
    }
    if {$final_repair_design} {
        repair_design
    }
    repair_timing -setup -setup_margin $final_setup_margin_ps -repair_tns 100
    foreach inst [[ord::get_db_block] getInsts] {
        dict set after_setup [$inst getName] 1
    }
    release_hold_cells
    repair_timing -hold -hold_margin $final_hold_margin_ps -setup_margin 0
    set_dont_use $::dont_use

    # The resizer repairs hold at data pins only. Where a level names modes
    # for it, a removal check at an asynchronous pin that misses its margin
    # at FF in that mode gets a delay buffer ahead of the pins that miss.
    # The checks are read by removal.tcl in a session of its own, on the
    # database and parasitics from before this repair: its paths start at
    # ports that the flow's mode false-paths, so the hold repair above does
    # not touch them.
    if {[info exists final_removal_modes]} {
        set removal_index 0
        foreach removal_mode $final_removal_modes {
            set output [exec -ignorestderr env LEVEL=$level REMOVAL_DB=$removal_db REMOVAL_SPEF=$removal_spef \
                            REMOVAL_MODE=$removal_mode REMOVAL_MARGIN_PS=$final_removal_margin_ps \
                            openroad -no_splash -exit -threads 1 flow/scripts/removal.tcl 2>@1]
            if {![regexp -line {^removal: (\d+) pins under} $output -> found]} {
                error "final: removal.tcl gave no verdict for $removal_mode:\n$output"
            }
            set removal_loads {}
            foreach {line name slack} [regexp -all -line -inline {^removal: (\S+) (-?[\d.]+)$} $output] {
                puts "final: removal at $name in $removal_mode, $slack ps at FF"
                set pin [get_pins $name]
                dict lappend removal_loads [get_full_name [get_nets -of_objects $pin]] $pin
            }
            dict for {name pins} $removal_loads {
                set x 0.0
                set y 0.0
                foreach pin $pins {
                    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found_xy pin_x pin_y
                    set x [expr {$x + $pin_x / double([llength $pins])}]
                    set y [expr {$y + $pin_y / double([llength $pins])}]
                }
                set location [list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]]
                insert_buffer -buffer_cell $final_removal_cell -net [get_nets $name] -load_pins $pins \
                    -location $location -buffer_name removal_delay_$removal_index \
                    -net_name removal_delay_net_$removal_index
                puts "final: [llength $pins] removal pins of $name behind removal_delay_$removal_index"
                incr removal_index
            }
        }
    }

    set changed [place_changed $before]
    puts "final: [llength $changed] cells added or resized by the ECO"
    check_placement -verbose

    # Nets on changed cells lose their old wires and are routed again. The
    # router's incremental pass routes the whole block again, so it runs only
    # when the repair changed something.
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr rerouted
            }
        }
    }
    puts "final: $rerouted nets rerouted"
    if {$final_groute eq "incremental"} {
        set messages [route_changed 6_final]
    } else {
        # Routed around the old wires, the top's ECO nets overflowed 1,034
        # times at the spine's south edge, and the detailed router stalled at
        # 834 markers there. Every wire goes, and the design is routed as on a
        # fresh database.
        foreach net [[ord::get_db_block] getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
        set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
        global_route -congestion_iterations $final_congestion_iterations -allow_congestion -verbose
        set messages [route_detailed $build/reports/6_final_drc.rpt]
    }

    write_db $build/6_1_eco.odb
}
report_stage 6_final

# The ECO's counts go to the stage's report once the route is clean.
set setup_count 0
set hold_count 0
set hold_area 0.0
foreach inst $changed {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        continue
    }
    if {[dict exists $after_setup $name]} {
        incr setup_count
        continue
    }
    set master [$inst getMaster]
    incr hold_count
    set hold_area [expr {$hold_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set eco_counts [list eco_setup_new_cells $setup_count eco_hold_buffers $hold_count \
                    eco_hold_buffer_area_um2 [format %.1f $hold_area] eco_rerouted_nets $rerouted]

# A route can stall at markers that no further iteration in the same session
# clears: the top's full route stalled at 210 markers at the spine's south
# edge from its fifth iteration on, and two rounds on their nets in this
# session left all 210, where one round in a new session on the written
# database cleared them. The database and the counts are written, and
# markers.tcl routes the markers' nets and finishes the stage in a session of
# its own.
set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $messages] end]
if {$violations eq ""} {
    error "final: the router gave no count of violations"
}
file delete $build/6_1_markers.rpt
if {$violations > 0} {
    set file [open $build/6_1_markers.rpt w]
    puts $file [format "%-30s %s" router_violations $violations]
    foreach {key value} $eco_counts {
        puts $file [format "%-30s %s" $key $value]
    }
    close $file
    puts "final: $violations router markers left, routed again by markers.tcl in a new session"
    exit
}

source flow/scripts/finish.tcl
