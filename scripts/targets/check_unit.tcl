# ==============================================================================
#  check_unit.tcl  Placed cells and SRAMs of the assembled unit
# ==============================================================================

# Run in tclsh with the figure files that check_level.tcl wrote for the
# slice and for the top. Every copy of the slice counts with its own cells.

lassign $argv slice_figures top_figures

# The specification's planned size, 122,000 cells and 16 SRAMs as placed,
# is judged within 10% either way. The requirements' estimate of about
# 107,000 is printed beside it, since the plan was corrected from the
# spine's synthesized parts.
set cell_plan        122000
set cell_requirement 107000
set tolerance_pct    10
set sram_count       16

proc read_figures {path level} {
    if {![file readable $path]} {
        error "no figures at $path"
    }
    set file [open $path]
    set figures {}
    foreach line [split [read $file] \n] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[llength $line] != 2} {
            error "$path: unparsed line '$line'"
        }
        dict set figures {*}$line
    }
    close $file
    foreach key {level placed_cells srams blocks} {
        if {![dict exists $figures $key]} {
            error "$path: no $key"
        }
    }
    if {[dict get $figures level] ne $level} {
        error "$path holds the figures of [dict get $figures level], not $level"
    }
    return $figures
}

if {[catch {
    set slice [read_figures $slice_figures hcu_slice]
    set top   [read_figures $top_figures hcu]
} message]} {
    puts [format "%-4s %-28s %s" FAIL unit:placed_cells "not measured: $message"]
    exit 1
}

set copies [dict get $top blocks]
set cells [expr {[dict get $top placed_cells] + $copies * [dict get $slice placed_cells]}]
set srams [expr {[dict get $top srams] + $copies * [dict get $slice srams]}]
set low   [expr {$cell_plan * (100 - $tolerance_pct) / 100}]
set high  [expr {$cell_plan * (100 + $tolerance_pct) / 100}]
set ok    [expr {$cells >= $low && $cells <= $high && $srams == $sram_count}]

puts [format "%-4s %-28s %d cells (%+.1f%%, top %d + %d x %d), %d SRAMs, plan %d (%d to %d) and %d SRAMs, requirements about %d (%+.1f%%)" \
    [expr {$ok ? "PASS" : "FAIL"}] unit:placed_cells $cells \
    [expr {100.0 * ($cells - $cell_plan) / $cell_plan}] \
    [dict get $top placed_cells] $copies [dict get $slice placed_cells] $srams \
    $cell_plan $low $high $sram_count \
    $cell_requirement [expr {100.0 * ($cells - $cell_requirement) / $cell_requirement}]]
exit [expr {!$ok}]
