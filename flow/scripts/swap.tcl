# ==============================================================================
#  swap.tcl  Vt swap on the routed and filled database
# ==============================================================================

source flow/common/session.tcl
source flow/common/corners.tcl
source flow/$level/final.tcl

# The routes after the finish stage's clock ECO move the clock arrivals
# (runs/clock_tree.rst, Section 10.6): on the build of commit f749fa2
# flat timing then missed setup by 1.5 ps at SS at two lane inputs, whose
# budgets the finish stage had counted from the reference on its clock ECO's
# database. The swaps count the port budgets from a flat reference measured
# again on the finished database, which flat-reference-check compares with
# sign-off's exports.
if {[info exists final_flat_reference] && $final_flat_reference} {
    set slice_name [lindex $hardened_blocks 0]
    set slice_dir build/$slice_name
    file delete $build/flat_reference_final.txt
    exec -ignorestderr env TOP_DB=$build/6_final.odb TOP_SPEF_SS=$build/6_final.spef \
        TOP_SPEF_FF=$build/6_final.spef SLICE_NETLIST=$slice_dir/7_final.v \
        SLICE_SPEF_SS=$slice_dir/7_final.spef SLICE_SPEF_FF=$slice_dir/7_final.spef \
        SLICE_LIB_SS=$slice_dir/${slice_name}_SS.lib SLICE_LIB_FF=$slice_dir/${slice_name}_FF.lib \
        REPORT=$build/flat_reference_final.txt \
        openroad -no_splash -exit -threads 1 flow/scripts/flat_reference.tcl >@stdout 2>@stderr
    read_flat_reference $build/flat_reference_final.txt
}

read_db $build/6_final.odb
# The finish stage's route guides, which the DEF of swap_apply.tcl does not
# carry: the routed ECO's detailed router needs a guide for every net that
# it tears up.
write_guides $build/6_final.guides
read_corner_views
read_corner_timing $build/6_final.spef

file delete $build/reports/7_final.rpt
report_corners 7_final before

# ------------------------------------------------------------------------------
#  Swap
# ------------------------------------------------------------------------------

# The detailed router's ECO pass routes the whole block again, which moves
# setup by a few ps either way. The last setup misses are taken by Vt swaps
# alone: every flavour has the same pins, so the wires and the extracted
# parasitics stay valid. A master swap in this session drops the wires of
# the cell's nets through the global router's callbacks, so only the list
# of swaps is kept here, and swap_apply.tcl makes them in the DEF.
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
}

global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin $final_setup_margin_ps -repair_tns 100

# The repair also sizes cells up, which would change their footprint, so
# only changes of flavour are kept, and the others are undone here so that
# the hold step below times the design that the DEF will hold.
proc flavour_change {old new} {
    regsub {_ASAP7_75t_[A-Z]+$} [$old getName] {} old_base
    regsub {_ASAP7_75t_[A-Z]+$} [$new getName] {} new_base
    return [expr {$old_base eq $new_base && [$old getWidth] == [$new getWidth]}]
}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        error "swap: the repair added $name, which has no wires"
    }
    set old [dict get $masters $name]
    set new [$inst getMaster]
    if {$old ne $new && ![flavour_change $old $new]} {
        puts "swap: $name [$old getName] -> [$new getName] is not a change of flavour, left out"
        $inst swapMaster $old
    }
}

# ------------------------------------------------------------------------------
#  Hold by slower flavours
# ------------------------------------------------------------------------------

# Hold misses that the finish ECO left are taken, where a level asks for it,
# by the slowest flavour of the cells on their paths: the launching
# register first, then the logic, then the capturing register. A swap stays
# only if it raises the endpoint's hold slack and leaves setup's worst slack
# and total negative slack no worse.
proc slower_master {inst} {
    set master [$inst getMaster]
    regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {} base
    set slower [[ord::get_db] findMaster [cell_name $base $::slowest_flavour]]
    if {$slower eq "NULL" || $slower eq $master || [$slower getWidth] != [$master getWidth]} {
        return NULL
    }
    return $slower
}

proc endpoint_object {name} {
    if {[string first / $name] >= 0} {
        return [get_pins $name]
    }
    return [get_ports $name]
}

# Cells of a path's data part, from its startpoint on
proc path_cells {path_end} {
    set start [get_full_name [get_property $path_end startpoint]]
    set cells {}
    foreach pin [[$path_end path] pins] {
        if {![$pin is_top_level_port]} {
            set cell [get_full_name [get_cells -of_objects $pin]]
            if {[lindex $cells end] ne $cell} {
                lappend cells $cell
            }
        }
        if {[get_full_name $pin] eq $start} {
            break
        }
    }
    return [lreverse $cells]
}

proc hold_swaps {margin} {
    set swaps {}
    for {set round 1} {$round <= 3} {incr round} {
        set misses {}
        foreach path_end [find_timing_paths -path_delay min -slack_max $margin \
                              -group_path_count 1000 -endpoint_path_count 1] {
            lappend misses [list [get_full_name [get_property $path_end endpoint]] [path_cells $path_end]]
        }
        puts "swap: round $round, [llength $misses] hold endpoints under $margin ps"
        if {[llength $misses] == 0} {
            break
        }
        foreach miss $misses {
            lassign $miss endpoint cells
            set object [endpoint_object $endpoint]
            foreach cell $cells {
                set slack [get_property $object slack_min]
                if {$slack >= $margin} {
                    break
                }
                set inst [sta::sta_to_db_inst [get_cells $cell]]
                set slower [slower_master $inst]
                if {$slower eq "NULL"} {
                    continue
                }
                set master [$inst getMaster]
                set setup [sta::worst_slack -max]
                set tns [sta::total_negative_slack -max]
                $inst swapMaster $slower
                if {[get_property $object slack_min] <= $slack
                    || [sta::worst_slack -max] < min(0.0, $setup)
                    || [sta::total_negative_slack -max] < $tns} {
                    $inst swapMaster $master
                } else {
                    lappend swaps $inst $master
                    puts [format "swap: %s to %s for %s, hold %.1f -> %.1f ps" $cell [$slower getName] \
                        $endpoint $slack [get_property $object slack_min]]
                }
            }
        }
    }
    return $swaps
}

# Modes other than the flow's own, such as func with scan_en held low, are
# searched one at a time. An SDC read on top of another keeps the earlier
# one's exceptions, so only modes whose exceptions are the flow's belong in
# the list. Setup there is judged by that mode alone, so the flow's mode is
# read before and after it, with the inputs' case analysis cleared first,
# and the mode's swaps are undone if the flow's setup got worse. The loop's
# variable is not named mode, since the SDC sets that one.
proc read_flow_constraints {} {
    foreach port [all_inputs] {
        catch {unset_case_analysis $port}
    }
    read_constraints
    set_wire_rc -clock -layer M5
}

set hold_swaps 0
if {[info exists hold_swap_margin_ps]} {
    set slowest_flavour RVT
    if {![info exists hold_swap_modes]} {
        set hold_swap_modes flow
    }
    foreach swap_mode $hold_swap_modes {
        if {$swap_mode ne "flow"} {
            read_flow_constraints
            set setup [sta::worst_slack -max]
            set tns [sta::total_negative_slack -max]
            read_constraints $swap_mode
            set_wire_rc -clock -layer M5
        }
        set swaps [hold_swaps $hold_swap_margin_ps]
        if {$swap_mode ne "flow"} {
            read_flow_constraints
            set new_setup [sta::worst_slack -max]
            set new_tns [sta::total_negative_slack -max]
            if {$new_setup < min(0.0, $setup) || $new_tns < $tns} {
                puts [format "swap: the %s mode's %d swaps took the flow's setup from %.1f to %.1f ps, undone" \
                    $swap_mode [expr {[llength $swaps] / 2}] [expr {$setup * 1e12}] [expr {$new_setup * 1e12}]]
                foreach {inst master} $swaps {
                    $inst swapMaster $master
                }
                set swaps {}
            }
        }
        puts "swap: [expr {[llength $swaps] / 2}] swaps kept for the $swap_mode mode"
        incr hold_swaps [expr {[llength $swaps] / 2}]
    }
}
puts "swap: $hold_swaps swaps for hold"

set file [open $build/7_swaps.txt w]
foreach inst [[ord::get_db_block] getInsts] {
    set old [dict get $masters [$inst getName]]
    set new [$inst getMaster]
    if {$old ne $new} {
        puts $file "[$inst getName] [$old getName] [$new getName]"
    }
}
close $file
report_corners 7_final expected
puts [exec cat $build/7_swaps.txt]
