# ==============================================================================
#  eco.tcl  hcu routed ECO settings
# ==============================================================================

# Sign-off found hold at FF 2.8 ps short on 57 inputs of the lane register
# and the first color station, and 15 pins over the slew limit at SS on long
# nets of placement buffers, after the finish and swap stages. Slew is
# repaired at SS first, then hold at FF in func mode with 3 ps of margin for
# the new wires.
set eco_corners        {slew SS hold FF}
set eco_mode           func
set eco_hold_margin_ps 3
# Iterations of the global router where the ECO routes the whole design
# again, as in the routing stage
set eco_congestion_iterations 50
set eco_detour_limit 2.0

# ------------------------------------------------------------------------------
#  Port nets routed far round
# ------------------------------------------------------------------------------

# Length of a net's routed wire in microns, the segments of its paths
# summed from the wire's encoding (dbWire's own length is not readable
# from Tcl), against the half perimeter of its pins.
proc wire_detour {net} {
    set length 0
    if {![info exists ::wire_decoder]} {
        set ::wire_decoder [odb::new_dbWireDecoder]
    }
    set decoder $::wire_decoder
    $decoder begin [$net getWire]
    set last {}
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [expr {$op == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
            if {$last ne {}} {
                incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        } elseif {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                              $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set last {}
        }
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    if {[llength $xs] < 2} {
        return [list 0 0]
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    return [list [expr {$length / $dbu}] [expr {$span / $dbu}]]
}

# Length of a net's global route guides in microns, each guide counted
# along its layer's direction.
proc guide_length {net} {
    set length 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[[$guide getLayer] getDirection] eq "HORIZONTAL"} {
            incr length [$box dx]
        } else {
            incr length [$box dy]
        }
    }
    return [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The incremental global route can send a rerouted net far round: on the
# second 1.1 build the slew step's routes took the new net of the west scan
# port scan_in[34], 95 um from its split buffer, north over the slice to
# 199 um and back (277 um of wire; 473 ps at the buffer at SS against 320).
# Its guides came out so from every global route made in a session that had
# routed incrementally, and from an incremental route of the routed design
# in a new session, while a first, full global route of a new session gave
# that net one straight M6 guide. A port's driving cell sees all of that
# wire. So each step's session of this level starts by finding the two-pin
# nets of a port whose wire exceeds eco_detour_limit times their pins'
# half perimeter plus 10 um. The wire is measured, not the guides, since
# the slew step's database comes from a DEF, which has none. Those nets
# lose their wires, the design is routed globally anew before any
# incremental route (eco_global_route), and the detailed router routes
# them, the other nets keeping their wires. Returns how many.
proc repair_port_detours {} {
    set detoured {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [llength [$net getBTerms]] == 0 || [$net getWire] eq "NULL"} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
            continue
        }
        lassign [wire_detour $net] length span
        if {$length > $::eco_detour_limit * $span + 10.0} {
            puts [format "eco: %s wire %.1f um over a span of %.1f um" [$net getName] $length $span]
            lappend detoured $net
        }
    }
    if {[llength $detoured] == 0} {
        return 0
    }
    foreach net $detoured {
        odb::dbWire_destroy [$net getWire]
    }
    eco_global_route
    foreach net $detoured {
        puts [format "eco: %s guides %.1f um from a new global route" \
                  [$net getName] [guide_length $net]]
    }
    set violations [route_eco 7_eco_${::step}_detour]
    if {$violations eq "" || $violations > 0} {
        write_db $::build/7_eco_failed.odb
        error "eco: the route of the detoured port nets left [expr {$violations eq "" ? "no count of" : $violations}] violations"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::build/7_final.spef
    read_spef $::build/7_final.spef
    return [llength $detoured]
}
