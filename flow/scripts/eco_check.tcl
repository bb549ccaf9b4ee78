# ==============================================================================
#  eco_check.tcl  Setup after the hold ECO, one corner loaded
# ==============================================================================

source flow/common/session.tcl

read_db $build/7_final.odb
read_timing_views SS
read_spef $build/7_final.spef
set ::clock_tree_built 1
read_constraints func
set_wire_rc -clock -layer M5

set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set file [open $build/reports/7_eco.rpt a]
puts $file [format "%-30s %.1f" setup_wns_func_SS_ps $setup]
close $file
puts [format "eco: setup %.1f ps at SS in func" $setup]
if {$setup < 0} {
    error "eco: the hold ECO left setup at $setup ps at SS"
}
