# ==============================================================================
#  route_markers.tcl  Router markers of the route stage, in a new session
# ==============================================================================

source flow/common/session.tcl
source flow/common/corners.tcl
source flow/common/routing.tcl
source flow/$level/route.tcl

set counts_file $build/5_route_markers.rpt
if {![file exists $counts_file]} {
    puts "route_markers: route.tcl left no markers"
    exit
}
set file [open $counts_file]
set text [read $file]
close $file
if {![regexp -line {^router_violations\s+(\d+)$} $text -> count]} {
    error "route_markers: no count of markers in $counts_file"
}

read_db $build/5_route.odb
read_corner_views
read_routed_constraints
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25

set marker_counts {}
set messages [route_markers $build/reports/5_route_drc.rpt $count 3 marker_counts]
write_db $build/5_route.odb
file delete $counts_file

source flow/scripts/route_reports.tcl
