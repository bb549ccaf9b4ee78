# ==============================================================================
#  routing.tcl  Legalisation and detailed routing on a routed database
# ==============================================================================

# Cells that are new or have another master since the snapshot are
# legalised, the others stay where they are. Returns the changed cells.
proc place_changed {before} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [$inst getMaster]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        } else {
            lappend changed $inst
        }
    }
    detailed_placement
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    return $changed
}

# The cell of a pin that the router names, its name as the router writes
# it (escaped brackets) or as the database holds it.
proc pin_instance {pin} {
    set name [file dirname $pin]
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
        error "route: instance $name of the router's pin $pin not found"
    }
    return $inst
}

# Shifts a cell by the given number of sites and legalises it among the
# others, which stay where they are, with as many free sites on either
# side. Returns its location before.
proc shift_instance {inst sites} {
    set others {}
    foreach other [[ord::get_db_block] getInsts] {
        if {$other ne $inst} {
            dict set others [$other getName] [$other getMaster]
        }
    }
    set_placement_padding -instances [sta::find_instance [$inst getName]] -left $sites -right $sites
    set origin [$inst getLocation]
    set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
    lassign $origin x y
    $inst setLocation [expr {$x + $sites * $site_width}] $y
    place_changed $others
    return $origin
}

# The detailed router can stop with DRT-1231 on a pin without an access
# point, after a repair that legalised new cells beside it. The top's timing
# ECO stopped so on a crossbar register's SI pin, in the second iteration of
# a route from a fresh global route, and its routed ECO on a register's SE
# pin beside a split buffer. The pin's cell is shifted by a site more at
# each attempt and legalised again among the others, which stay where they
# are, with as many free sites on either side. Its nets lose their wires,
# and the router starts again, up to five times. Returns the router's
# messages.
proc route_detailed {drc_report} {
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $drc_report \
            -drc_report_iter_step 5 -verbose 1} error]
        set messages [utl::teeStringEnd]
        if {!$failed} {
            return $messages
        }
        if {$attempt == 5 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $messages -> pin]} {
            error $error
        }
        set inst [pin_instance $pin]
        global_route -start_incremental
        set origin [shift_instance $inst $attempt]
        check_placement -verbose
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental -allow_congestion
        puts "route: [$inst getName] moved from $origin to [$inst getLocation] for the access of $pin"
    }
}

# The nets that the router's markers name lose their wires and are routed
# again, up to the given rounds or until no marker is left. Appends each
# round's count to the named list and returns the last route's messages.
proc route_markers {drc_report count rounds counts_var} {
    upvar $counts_var counts
    set messages ""
    for {set round 1} {$round <= $rounds} {incr round} {
        set names [lsort -unique [regexp -all -inline {net:\S+} [exec cat $drc_report]]]
        if {[llength $names] == 0} {
            error "markers: no net named in $drc_report for its $count markers"
        }
        global_route -start_incremental
        set rerouted 0
        foreach name $names {
            set net [[ord::get_db_block] findNet [string range $name 4 end]]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr rerouted
            }
        }
        global_route -end_incremental -allow_congestion
        puts "markers: round $round, $count markers, $rerouted of their nets routed again"
        set messages [route_detailed $drc_report]
        set count [lindex [regexp -all -inline {Number of violations = (\d+)} $messages] end]
        if {$count eq ""} {
            error "markers: the router gave no count of violations in round $round"
        }
        lappend counts $count
        if {$count == 0} {
            break
        }
    }
    return $messages
}

# Parasitics of the routed design, read at each corner loaded.
proc extract_corners {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner $::timing_corners {
        read_spef -corner $corner $spef
    }
}
