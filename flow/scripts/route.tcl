# ==============================================================================
#  route.tcl  Global and detailed routing stage
# ==============================================================================

source flow/common/session.tcl
source flow/common/corners.tcl
source flow/common/routing.tcl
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

# Markers that the router leaves have their nets routed again, up to three
# rounds, as in the finish stage. The slice of commit 7e590a2 ended its
# route with one short at an SRAM's read data pin, which one round cleared.
set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $messages] end]
set marker_counts {}
if {$violations ne "" && $violations > 0} {
    set messages [route_markers $build/reports/5_route_drc.rpt $violations 3 marker_counts]
}

# The database is written before extraction, which drops the router's
# patches.
write_db $build/5_route.odb

# ------------------------------------------------------------------------------
#  Reports
# ------------------------------------------------------------------------------

report_stage 5_route
set file [open $build/reports/5_route.rpt a]
set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $messages] end]
set round 0
foreach count $marker_counts {
    puts $file [format "%-30s %s" marker_round_[incr round]_violations $count]
}
puts $file [format "%-30s %s" router_violations $violations]
set length [lindex [regexp -all -inline {Total wire length = ([\d.]+) um} $messages] end]
puts $file [format "%-30s %s" wire_length_um $length]
set vias [lindex [regexp -all -inline {Total number of vias = (\d+)} $messages] end]
puts $file [format "%-30s %s" vias $vias]
close $file

estimate_parasitics -global_routing
report_corners 5_route estimate

# The platform gives one set of extraction rules, used at both corners. The
# SDC is read again after the parasitics, since its port reference comes
# from the clock arrivals that it measures when it is read.
if {[catch {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build/5_route.spef
    read_corner_timing $build/5_route.spef
} message]} {
    puts "route: extraction failed, slack stays estimated: $message"
} else {
    report_corners 5_route extracted
}

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $build/reports/5_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $build/reports/5_route_hold.rpt
report_clock_skew -setup -digits 1 > $build/reports/5_route_clock.rpt
report_clock_skew -hold -digits 1 >> $build/reports/5_route_clock.rpt
report_clock_latency -digits 1 >> $build/reports/5_route_clock.rpt

puts [exec cat $build/reports/5_route.rpt]
if {$violations eq "" || $violations > 0} {
    error "route: [expr {$violations eq "" ? "no" : $violations}] router violations, see $build/reports/5_route_drc.rpt"
}
