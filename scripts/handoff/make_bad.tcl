# ==============================================================================
#  make_bad.tcl  Broken copies of hand-off views
# ==============================================================================

# tclsh scripts/handoff/make_bad.tcl HANDOFF OUTPUT
# One broken view for each hand-off check, each in a folder of its own.
if {[llength $argv] != 2} {
    error "usage: make_bad.tcl HANDOFF OUTPUT"
}
lassign $argv handoff output
file delete -force $output

proc slurp {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

proc spill {path text} {
    file mkdir [file dirname $path]
    set file [open $path w]
    puts -nonewline $file $text
    close $file
}

# ------------------------------------------------------------------------------
#  Liberty cut in half
# ------------------------------------------------------------------------------

set text [slurp $handoff/hcu_slice/hcu_slice_SS.lib]
spill $output/liberty/hcu_slice_SS.lib [string range $text 0 [expr {[string length $text] / 2}]]

# ------------------------------------------------------------------------------
#  LEF without one pin
# ------------------------------------------------------------------------------

set text [slurp $handoff/hcu/hcu.lef]
set start [string first "  PIN lane_bin\[49\]\n" $text]
set end [string first "  END lane_bin\[49\]\n" $text]
if {$start < 0 || $end < 0} {
    error "make_bad: no pin lane_bin\[49\] in hcu.lef"
}
spill $output/lef/hcu.lef [string replace $text $start [expr {$end + [string length "  END lane_bin\[49\]\n"] - 1}]]

# ------------------------------------------------------------------------------
#  Model with one setup arc 1 ps later
# ------------------------------------------------------------------------------

set text [slurp $handoff/hcu/hcu_SS.lib]
set pin [string first "pin(\"lane_bin\[49\]\")" $text]
set arc [string first "timing_type : setup_rising;" $text $pin]
if {$pin < 0 || $arc < 0} {
    error "make_bad: no setup arc at lane_bin\[49\] in hcu_SS.lib"
}
set position $arc
foreach edge {rise fall} {
    set first [string first "values(\"" $text $position]
    set last [string first "\")" $text $first]
    set value [string range $text [expr {$first + 8}] [expr {$last - 1}]]
    set text [string replace $text [expr {$first + 8}] [expr {$last - 1}] [format %.5f [expr {$value + 1.0}]]]
    set position $last
}
spill $output/model/hcu_SS.lib $text

# ------------------------------------------------------------------------------
#  SDC naming a register that does not exist
# ------------------------------------------------------------------------------

set text [slurp $handoff/hcu_slice/hcu_slice_func.sdc]
if {![regsub {(-reference_pin \[get_pins \{)[^\}]*(\}\])} $text {\1missing_reg/CLK\2} text]} {
    error "make_bad: no reference pin in hcu_slice_func.sdc"
}
spill $output/sdc/hcu_slice_func.sdc $text

# ------------------------------------------------------------------------------
#  SPEF without one net
# ------------------------------------------------------------------------------

set text [slurp $handoff/hcu_slice/hcu_slice_SS.spef]
set start [string first "\n*D_NET " $text]
set end [string first "\n*END\n" $text $start]
if {$start < 0 || $end < 0} {
    error "make_bad: no net in hcu_slice_SS.spef"
}
spill $output/spef/hcu_slice_SS.spef [string replace $text $start [expr {$end + 5}]]

# ------------------------------------------------------------------------------
#  GDS with the slice emptied
# ------------------------------------------------------------------------------

file mkdir $output/gds
exec klayout -zz -rd gds=$handoff/hcu/hcu.gds -rd cell=hcu_slice -rd out=$output/gds/hcu.gds \
    -r scripts/handoff/clear_cell.py >@ stdout 2>@ stderr
