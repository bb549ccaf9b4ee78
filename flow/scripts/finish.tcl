# ==============================================================================
#  finish.tcl  Fill, hand-off files and reports of the finish stage
# ==============================================================================

# Sourced at the end of final.tcl, or of markers.tcl where the route left
# markers, with the ECO's counts in eco_counts and the router's last messages
# in messages.

# ------------------------------------------------------------------------------
#  Fill
# ------------------------------------------------------------------------------

# Fillers carry only the rails, so they are placed after routing.
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# ------------------------------------------------------------------------------
#  Reports
# ------------------------------------------------------------------------------

set file [open $build/reports/6_final.rpt a]
set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $messages] end]
foreach {key value} $eco_counts {
    puts $file [format "%-30s %s" $key $value]
}
puts $file [format "%-30s %s" router_violations $violations]
close $file

# The SDC picks its port reference when it is read, so it is read again on
# the extracted wires.
extract_corners $build/6_final.spef
read_routed_constraints
report_corners 6_final extracted

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $build/reports/6_final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $build/reports/6_final_hold.rpt

# Sign-off's functional mode holds the test controls low.
read_routed_constraints func
report_corners 6_final func

puts [exec cat $build/reports/6_final.rpt]
if {$violations eq "" || $violations > 0} {
    error "final: [expr {$violations eq "" ? "no" : $violations}] router violations, see $build/reports/6_final_drc.rpt"
}
