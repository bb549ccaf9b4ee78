# ==============================================================================
#  place.tcl  Placement stage with scan stitching and repair
# ==============================================================================

source flow/common/session.tcl
source flow/common/scan.tcl

load_database 2_floorplan

# A fanout limit makes repair build trees for scan_en and the resets, where
# slew repair alone strings buffers in a chain.
set_max_fanout $max_fanout [current_design]

# ------------------------------------------------------------------------------
#  Global placement
# ------------------------------------------------------------------------------

# Cells spread over the whole core, so the target density is their share
# of the area outside the macros plus a margin.
set free_area [core_area]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set free_area [expr {$free_area - [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
    }
}
set area [design_area]
set density [expr {min(0.90, ([dict get $area cell_area] + [dict get $area tap_area]) / $free_area + $density_margin)}]
global_placement -timing_driven -routability_driven -density $density

stitch_scan_chains $max_chain_length $build/scan_chains.txt

# ------------------------------------------------------------------------------
#  Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_timing -setup -repair_tns 100

# ------------------------------------------------------------------------------
#  Detailed placement
# ------------------------------------------------------------------------------

if {[catch {detailed_placement} message]} {
    write_db $build/3_place_failed.odb
    error $message
}
# Mirroring runs on the written database in a session of its own
# (mirror.tcl), where it is repeatable.
check_placement -verbose

# ------------------------------------------------------------------------------
#  Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $build/reports/3_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/3_place_drv.rpt
report_stage 3_place
report_setup 3_place flow

write_db $build/3_place.odb
write_def $build/3_place.def

# Sign-off's functional mode holds the test controls low, which removes the
# test paths that the flow's mode times at the functional period.
read_constraints func
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $build/reports/3_place_setup_func.rpt
report_setup 3_place func
puts [exec cat $build/reports/3_place.rpt]

# ------------------------------------------------------------------------------
#  Checks
# ------------------------------------------------------------------------------

# The stage fails on an unconstrained endpoint or a supply net that does not
# reach every shape. Placement legality is checked above.
utl::teeStringBegin
check_setup -unconstrained_endpoints -verbose
set messages [utl::teeStringEnd]
set report [open $build/reports/3_place_check_setup.rpt w]
puts -nonewline $report $messages
close $report
if {[regexp -nocase {unconstrained endpoint} $messages]} {
    error "place: unconstrained endpoints"
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}
