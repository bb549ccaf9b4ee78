# ==============================================================================
#  groute.tcl  Global routing stage with congestion report
# ==============================================================================

source flow/common/session.tcl

# The placed database is routed ahead of the clock tree, so the clock is
# one ideal net here.
load_database 3_place

# ------------------------------------------------------------------------------
#  Routing layers
# ------------------------------------------------------------------------------

# The platform's FASTROUTE_TCL takes a quarter of the tracks off every
# routing layer, which leaves room for the detailed router's pin access.
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25

# ------------------------------------------------------------------------------
#  Global routing
# ------------------------------------------------------------------------------

# Congestion is let through, so the report and the database show where it
# lies. The stage fails on it once both are written. The router writes no
# report when nothing overflows, so an old one is removed first.
set congestion_report $build/reports/5_groute_congestion.rpt
file delete -force $congestion_report
utl::teeStringBegin
global_route \
    -congestion_iterations 50 \
    -congestion_report_file $congestion_report \
    -allow_congestion \
    -verbose
set messages [utl::teeStringEnd]

write_db $build/5_groute.odb

# ------------------------------------------------------------------------------
#  Reports
# ------------------------------------------------------------------------------

report_stage 5_groute

# Overflow per layer, from the router's last congestion table
set rows {}
foreach line [split $messages \n] {
    if {[string match "*congestion report:*" $line]} {
        set rows {}
    } elseif {[regexp {^(M\d+|Total)\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $line -> layer total]} {
        lappend rows $layer $total
    }
}
if {![dict exists $rows Total]} {
    error "groute: no congestion table in the router's output"
}
set file [open $build/reports/5_groute.rpt a]
dict for {layer total} $rows {
    puts $file [format "%-26s %d" overflow_$layer $total]
}
close $file
set overflow [dict get $rows Total]

# Setup at SS on global-route parasitics
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $build/reports/5_groute_setup.rpt
report_setup 5_groute flow

read_constraints func
report_setup 5_groute func
puts [exec cat $build/reports/5_groute.rpt]

if {$overflow > 0} {
    error "groute: $overflow overflows, see $congestion_report"
}
