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
set counts {}
set messages [route_markers $drc_report $count 3 counts]
set file [open $build/reports/6_final.rpt a]
set round 0
foreach count $counts {
    puts $file [format "%-30s %s" marker_round_[incr round]_violations $count]
}
close $file
write_db $build/6_1_markers.odb

# Views for the stage's reports; finish.tcl reads the SDC on the extracted
# wires.
read_corner_views

source flow/scripts/finish.tcl
