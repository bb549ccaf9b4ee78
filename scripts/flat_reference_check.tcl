# ==============================================================================
#  flat_reference_check.tcl  Logged flat reference against sign-off's exports
# ==============================================================================
#
#  tclsh scripts/flat_reference_check.tcl LOGGED EXPORTS

if {$argc != 2} {
    puts "FAIL usage: flat_reference_check.tcl LOGGED EXPORTS"
    exit 1
}
lassign $argv logged_file exports_file

# Both files are written by flow/scripts/flat_reference.tcl, one figure a
# line.
set keys {setup_offset_ps hold_offset_ps signoff_setup_offset_ps signoff_hold_offset_ps}
foreach corner {SS FF} {
    foreach view {flat top signoff_top} {
        lappend keys ${corner}_${view}_reference ${corner}_${view}_arrival_ps
    }
}
proc read_figures {name path} {
    if {![file readable $path]} {
        puts "FAIL $name: cannot read $path"
        exit 1
    }
    set file [open $path]
    set figures {}
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+(\S+)$} $line -> key value]} {
            puts "FAIL $name: unreadable line in $path: $line"
            exit 1
        }
        dict set figures $key $value
    }
    close $file
    foreach key $::keys {
        if {![dict exists $figures $key]} {
            puts "FAIL $name: no $key in $path"
            exit 1
        }
        if {[string match *_ps $key] && ![string is double -strict [dict get $figures $key]]} {
            puts "FAIL $name: $key in $path is not a number"
            exit 1
        }
    }
    return $figures
}
set logged  [read_figures logged $logged_file]
set exports [read_figures exports $exports_file]

# ------------------------------------------------------------------------------
#  Comparison
# ------------------------------------------------------------------------------

# The flat reference and the offset that the flow's sessions take must each
# lie within 1 ps of what flat timing reads on the exports. The top's own
# references and the sign-off offsets are listed beside them. The registers
# themselves may differ, since several lie about as near the mean.
set tolerance 1.0
set failed 0
proc compare {label logged_value exports_value judged {note ""}} {
    set difference [expr {$logged_value - $exports_value}]
    if {!$judged} {
        set verdict INFO
    } elseif {abs($difference) <= $::tolerance} {
        set verdict PASS
    } else {
        set verdict FAIL
        incr ::failed
    }
    puts [format "%-4s %-26s logged %6.1f ps  exports %6.1f ps  difference %+5.1f ps%s" \
              $verdict $label $logged_value $exports_value $difference $note]
}
proc register {key} {
    set logged_pin  [dict get $::logged $key]
    set exports_pin [dict get $::exports $key]
    if {$logged_pin eq $exports_pin} {
        return "  (same register)"
    }
    return "  (logged $logged_pin, exports $exports_pin)"
}
foreach corner {SS FF} side {setup hold} {
    foreach view {flat top signoff_top} label {flat top {signoff top}} judged {1 0 0} {
        compare "$corner $label reference" [dict get $logged ${corner}_${view}_arrival_ps] \
            [dict get $exports ${corner}_${view}_arrival_ps] $judged [register ${corner}_${view}_reference]
    }
    compare "$side offset" [dict get $logged ${side}_offset_ps] [dict get $exports ${side}_offset_ps] 1
    compare "signoff $side offset" [dict get $logged signoff_${side}_offset_ps] \
        [dict get $exports signoff_${side}_offset_ps] 0
}

if {$failed} {
    puts "flat-reference-check: FAIL, $failed of the figures over $tolerance ps from sign-off's exports"
    exit 1
}
puts "flat-reference-check: PASS"
