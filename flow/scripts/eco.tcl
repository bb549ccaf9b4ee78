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
# A step's route that needs a new session (eco_restart) runs this script
# again with ECO_RESUME counting the sessions; the state file tells the new
# session which database to read and what is left to do.
set eco_resume [expr {[info exists ::env(ECO_RESUME)] ? $::env(ECO_RESUME) : 0}]
set eco_max_resumes 3
set eco_state_file $build/7_eco_${step}_resume.txt
if {$eco_resume > 0} {
    set file [open $eco_state_file]
    set eco_state [read $file]
    close $file
    foreach key {mode database pins changed rerouted detoured misses} {
        if {![dict exists $eco_state $key]} {
            error "eco: $eco_state_file lacks $key"
        }
    }
    read_db [dict get $eco_state database]
} else {
    file delete $eco_state_file
    read_db $build/7_final.odb
}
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
# left 27,994 nets open. In this stage a route that stops with DRT-1231
# goes on in a new session from the database written before it
# (eco_restart), up to eco_max_resumes sessions. After those, or before
# that database is written, the pin's cell moves as in routing.tcl, every
# signal wire goes, and the design is routed globally anew before the
# detailed router runs on all of it. Returns the router's messages.
# The router's later iterations widen their windows. On the slice, a
# route of 835 hold cells came down to 6 markers by about its 23rd
# iteration, then rose to 11 and, from about its 32nd, to 88; on the top
# (Section 12.4 of the release record) 4 markers rose to 409. Each route
# here stops after eco_droute_end_iter iterations, and the markers left go
# to a new session (eco_restart); the last fallback, a route of every wire,
# runs the router's whole schedule (an empty limit).
set eco_droute_end_iter 24
proc eco_route_detailed {drc_report} {
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set limit [expr {$::eco_droute_end_iter eq "" ? {} : [list -droute_end_iter $::eco_droute_end_iter]}]
        set failed [catch {detailed_route -output_drc $drc_report \
            -drc_report_iter_step 5 -verbose 1 {*}$limit} error]
        set messages [utl::teeStringEnd]
        if {!$failed} {
            return $messages
        }
        if {$attempt == 5 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $messages -> pin]} {
            error $error
        }
        if {$::eco_resume < $::eco_max_resumes && $::eco_preroute_written} {
            set stopped {}
            foreach {match name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $messages] {
                lappend stopped $name
            }
            eco_restart preroute [lsort -unique $stopped]
        }
        set inst [pin_instance $pin]
        set origin [shift_instance $inst $attempt]
        check_placement -verbose
        set open [llength [unrouted_nets]]
        foreach net [[ord::get_db_block] getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -congestion_iterations $::eco_congestion_iterations -allow_congestion
        set ::eco_droute_end_iter ""
        puts "eco: [$inst getName] moved from $origin to [$inst getLocation] for the access of $pin,\
              $open nets had no wire; every signal wire routed again from a new global route"
    }
}

# An ECO's detailed route stopped with DRT-1231 on pins of cells that no
# repair had touched, beside the new cells: on the slice, with 835 hold
# cells, on a register's D and then on another's SE pin, and on the top on
# u_crossbar.upd_inc[182]_reg/D. Such a pin keeps the old route's wire at
# an access point that the new neighbour took away; with that wire gone,
# the router gives the net a new one. The signal nets of the given cells
# and of every cell in the same row within eco_neighbour_sites sites of
# one of them lose their wires here. Returns how many.
set eco_neighbour_sites 3
proc destroy_neighbour_wires {insts} {
    set block [ord::get_db_block]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set reach [expr {$::eco_neighbour_sites * $site_width}]
    if {![info exists ::eco_rows]} {
        set ::eco_rows {}
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            dict lappend ::eco_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
        }
    }
    set nets {}
    foreach inst $insts {
        set box [$inst getBBox]
        set near [list $inst]
        if {[dict exists $::eco_rows [$box yMin]]} {
            foreach entry [dict get $::eco_rows [$box yMin]] {
                lassign $entry x0 x1 other
                if {$x1 >= [$box xMin] - $reach && $x0 <= [$box xMax] + $reach} {
                    lappend near $other
                }
            }
        }
        foreach cell $near {
            foreach iterm [$cell getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                    dict set nets [$net getName] $net
                }
            }
        }
    }
    set count 0
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}

# A route that went wrong in this session is taken up in a new one, as the
# finish stage does with its markers (markers.tcl): there a full route that
# stalled at 210 markers kept all of them through two more rounds in its
# session, and one round in a new session on the written database cleared
# them. After a DRT-1231 the router has taken every wire off the database,
# so the new session starts from the database written before the step's
# first detailed route (mode preroute), with the wires of the pin's cell
# and its neighbours taken off as well (destroy_neighbour_wires); where
# markers are left, it starts from the routed database (mode markers).
# The new session runs this script with ECO_RESUME one higher and writes
# the step's results; this one then ends.
proc eco_restart {mode {stopped {}}} {
    set pins [expr {[info exists ::eco_state] ? [dict get $::eco_state pins] : {}}]
    if {$mode eq "preroute"} {
        lappend pins {*}$stopped
        set database $::build/7_eco_${::step}_preroute.odb
    } else {
        set database $::build/7_eco_${::step}_resume.odb
        write_db $database
    }
    set file [open $::eco_state_file w]
    puts $file [list mode $mode database $database pins $pins \
                    changed $::eco_changed_count rerouted $::rerouted \
                    detoured $::detoured misses $::misses]
    close $file
    set next [expr {$::eco_resume + 1}]
    puts "eco: $::step step goes on in session $next from $database ($mode)"
    exec env ECO_RESUME=$next openroad -no_splash -exit flow/scripts/eco.tcl >@ stdout 2>@ stderr
    puts "eco: $::step step ended in session $next"
    exit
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
# step's database (hold). A DEF carries no route guides: on the first
# build of commit b43e95a the top's slew step, with 10 new cells, went
# from 474 markers to 4, then to 409 as its later iterations widened, and
# stopped with DRT-1231 on an untouched register pin in the crossbar; on
# the slice, a route of 835 hold cells left 1,825 nets that it had torn up
# without wires. swap_apply.tcl now gives the database the finish stage's
# guides. The first route of each step's session is still a full global
# route, as in the trial of the port-detour repair, which routed clean
# after one: an incremental route first in a session had sent a port's net
# far round. It keeps the guides that the nets with wires have.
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

set eco_preroute_written [expr {$eco_resume > 0}]
set violations 0
if {$eco_resume == 0} {
    if {$step eq "slew"} {
        file delete $build/reports/7_eco.rpt
    }
    set eco_changed_count 0
    set rerouted 0
    set misses 0
    # A level's settings may define repair_port_detours, which routes again
    # the nets that its routes sent far round; it returns how many.
    set detoured [expr {[llength [info procs repair_port_detours]] ? [repair_port_detours] : 0}]
    set misses [report_step before]
} else {
    foreach key {changed rerouted detoured misses} {
        set [dict get {changed eco_changed_count rerouted rerouted detoured detoured misses misses} $key] \
            [dict get $eco_state $key]
    }
    set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
    set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
}

# ------------------------------------------------------------------------------
#  Repair
# ------------------------------------------------------------------------------

set before {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [$inst getMaster]
}
set changed {}

if {$misses > 0 && $eco_resume == 0} {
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

    # The changed cells' nets and their neighbours' lose their wires.
    set rerouted [destroy_neighbour_wires $changed]
    puts "eco: $rerouted nets of the changed cells and their neighbours routed again"
    set eco_changed_count [llength $changed]
    global_route -end_incremental -allow_congestion
    # The state before the step's first detailed route, from which a new
    # session starts after a DRT-1231 (eco_restart).
    write_db $build/7_eco_${step}_preroute.odb
    set eco_preroute_written 1
    set violations [route_eco 7_eco_$step]
} elseif {$misses > 0 && [dict get $eco_state mode] eq "preroute"} {
    # A new session after a DRT-1231: the database from before the first
    # detailed route, every net guided anew. Each cell whose pin the router
    # could not reach shifts by a site for each stop on it, as in
    # routing.tcl, and is legalised among the others, which stay where they
    # are (on the slice, a shifted register's pin was reached in the next
    # session); its nets and its neighbours' are routed again, as the
    # repair's cells' were. With the neighbours' nets alone, the same pins
    # stopped the router again, with the finish stage's guides read.
    eco_global_route
    global_route -start_incremental
    set shifts {}
    # Stops counted by cell, each keyed by a pin name of the cell
    # (pin_instance takes a pin).
    foreach pin [dict get $eco_state pins] {
        dict incr shifts [file dirname $pin]/pin
    }
    set stopped {}
    dict for {pin sites} $shifts {
        set inst [pin_instance $pin]
        set origin [shift_instance $inst $sites]
        puts "eco: [$inst getName] moved from $origin to [$inst getLocation], $sites sites asked"
        lappend stopped $inst
    }
    check_placement -verbose
    unset -nocomplain ::eco_rows
    set count [destroy_neighbour_wires $stopped]
    global_route -end_incremental -allow_congestion
    puts "eco: $count nets of [llength $stopped] cells where the router stopped, and of their neighbours, routed again"
    set violations [route_eco 7_eco_${step}_session_$eco_resume]
} elseif {$misses > 0} {
    # A new session on the routed database that kept markers.
    set eco_guided 1
    set violations -1
}

if {$misses > 0} {
    # The router can leave a short that it repairs in no iteration. The
    # nets of each marker lose their wires and are routed again, up to
    # three times, in a new session on the routed database (violations -1
    # there, the count being in the previous session's report): in the
    # finish stage, rounds in the session of the route that left markers
    # had cleared none of them.
    set rounds [expr {$violations eq "-1" ? 3 : 0}]
    for {set round 1} {$round <= $rounds && ($violations eq "" || $violations != 0)} {incr round} {
        set names [lsort -unique [regexp -all -inline {net:\S+} [exec cat $build/reports/7_eco.drc.rpt]]]
        if {[llength $names] == 0} {
            error "eco: no net named in $build/reports/7_eco.drc.rpt for its markers"
        }
        global_route -start_incremental
        foreach name $names {
            set net [[ord::get_db_block] findNet [string range $name 4 end]]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental -allow_congestion
        puts "eco: [llength $names] nets of the router's markers routed again"
        set violations [route_eco 7_eco_${step}_${eco_resume}_$round]
    }
    if {($violations eq "" || $violations > 0) && $eco_resume < $eco_max_resumes} {
        eco_restart markers
    }
    # Where markers remain after the last session's rounds, every signal
    # wire goes, the design is routed globally anew and the router starts
    # as on a fresh database. Routed again from the old guides alone, a
    # short beside a split buffer had stayed where it was.
    if {$violations eq "" || $violations > 0} {
        foreach net [[ord::get_db_block] getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -congestion_iterations $eco_congestion_iterations -allow_congestion
        set eco_droute_end_iter ""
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
puts $file [format "%-30s %d" ${step}_eco_cells $eco_changed_count]
puts $file [format "%-30s %d" ${step}_rerouted_nets $rerouted]
puts $file [format "%-30s %d" ${step}_detoured_port_nets $detoured]
puts $file [format "%-30s %s" ${step}_router_violations $violations]
close $file
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $build/reports/7_eco_${step}_hold.rpt
puts [exec cat $build/reports/7_eco.rpt]
