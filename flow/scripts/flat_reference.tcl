# ==============================================================================
#  flat_reference.tcl  Flat unit's port reference against the top's own
# ==============================================================================

set inputs {TOP_DB TOP_SPEF_SS TOP_SPEF_FF SLICE_NETLIST SLICE_SPEF_SS SLICE_SPEF_FF SLICE_LIB_SS SLICE_LIB_FF}
foreach name [concat $inputs REPORT] {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flat_reference: $name is not set"
    }
}
foreach name $inputs {
    if {![file readable $::env($name)]} {
        error "flat_reference: cannot read $::env($name) ($name)"
    }
}
set report $::env(REPORT)
file delete $report
set work [file rootname $report]
file mkdir $work

# ------------------------------------------------------------------------------
#  Top netlist
# ------------------------------------------------------------------------------

# Flat timing reads the top as a netlist. Sign-off's exports carry one
# (TOP_NETLIST); for a database of the flow it is written here.
if {[info exists ::env(TOP_NETLIST)] && $::env(TOP_NETLIST) ne ""} {
    set top_netlist $::env(TOP_NETLIST)
    if {![file readable $top_netlist]} {
        error "flat_reference: cannot read $top_netlist (TOP_NETLIST)"
    }
} else {
    read_db $::env(TOP_DB)
    set top_netlist $work/top.v
    write_verilog $top_netlist
}

# ------------------------------------------------------------------------------
#  Sessions
# ------------------------------------------------------------------------------

# Each reference is read in a session loaded as the run that counts from it
# (port_reference.tcl): flat timing, the top's sign-off, or the flow's
# sessions with both corners. Two sessions run at a time, each on one
# thread, the longest first. A session's channel is opened for writing only
# so that its output can go to its log, and closing it waits for its end.
proc start {view corner command} {
    set log $::work/${view}_$corner.log
    set variables [list VIEW=$view CORNER=$corner SDC_COPY=$::work/${view}_$corner.sdc EXTRA_SDC=]
    set channel [open |[list env {*}$variables {*}$command >& $log] w]
    return [list $view $corner $log $channel [clock milliseconds]]
}

proc finish {session} {
    lassign $session view corner log channel started
    if {[catch {close $channel} error]} {
        error "flat_reference: the $view session at $corner failed, see $log\n$error"
    }
    puts [format "flat_reference: %s session at %s, %.0f s" $view $corner \
              [expr {([clock milliseconds] - $started) / 1000.0}]]
    set file [open $log]
    set lines [regexp -all -line -inline {^port_reference: .*$} [read $file]]
    close $file
    set found {}
    foreach line $lines {
        if {![regexp {^port_reference: (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> found_corner found_view pin late early]
                || $found_view ne $view || ![string is double -strict $late] || ![string is double -strict $early]} {
            error "flat_reference: unreadable line in the $view session at $corner: $line"
        }
        set ::reference($view,$found_corner) [list $pin $late $early]
        lappend found $found_corner
    }
    if {$found ne [split $corner +]} {
        error "flat_reference: the $view session at $corner gave readings at {$found}, see $log"
    }
    if {$view eq "flat"} {
        set file [open $log]
        set text [read $file]
        close $file
        if {![regexp -line "^slice_range: $corner (-?\\d+\\.\\d+) (-?\\d+\\.\\d+)\$" $text -> low high]} {
            error "flat_reference: no slice register range in the flat session at $corner, see $log"
        }
        set ::slice_range($corner) [list $low $high]
    }
}

set flat_command [list SLICE_NETLIST=$::env(SLICE_NETLIST) TOP_NETLIST=$top_netlist \
                      sta -no_splash -exit flow/scripts/port_reference.tcl]
set top_command [list openroad -no_splash -exit -threads 1 flow/scripts/port_reference.tcl]
# Every session of a wave is waited for before a failure is raised.
proc run {sessions} {
    set errors {}
    foreach session $sessions {
        if {[catch {finish $session} error]} {
            lappend errors $error
        }
    }
    if {[llength $errors]} {
        error [join $errors \n]
    }
}

run [list [start flat SS [list SLICE_SPEF=$::env(SLICE_SPEF_SS) TOP_SPEF=$::env(TOP_SPEF_SS) {*}$flat_command]] \
          [start flat FF [list SLICE_SPEF=$::env(SLICE_SPEF_FF) TOP_SPEF=$::env(TOP_SPEF_FF) {*}$flat_command]]]
run [list [start flow SS+FF $top_command] [start signoff SS $top_command]]
run [list [start signoff FF $top_command]]

foreach key {flat,SS flat,FF flow,SS flow,FF signoff,SS signoff,FF} {
    if {![info exists reference($key)]} {
        error "flat_reference: no [string map {, { at }} $key] reading"
    }
}

# ------------------------------------------------------------------------------
#  Offsets
# ------------------------------------------------------------------------------

# The setup offset is the flat reference's late arrival less the top's at
# SS, which is what -max input delays count from, and the hold offset the
# difference of their early arrivals at FF. The flow's sessions take theirs
# from the top's reference with both corners loaded, which need not be
# sign-off's. The sign-off offsets are those by which flat timing's input
# budgets lie later than the top's sign-off's.
set file [open $report w]
puts $file "# Generated by flow/scripts/flat_reference.tcl"
foreach corner {SS FF} index {1 2} side {setup hold} {
    lassign $reference(flat,$corner) flat_pin
    set flat_arrival [lindex $reference(flat,$corner) $index]
    puts $file [format "%-30s %s" ${corner}_flat_reference $flat_pin]
    puts $file [format "%-30s %.1f" ${corner}_flat_arrival_ps $flat_arrival]
    foreach view {flow signoff} label {top signoff_top} prefix {{} signoff_} {
        lassign $reference($view,$corner) top_pin
        set top_arrival [lindex $reference($view,$corner) $index]
        set offset [expr {$flat_arrival - $top_arrival}]
        puts [format "flat_reference: %s %s %.1f %s %s %.1f offset %.1f" \
                  $corner $flat_pin $flat_arrival $label $top_pin $top_arrival $offset]
        puts $file [format "%-30s %.1f" ${prefix}${side}_offset_ps $offset]
        puts $file [format "%-30s %s" ${corner}_${label}_reference $top_pin]
        puts $file [format "%-30s %.1f" ${corner}_${label}_arrival_ps $top_arrival]
    }
}
# The slices' register range in flat timing, for the clock trim
foreach corner {SS FF} {
    lassign $slice_range($corner) low high
    puts $file [format "%-30s %.1f" ${corner}_slice_low_ps $low]
    puts $file [format "%-30s %.1f" ${corner}_slice_high_ps $high]
}
puts $file [format "%-30s %s" top_db $::env(TOP_DB)]
puts $file [format "%-30s %s" slice_netlist $::env(SLICE_NETLIST)]
close $file
