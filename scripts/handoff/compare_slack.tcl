# ==============================================================================
#  compare_slack.tcl  hcu model against flat timing at its ports
# ==============================================================================

# tclsh compare_slack.tcl SDC TOLERANCE_PS FLAT_SS MODEL_SS FLAT_FF MODEL_FF
# Setup is compared at SS and hold at FF, without derates (the model's
# checks carry none), at every input that has a port budget. The table of
# the worst ports is printed for the record.
if {[llength $argv] != 6} {
    error "usage: compare_slack.tcl SDC TOLERANCE_PS FLAT_SS MODEL_SS FLAT_FF MODEL_FF"
}
lassign $argv sdc tolerance flat_ss model_ss flat_ff model_ff

proc read_slacks {file} {
    set in [open $file]
    set slacks {}
    while {[gets $in line] >= 0} {
        if {[llength $line] != 6} {
            error "compare_slack: unparsed line in $file: $line"
        }
        dict set slacks [lindex $line 0] [lrange $line 1 end]
    }
    close $in
    if {[dict size $slacks] == 0} {
        error "compare_slack: no ports in $file"
    }
    return $slacks
}

# rst_n is bounded by a maximum delay that ignores clock latency, which a
# model's check arc cannot carry, so it is left out.
set in [open $sdc]
set bounded [regexp -all -inline {set_max_delay[^\n]*\n?\s*-from \[get_ports \{([^\}]+)\}\]} [string map [list "\\\n" ""] [read $in]]]
close $in
set excluded [lmap {match port} $bounded {set port}]

# Ports held by case analysis have no path in the mode.
source [file join [file dirname [info script]] ports.tcl]
lappend excluded {*}[held_ports $sdc]

set failures 0
set compared 0
foreach {check corner flat_file model_file column} [list setup SS $flat_ss $model_ss 3 hold FF $flat_ff $model_ff 4] {
    set flat [read_slacks $flat_file]
    set model [read_slacks $model_file]
    set rows {}
    dict for {port values} $flat {
        if {[lindex $values 0] ne "input" || $port in $excluded} {
            continue
        }
        if {![dict exists $model $port]} {
            puts "FAIL $check $port: missing from the model's report"
            incr failures
            continue
        }
        set flat_slack  [lindex $values $column]
        set model_slack [lindex [dict get $model $port] $column]
        set flat_ocv    [lindex $values $column-2]
        if {$flat_slack eq "INF" && $model_slack eq "INF"} {
            continue
        }
        if {$flat_slack eq "INF" || $model_slack eq "INF"} {
            puts "FAIL $check $port: flat $flat_slack, model $model_slack"
            incr failures
            continue
        }
        set difference [expr {$model_slack - $flat_slack}]
        lappend rows [list $port $flat_ocv $flat_slack $model_slack $difference]
        incr compared
        if {abs($difference) > $tolerance} {
            puts [format "FAIL %s %s: model %.3f ps, flat %.3f ps, difference %+.3f ps" \
                $check $port $model_slack $flat_slack $difference]
            incr failures
        }
    }
    set worst_difference 0.0
    foreach row $rows {
        set worst_difference [expr {max($worst_difference, abs([lindex $row 4]))}]
    }
    puts [format "%s at %s: %d inputs, largest difference %.4f ps" $check $corner [llength $rows] $worst_difference]
    puts [format "  %-20s %12s %12s %12s %10s" port "flat, OCV" flat model difference]
    foreach row [lrange [lsort -real -index 2 $rows] 0 9] {
        puts [format "  %-20s %12.2f %12.2f %12.2f %10.4f" {*}$row]
    }
}

if {$compared == 0} {
    puts "FAIL no port was compared"
    incr failures
}
if {$failures} {
    puts "compare_slack: $failures items failed (tolerance $tolerance ps)"
    exit 1
}
puts "compare_slack: $compared checks within $tolerance ps"
