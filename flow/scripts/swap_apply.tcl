# ==============================================================================
#  swap_apply.tcl  Apply Vt swaps to the final DEF
# ==============================================================================

source flow/common/session.tcl
source flow/common/corners.tcl

# ------------------------------------------------------------------------------
#  DEF edit
# ------------------------------------------------------------------------------

set swaps {}
set file [open $build/7_swaps.txt]
foreach line [split [read $file] \n] {
    # Fields are split as text, so that escaped names keep their backslashes
    # as the DEF writes them.
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 3} {
        lassign $fields name old new
        dict set swaps $name [list $old $new]
    } elseif {[string trim $line] ne ""} {
        error "swap: unparsed line '$line'"
    }
}
close $file

set input [open $build/6_final.def]
set output [open $build/7_final.def w]
set in_components 0
set done 0
while {[gets $input line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        set in_components 0
    } elseif {$in_components && [regexp {^(\s*-\s+)(\S+)(\s+)(\S+)(.*)$} $line -> lead name gap master rest]} {
        if {[dict exists $swaps $name]} {
            lassign [dict get $swaps $name] old new
            if {$master ne $old} {
                error "swap: $name is $master in the DEF, not $old"
            }
            set line "$lead$name$gap$new$rest"
            incr done
        }
    }
    puts $output $line
}
close $input
close $output
if {$done != [dict size $swaps]} {
    error "swap: [dict size $swaps] swaps listed, $done made in the DEF"
}
puts "swap: $done cells swapped in the DEF"

# ------------------------------------------------------------------------------
#  Database
# ------------------------------------------------------------------------------

read_physical_views
read_def $build/7_final.def
# Route guides of the finish stage (written by swap.tcl). Without them the
# routed ECO's nets had wires and no guides, a full global route gave none
# to a net that has wires (0 of 24,069 on the slice), and a detailed route
# of 835 hold cells left 1,825 torn-up nets without wires. Routed nets
# left without guides are counted in the stage's report.
read_guides $build/6_final.guides
set unguided {}
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && [llength [$net getGuides]] == 0} {
        lappend unguided [$net getName]
    }
}
puts "swap: [llength $unguided] routed nets without guides [lrange $unguided 0 9]"
write_db $build/7_final.odb
write_verilog $build/7_final.v
file copy -force $build/6_final.spef $build/7_final.spef

# ------------------------------------------------------------------------------
#  Reports
# ------------------------------------------------------------------------------

read_corner_views
read_corner_timing $build/7_final.spef

set file [open $build/reports/7_final.rpt a]
puts $file [format "%-30s %d" vt_swaps $done]
puts $file [format "%-30s %d" unguided_nets [llength $unguided]]
close $file
foreach mode {flow func} {
    read_routed_constraints $mode
    report_corners 7_final $mode
}

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $build/reports/7_final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $build/reports/7_final_hold.rpt

# Every net that had wires in the final database must still have them.
set open {}
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend open [$net getName]
    }
}
if {[llength $open] > 0} {
    error "swap: [llength $open] nets without wires: [lrange $open 0 9]"
}
puts [exec cat $build/reports/7_final.rpt]
