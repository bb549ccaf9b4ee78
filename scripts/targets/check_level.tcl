# ==============================================================================
#  check_level.tcl  Utilization, SLVT and hold-buffer share of a level
# ==============================================================================

# Run in openroad from the project's root with LEVEL set, on the design that
# load_design.tcl finds. The level's cell figures go to FIGURES for the
# unit's count.

source flow/common/session.tcl
source scripts/targets/load_design.tcl

set figures build/targets/$level.figures
if {[info exists ::env(FIGURES)]} {
    set figures $::env(FIGURES)
}

# Targets of the specification, in percent
set utilization_target 53
set slvt_limit         35.0
set hold_limit         10.0

set design [load_design]
set block [ord::get_db_block]
set failures 0

proc check {item ok detail} {
    puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $::level:$item $detail]
    if {!$ok} {
        incr ::failures
    }
}

proc master_area {master} {
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# ------------------------------------------------------------------------------
#  Cells by kind
# ------------------------------------------------------------------------------

# Fill and decap (CORE SPACER in the kit's LEF) are not cells of the design,
# and taps count only towards utilization, as in sign-off's figures. Hold
# buffers keep the names that repair_timing -hold gives them, both at the
# tree stage and in the final ECO.
set cells       0
set slvt_cells  0
set hold_cells  0
set cell_area   0.0
set hold_area   0.0
set tap_area    0.0
set macro_area  0.0
set srams       0
set blocks      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    set type [$master getType]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] eq $macro_master} {
            incr srams
        } elseif {[$master getName] in $hardened_blocks} {
            incr blocks
        }
    } elseif {$type eq "CORE_SPACER"} {
        continue
    } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        incr slvt_cells [string match *_SL [$master getName]]
        if {[regexp {^hold[0-9]+$} [$inst getName]]} {
            incr hold_cells
            set hold_area [expr {$hold_area + $area}]
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
if {$cells == 0 || $core_area <= 0} {
    error "$design has $cells cells and a core of $core_area um2"
}

puts [format "INFO %-28s %s" $level:design $design]
puts [format "INFO %-28s %d cells, %.1f um2, taps %.1f um2, macros %.1f um2, core %.1f um2" \
    $level:areas $cells $cell_area $tap_area $macro_area $core_area]

# ------------------------------------------------------------------------------
#  Utilization
# ------------------------------------------------------------------------------

# The target is stated to the whole percent, so the figure must round to it.
if {$level eq "hcu_slice"} {
    set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
    check utilization [expr {round($utilization) == $utilization_target}] \
        [format "%.1f%%, target %d%% (%.1f to %.1f)" $utilization $utilization_target \
            [expr {$utilization_target - 0.5}] [expr {$utilization_target + 0.5}]]
}

# ------------------------------------------------------------------------------
#  SLVT and hold-buffer shares
# ------------------------------------------------------------------------------

set slvt_share [expr {100.0 * $slvt_cells / $cells}]
check slvt_share [expr {$slvt_share <= $slvt_limit}] \
    [format "%.1f%% (%d of %d cells), at most %.0f%% of cells" $slvt_share $slvt_cells $cells $slvt_limit]

set hold_share [expr {100.0 * $hold_area / $cell_area}]
check hold_buffer_share [expr {$hold_share < $hold_limit}] \
    [format "%.2f%% (%d buffers, %.1f of %.1f um2), under %.0f%% of cell area" \
        $hold_share $hold_cells $hold_area $cell_area $hold_limit]

# ------------------------------------------------------------------------------
#  Figures for the unit
# ------------------------------------------------------------------------------

file mkdir [file dirname $figures]
set file [open $figures w]
puts $file [format "%-14s %s" level $level]
puts $file [format "%-14s %s" design $design]
puts $file [format "%-14s %d" placed_cells $cells]
puts $file [format "%-14s %d" srams $srams]
puts $file [format "%-14s %d" blocks $blocks]
close $file

if {$failures > 0} {
    puts "check_level $level: $failures items failed"
    exit 1
}
puts "check_level $level: all items passed"
