# ==============================================================================
#  eco.tcl  Hold ECO on the final database, one corner loaded
# ==============================================================================

source flow/common/session.tcl
source flow/common/routing.tcl
source flow/$level/final.tcl
source flow/$level/eco.tcl
source flow/scripts/slew.tcl

# Two steps, each in a session of its own: slew is repaired at SS and hold at
# FF. The SDC takes its port reference from the register nearest the mean
# clock arrival when it is read, so the parasitics are read first, and one
# corner is loaded, as in sign-off. Read before the parasitics, the
# reference came 13 ps early at FF and input hold read 10 ps too pessimistic.
set step $::env(ECO_STEP)
set eco_corner [dict get $eco_corners $step]
read_db $build/7_final.odb
read_timing_views $eco_corner
read_spef $build/7_final.spef
set ::clock_tree_built 1
read_constraints $eco_mode
set_wire_rc -clock -layer M5

proc report_step {label} {
    if {$::step eq "slew"} {
        set misses [llength [dict keys [slow_loads]]]
        set worst 0.0
    } else {
        set worst [expr {[sta::worst_slack_cmd min] * 1e12}]
        set misses 0
        foreach end [find_timing_paths -path_delay min -slack_max [sta::time_sta_ui [expr {$::eco_hold_margin_ps * 1e-12}]] \
                -group_path_count 100000 -endpoint_path_count 1] {
            incr misses
        }
    }
    set file [open $::build/reports/7_eco.rpt a]
    puts $file [format "%-30s %.1f" hold_wns_${label}_ps $worst]
    puts $file [format "%-30s %d" ${::step}_misses_${label} $misses]
    close $file
    puts [format "eco: %s %s, hold %.1f ps at %s, %d misses" $::step $label $worst $::eco_corner $misses]
    return $misses
}

# Signal nets with two pins or more and no wire
proc unrouted_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
            lappend nets $net
        }
    }
    return $nets
}

# routing.tcl recovers from DRT-1231 (a pin without an access point) by
# moving the pin's cell and routing again incrementally. On the second 1.1
# build the slew step's third route stopped so, on
# u_crossbar.upd_inc[226]_reg/SI, after the detailed router had taken the
# wires of the whole design off the database: the incremental route that
# followed routed the 267 nets with new guides alone (661 um of wire) and
# left 27,994 nets open. In this stage a route that stops with DRT-1231 is
# followed by a full route instead: the pin's cell moves as in
# routing.tcl, every signal wire goes, and the design is routed globally
# anew before the detailed router runs on all of it. Returns the router's
# messages.
proc eco_route_detailed {drc_report} {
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
        set name [file dirname $pin]
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
            set inst [[ord::get_db_block] findInst [string map {\\ {}} $name]]
        }
        if {$inst eq "NULL"} {
            error "eco: instance $name of the router's pin $pin not found"
        }
        set others {}
        foreach other [[ord::get_db_block] getInsts] {
            if {$other ne $inst} {
                dict set others [$other getName] [$other getMaster]
            }
        }
        set_placement_padding -instances [sta::find_instance [$inst getName]] -left $attempt -right $attempt
        set origin [$inst getLocation]
        set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
        lassign $origin x y
        $inst setLocation [expr {$x + $attempt * $site_width}] $y
        place_changed $others
        check_placement -verbose
        set open [llength [unrouted_nets]]
        foreach net [[ord::get_db_block] getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -congestion_iterations $::eco_congestion_iterations -allow_congestion
        puts "eco: [$inst getName] moved from $origin to [$inst getLocation] for the access of $pin,\
              $open nets had no wire; every signal wire routed again from a new global route"
    }
}

# The router counts no open net as a violation. On the repeatable top, the
# slew step split net6332 with insert_buffer on a single load pin
# (RSZ-0069), and the incremental route then left that net without any
# wire or guide while the router reported no violation; sign-off found it
# open. Taking a pin off the net and putting it back gave it no guide
# either. A net left so is replaced by a new net of the same name with the
# same pins, which the incremental global route routes, and the router
# runs again, up to twice. On the first build of release 1.1 the slew
# step's second route left the clock port's net so, from the port to the
# root buffer beside it, and a port's net is replaced with its port.
proc route_eco {report} {
    set messages [eco_route_detailed $::build/reports/$report.drc.rpt]
    for {set round 1} {[llength [set open [unrouted_nets]]] > 0} {incr round} {
        if {$round > 2} {
            error "eco: [llength $open] nets left without wires: [lmap net $open {$net getName}]"
        }
        global_route -start_incremental
        foreach net $open {
            set name [$net getName]
            puts "eco: $name left without wires, replaced and routed again"
            set fresh [odb::dbNet_create [ord::get_db_block] ${name}_unrouted]
            $fresh setSigType [$net getSigType]
            foreach iterm [$net getITerms] {
                $iterm disconnect
                $iterm connect $fresh
            }
            foreach bterm [$net getBTerms] {
                $bterm connect $fresh
            }
            odb::dbNet_destroy $net
            $fresh rename $name
        }
        global_route -end_incremental -allow_congestion
        set messages [eco_route_detailed $::build/reports/${report}_open_$round.drc.rpt]
        file copy -force $::build/reports/${report}_open_$round.drc.rpt $::build/reports/$report.drc.rpt
    }
    file copy -force $::build/reports/$report.drc.rpt $::build/reports/7_eco.drc.rpt
    return [lindex [regexp -all -inline {Number of violations = (\d+)} $messages] end]
}

# The step's database comes from the swapped DEF (slew) or from the slew
# step's database (hold). A DEF carries no route guides, so before this
# proc the nets that no incremental route touched had wires and no guides;
# when the detailed router tore such a net up to clear a marker it had
# nothing to route it in. On the first build of commit b43e95a the top's
# slew step, with 10 new cells, went from 474 markers to 4, then to 409
# as its later iterations widened, and stopped with DRT-1231 on an untouched
# register pin in the crossbar. So the first route of each step's session
# is a full global route, which leaves the wires as they are and gives
# every net guides; the incremental routes of the step follow it, as in
# the trial of the port-detour repair, which routed clean after one.
set eco_guided 0
proc eco_global_route {} {
    if {$::eco_guided} {
        return
    }
    set_routing_layers -signal $::min_layer-$::max_layer -clock $::clock_min_layer-$::max_layer
    set_global_routing_layer_adjustment $::min_layer-$::max_layer 0.25
    global_route -congestion_iterations $::eco_congestion_iterations -allow_congestion
    set ::eco_guided 1
    puts "eco: every net guided by a full global route of this session"
}

if {$step eq "slew"} {
    file delete $build/reports/7_eco.rpt
}
# A level's settings may define repair_port_detours, which routes again
# the nets that its routes sent far round; it returns how many.
set detoured [expr {[llength [info procs repair_port_detours]] ? [repair_port_detours] : 0}]
set misses [report_step before]

# ------------------------------------------------------------------------------
#  Repair
# ------------------------------------------------------------------------------

set before {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [$inst getMaster]
}
set changed {}
set rerouted 0
set violations 0

if {$misses > 0} {
    # The database comes from the swapped DEF, which does not carry the
    # routing layers: without them the ECO's nets were routed up to M9.
    # eco_global_route sets them.
    remove_fillers
    eco_global_route
    global_route -start_incremental
    if {$step eq "slew"} {
        split_slow_nets [cell_name BUFx4] [cell_name BUFx6f]
    } else {
        # Only buffers here: a delay cell takes 115 ps at SS, which this
        # session cannot see, and one on a lane input cost 74 ps of setup.
        repair_timing -hold -hold_margin $eco_hold_margin_ps -setup_margin 0
    }

    # New cells are legalised around the others, which stay locked. Each
    # new cell keeps a site free on either side: a split buffer placed
    # against its register left a short on M3 that no reroute removed.
    set added {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [$inst getMaster]} {
            $inst setPlacementStatus LOCKED
        } else {
            lappend changed $inst
            if {![dict exists $before $name]} {
                lappend added [sta::find_instance $name]
            }
        }
    }
    if {[llength $added] > 0} {
        set_placement_padding -instances $added -left 1 -right 1
    }
    detailed_placement
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose
    puts "eco: [llength $changed] cells added or resized"

    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr rerouted
            }
        }
    }
    global_route -end_incremental -allow_congestion
    set violations [route_eco 7_eco_$step]

    # The router can leave a short that it repairs in no iteration. The
    # nets of each marker lose their wires and are routed again.
    for {set round 1} {$round <= 2 && $violations ne "" && $violations > 0} {incr round} {
        set names [lsort -unique [regexp -all -inline {net:\S+} [exec cat $build/reports/7_eco.drc.rpt]]]
        global_route -start_incremental
        foreach name $names {
            set net [[ord::get_db_block] findNet [string range $name 4 end]]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental -allow_congestion
        puts "eco: [llength $names] nets of the router's markers routed again"
        set violations [route_eco 7_eco_${step}_$round]
    }
    # Where markers remain, every signal wire goes, the design is routed
    # globally anew and the router starts as on a fresh database. Routed
    # again from the old guides alone, a short beside a split buffer had
    # stayed where it was.
    if {$violations eq "" || $violations > 0} {
        foreach net [[ord::get_db_block] getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -congestion_iterations $eco_congestion_iterations -allow_congestion
        puts "eco: every signal wire routed again from a new global route"
        set violations [route_eco 7_eco_${step}_all]
    }
    if {$violations eq "" || $violations > 0} {
        write_db $build/7_eco_failed.odb
        error "eco: the router left [expr {$violations eq "" ? "no count of" : $violations}] violations"
    }

    # The swapped database comes from a DEF, which keeps the supply
    # connections of the cells in it but not the rules that make them, so
    # the rules are given again for the new cells and fillers.
    filler_placement $fill_cells
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    check_placement -verbose
}

# ------------------------------------------------------------------------------
#  Results
# ------------------------------------------------------------------------------

write_db $build/7_final.odb
write_def $build/7_final.def
write_verilog $build/7_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/7_final.spef
read_spef $build/7_final.spef
report_step after

set file [open $build/reports/7_eco.rpt a]
puts $file [format "%-30s %d" ${step}_eco_cells [llength $changed]]
puts $file [format "%-30s %d" ${step}_rerouted_nets $rerouted]
puts $file [format "%-30s %d" ${step}_detoured_port_nets $detoured]
puts $file [format "%-30s %s" ${step}_router_violations $violations]
close $file
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $build/reports/7_eco_${step}_hold.rpt
puts [exec cat $build/reports/7_eco.rpt]
