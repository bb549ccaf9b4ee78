# ==============================================================================
#  markers.tcl  Router markers of the finish stage, in a session of its own
# ==============================================================================

# final.tcl leaves 6_1_markers.rpt where its route ended with markers. Their
# nets lose their wires and are routed again, in a new session on the
# written database, up to three rounds; the stage then ends as final.tcl
# would (finish.tcl). Without markers final.tcl has finished the stage.

source flow/common/session.tcl
source flow/common/corners.tcl
source flow/common/routing.tcl
source flow/$level/final.tcl
read_flat_reference

set counts_file $build/6_1_markers.rpt
if {![file exists $counts_file]} {
    puts "markers: final.tcl left no markers"
    exit
}
set eco_counts {}
set file [open $counts_file]
while {[gets $file line] >= 0} {
    if {![regexp {^(\S+)\s+(\S+)$} $line -> key value]} {
        error "markers: unparsed line in $counts_file: $line"
    }
    if {$key eq "router_violations"} {
        set count $value
    } else {
        lappend eco_counts $key $value
    }
}
close $file
if {![info exists count] || [llength $eco_counts] != 8} {
    error "markers: $counts_file lacks the router's count or the ECO's counts"
}

read_db $build/6_1_eco.odb
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25

set drc_report $build/reports/6_final_drc.rpt
set messages ""
for {set round 1} {$round <= 3} {incr round} {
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
    set file [open $build/reports/6_final.rpt a]
    puts $file [format "%-30s %s" marker_round_${round}_violations $count]
    close $file
    if {$count == 0} {
        break
    }
}
write_db $build/6_1_markers.odb

# Views for the stage's reports; finish.tcl reads the SDC on the extracted
# wires.
read_corner_views

source flow/scripts/finish.tcl
