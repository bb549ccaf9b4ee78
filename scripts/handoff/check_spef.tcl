# ==============================================================================
#  check_spef.tcl  Hand-off SPEF annotates every net of the netlist
# ==============================================================================

# Each corner's file is read under a name of its own, since the annotation
# report of a session with several corners covers the first one only.
foreach name {LEVEL HANDOFF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "check_spef: $name is not set"
    }
}
set level   $::env(LEVEL)
set handoff $::env(HANDOFF)
source flow/common/platform.tcl
source flow/$level/setup.tcl
source scripts/handoff/ports.tcl
set unread [unread_inputs $handoff/$level/$level.v $level]

set failures 0
foreach lib [concat [cell_libs SS] [list $macro_lib]] {
    read_liberty $lib
}
foreach block $hardened_blocks {
    read_liberty $handoff/$block/${block}_SS.lib
}
read_verilog $handoff/$level/$level.v
link_design $level

foreach corner $corners {
    set spef $handoff/$level/${level}_$corner.spef
    if {[info exists ::env(SPEF_$corner)] && $::env(SPEF_$corner) ne ""} {
        set spef $::env(SPEF_$corner)
    }
    read_spef -name $corner $spef
    sta::redirect_string_begin
    report_parasitic_annotation -name $corner -report_unannotated
    set report [sta::redirect_string_end]
    if {![regexp {Found \d+ unannotated drivers} $report]} {
        puts "FAIL $corner: no annotation report"
        incr failures
        continue
    }

    # An input that nothing reads has no net to extract.
    set missing {}
    foreach line [split $report \n] {
        set name [string trim $line]
        if {$name ne "" && ![string match Found* $name] && $name ni $unread} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        puts "FAIL $corner: [llength $missing] nets without parasitics from [file tail $spef], [lindex $missing 0] first"
        incr failures
    } else {
        puts [format "%-10s %-3s every driver annotated from %s, %d unread inputs aside" $level $corner [file tail $spef] [llength $unread]]
    }
}

if {$failures} {
    puts "check_spef: $failures items failed"
    exit 1
}
puts "check_spef: $level passes"
