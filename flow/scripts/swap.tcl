# ==============================================================================
#  swap.tcl  Vt swap on the routed and filled database
# ==============================================================================

source flow/common/session.tcl
source flow/$level/final.tcl

set timing_corners {SS FF}
read_db $build/6_final.odb
define_corners {*}$timing_corners
foreach corner $timing_corners {
    foreach lib [concat [cell_libs $corner] [list $macro_lib]] {
        read_liberty -corner $corner $lib
    }
    foreach block $hardened_blocks {
        read_liberty -corner $corner build/$block/${block}_$corner.lib
    }
}
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
foreach corner $timing_corners {
    read_spef -corner $corner $build/6_final.spef
}

proc report_corners {report label} {
    set file [open $::build/reports/$report.rpt a]
    foreach corner $::timing_corners {
        set setup [sta::time_ui_sta [sta::worst_slack -corner $corner -max]]
        set tns   [sta::time_ui_sta [sta::total_negative_slack -corner $corner -max]]
        set hold  [sta::time_ui_sta [sta::worst_slack -corner $corner -min]]
        puts $file [format "%-30s %.3f" setup_wns_${label}_${corner}_ns [expr {$setup * 1e9}]]
        puts $file [format "%-30s %.3f" setup_tns_${label}_${corner}_ns [expr {$tns * 1e9}]]
        puts $file [format "%-30s %.3f" hold_wns_${label}_${corner}_ns [expr {$hold * 1e9}]]
    }
    close $file
}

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
# only changes of flavour are kept.
set file [open $build/7_swaps.txt w]
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        error "swap: the repair added $name, which has no wires"
    }
    set old [dict get $masters $name]
    set new [$inst getMaster]
    if {$old eq $new} {
        continue
    }
    regsub {_ASAP7_75t_[A-Z]+$} [$old getName] {} old_base
    regsub {_ASAP7_75t_[A-Z]+$} [$new getName] {} new_base
    if {$old_base eq $new_base && [$old getWidth] == [$new getWidth]} {
        puts $file "$name [$old getName] [$new getName]"
    } else {
        puts "swap: $name [$old getName] -> [$new getName] is not a change of flavour, left out"
    }
}
close $file
report_corners 7_final expected
puts [exec cat $build/7_swaps.txt]
