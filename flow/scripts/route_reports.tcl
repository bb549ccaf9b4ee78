# ==============================================================================
#  route_reports.tcl  Reports and extraction of the routed stage
# ==============================================================================

# Sourced by route.tcl and route_markers.tcl with the router's last messages
# in messages and each marker round's count in marker_counts.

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

# A session of routed markers holds no global route of the whole design.
if {[llength $marker_counts] == 0} {
    estimate_parasitics -global_routing
    report_corners 5_route estimate
}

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
