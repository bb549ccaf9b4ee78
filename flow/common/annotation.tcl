# ==============================================================================
#  annotation.tcl  Every loaded driver carries extracted parasitics
# ==============================================================================

# A SPEF of another database, or one with nets missing, is read with
# warnings alone, and the nets it misses are then timed without wire
# delay. Every driver with a load must be annotated, which leaves out only
# the unread input ports.
proc check_annotation {report} {
    report_parasitic_annotation -report_unannotated > $report
    set file [open $report]
    set counts {}
    set unannotated {}
    while {[gets $file line] >= 0} {
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
            dict set counts $kind $count
        } elseif {[regexp {^\s+(\S+)$} $line -> name] && [info exists kind] && $kind eq "unannotated"} {
            lappend unannotated $name
        }
    }
    close $file
    if {![dict exists $counts unannotated] || ![dict exists $counts {partially unannotated}]} {
        error "annotation: no annotation counts in $report"
    }
    if {[dict get $counts {partially unannotated}] > 0} {
        error "annotation: [dict get $counts {partially unannotated}] drivers partly without parasitics, see $report"
    }
    set loaded 0
    foreach name $unannotated {
        set port [get_ports -quiet $name]
        set net [get_nets -quiet $name]
        if {$port eq "" || [get_property $port direction] ne "input"
                || ($net ne "" && [llength [get_pins -quiet -of_objects $net]] > 0)} {
            incr loaded
            if {$loaded == 1} {
                set first $name
            }
        }
    }
    if {$loaded > 0} {
        error "annotation: $loaded drivers with a load without parasitics, $first first, see $report"
    }
    puts "annotation: every driver with a load is annotated"
}
