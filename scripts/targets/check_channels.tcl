# ==============================================================================
#  check_channels.tcl  Plain channel width between the top's slices
# ==============================================================================

# Run in tclsh from the project's root, with the top's database or DEF as
# the argument. The widths are measured by scripts/check_floorplan.tcl,
# whose own verdict on the other items is left out here.

lassign $argv design log
set channel_limit 12.0
set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad -no_splash -exit"}]

set ::env(LEVEL)  hcu
set ::env(DESIGN) $design
if {![file exists $design]} {
    set output "no database $design"
} else {
    catch {exec {*}$openroad scripts/check_floorplan.tcl 2>@1} output
}
if {$log ne ""} {
    set file [open $log w]
    puts $file $output
    close $file
}

set failures 0
foreach side {west east} {
    set item hcu:channel_$side
    if {[regexp -line "^(PASS|FAIL) +macros:channel_$side +plain channel (\[-0-9.e\]+) um with \\d+ cells\$" \
            $output -> verdict width] && [string is double -strict $width]} {
        set ok [expr {$width <= $channel_limit}]
        set detail [format "%.2f um, at most %.0f um" $width $channel_limit]
    } else {
        set ok 0
        set detail "not measured: check_floorplan gave no width for the $side side of $design"
    }
    puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    incr failures [expr {!$ok}]
}
exit [expr {$failures > 0}]
