# ==============================================================================
#  flat_timing.tcl  Flat timing of the assembled unit in sta
# ==============================================================================
#
#  CORNER=SS|FF MODE=func|bist|shift SLICE_NETLIST=... TOP_NETLIST=...
#  SLICE_SPEF=... TOP_SPEF=... REPORT=... sta -no_splash -exit flat_timing.tcl

if {![info exists ::env(REPORT)] || $::env(REPORT) eq ""} {
    error "flat_timing: REPORT is not set"
}
set report $::env(REPORT)
source scripts/flat_design.tcl

# ------------------------------------------------------------------------------
#  Slack
# ------------------------------------------------------------------------------

set file [open $report w]
proc figure {name value} {
    puts $::file [format "%-34s %s" $name $value]
}
proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

figure corner $corner
figure mode $mode
figure setup_wns_ps [ps [sta::worst_slack_cmd max]]
figure setup_tns_ps [ps [sta::total_negative_slack_cmd max]]
figure hold_wns_ps  [ps [sta::worst_slack_cmd min]]
figure hold_tns_ps  [ps [sta::total_negative_slack_cmd min]]
foreach min_max {max min} {
    set violators 0
    foreach end [find_timing_paths -path_delay $min_max -slack_max 0 -group_path_count 100000 \
            -endpoint_path_count 1] {
        incr violators
    }
    figure [expr {$min_max eq "max" ? "setup" : "hold"}]_violating_endpoints $violators
}

# ------------------------------------------------------------------------------
#  Clock arrival at the registers
# ------------------------------------------------------------------------------

# Insertion delay is the capture clock's latency at each register that
# ends a setup path, grouped by level.
set arrivals [dict create top {}]
foreach slice $slices {
    dict set arrivals $slice {}
}
foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    if {[$end is_unconstrained] || ![$end is_check]} {
        continue
    }
    set name [get_full_name [[$end vertex] pin]]
    set group top
    foreach slice $slices {
        if {[string match $slice/* $name]} {
            set group $slice
        }
    }
    dict lappend arrivals $group [$end target_clk_delay]
}
dict for {group values} $arrivals {
    if {[llength $values] == 0} {
        error "flat_timing: no register clock pins in $group"
    }
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    figure insertion_${group}_endpoints [llength $values]
    figure insertion_${group}_mean_ps [ps [expr {$sum / [llength $values]}]]
    figure insertion_${group}_min_ps  [ps [tcl::mathfunc::min {*}$values]]
    figure insertion_${group}_max_ps  [ps [tcl::mathfunc::max {*}$values]]
}

# ------------------------------------------------------------------------------
#  Skew at the port registers
# ------------------------------------------------------------------------------

# Paths through the slices' data pins, one for each endpoint. Skew is the
# capture clock's arrival less the launch clock's (crpr aside), so a positive
# figure helps setup and costs hold.
set boundary {}
foreach slice $slices {
    foreach pin [get_pins $slice/*] {
        set port [get_property $pin name]
        if {![string match clk* $port] && ![string match scan_* $port]} {
            lappend boundary $pin
        }
    }
}
foreach min_max {max min} {
    set check [expr {$min_max eq "max" ? "setup" : "hold"}]
    set skews {}
    set worst_slack 1.0
    foreach end [find_timing_paths -through $boundary -path_delay $min_max -group_path_count 100000 \
            -endpoint_path_count 1] {
        if {[$end is_unconstrained]} {
            continue
        }
        lappend skews [$end clk_skew]
        set worst_slack [expr {min($worst_slack, [$end slack])}]
    }
    if {[llength $skews] == 0} {
        error "flat_timing: no $check paths through the slices' pins"
    }
    figure port_${check}_paths [llength $skews]
    figure port_${check}_skew_min_ps [ps [tcl::mathfunc::min {*}$skews]]
    figure port_${check}_skew_max_ps [ps [tcl::mathfunc::max {*}$skews]]
    figure port_${check}_wns_ps [ps $worst_slack]
}
close $file

# ------------------------------------------------------------------------------
#  Paths
# ------------------------------------------------------------------------------

set paths [file rootname $report]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $paths.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $paths.hold.rpt
puts [exec cat $report]
