# ==============================================================================
#  route.tcl  Global and detailed routing stage
# ==============================================================================

source flow/common/session.tcl
source flow/common/corners.tcl
source flow/$level/route.tcl

read_db $build/4_cts.odb
read_corner_views
read_routed_constraints
global_connect

# ------------------------------------------------------------------------------
#  Global routing
# ------------------------------------------------------------------------------

# As the platform's FASTROUTE_TCL, a quarter of the tracks is kept free on
# every layer for the detailed router's pin access.
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25

# Congestion is let through, so the report and the database show where it
# lies. The stage stops on it before detailed routing. The overflow per
# layer is read from the router's final congestion table.
proc route_globally {label} {
    utl::teeStringBegin
    global_route \
        -congestion_iterations $::congestion_iterations \
        -congestion_report_file $::build/reports/5_1_groute_congestion.rpt \
        -allow_congestion \
        -verbose
    set messages [utl::teeStringEnd]

    set file [open $::build/reports/5_1_groute.rpt a]
    set table [string range $messages [string last "Final congestion report:" $messages] end]
    set overflow -1
    foreach line [split $table \n] {
        if {[regexp {^(M\d+|Total)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line \
                -> layer resource demand usage horizontal vertical total]} {
            puts $file [format "%-30s %s" usage_${label}${layer}_pct $usage]
            puts $file [format "%-30s %d" overflow_${label}$layer $total]
            if {$layer eq "Total"} {
                set overflow $total
            }
        }
    }
    close $file
    if {$overflow < 0} {
        error "route: no congestion table in the global router's output"
    }
    return $overflow
}

report_stage 5_1_groute
set overflow [route_globally ""]
estimate_parasitics -global_routing
report_corners 5_1_groute groute

# Repair on the global route's wires, where a level asks for it, so that the
# finish stage's ECO finds little to do. The nets that it touches are routed
# again at once, and the design is routed globally anew after it.
if {$groute_repair} {
    repair_design
    repair_timing -setup -setup_margin $groute_setup_margin_ps -repair_tns 100
    release_hold_cells
    repair_timing -hold -hold_margin $groute_hold_margin_ps
    set_dont_use $::dont_use
    detailed_placement
    check_placement -verbose
    global_connect
    set overflow [route_globally repaired_]
    estimate_parasitics -global_routing
    report_corners 5_1_groute repaired
}

if {$overflow > $overflow_limit} {
    write_db $build/5_1_groute.odb
    puts [exec cat $build/reports/5_1_groute.rpt]
    error "route: $overflow overflows, see $build/reports/5_1_groute_congestion.rpt"
}
puts [exec cat $build/reports/5_1_groute.rpt]

# ------------------------------------------------------------------------------
#  Detailed routing
# ------------------------------------------------------------------------------

utl::teeStringBegin
detailed_route \
    -output_drc $build/reports/5_route_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1
set messages [utl::teeStringEnd]

# The database is written before extraction, which drops the router's
# patches.
write_db $build/5_route.odb

# Markers that the router leaves have their nets routed again in a session of
# their own (route_markers.tcl), as in the finish stage, which then writes
# the stage's reports. The slice on 1.08 area growth ended its route with
# one short at an SRAM's read data pin. Routed again in this session the
# net came back with the same short three times; in a new session one round
# cleared it.
set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $messages] end]
file delete $build/5_route_markers.rpt
if {$violations ne "" && $violations > 0} {
    set file [open $build/5_route_markers.rpt w]
    puts $file [format "%-30s %s" router_violations $violations]
    close $file
    puts "route: $violations markers left for route_markers.tcl"
    exit
}

set marker_counts {}
source flow/scripts/route_reports.tcl
