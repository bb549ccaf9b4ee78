# ==============================================================================
#  corners.tcl  Sessions with the slow and fast corners loaded together
# ==============================================================================

# The finish and Vt-swap stages judge setup at SS and hold at FF in one
# session. The SDC picks its port reference from the clock arrivals that it
# measures when it is read, so a routed session reads the parasitics before
# the SDC. Read before them, on unannotated wires, the reference in a
# session at FF alone came 13 ps early, and input hold read 10 ps from
# sign-off's. With both corners loaded, the SDC takes the register nearest
# the mean at both, which need not be sign-off's at FF; the stages' hold
# margins cover that.
set timing_corners {SS FF}

proc read_corner_views {} {
    define_corners {*}$::timing_corners
    foreach corner $::timing_corners {
        foreach lib [concat [cell_libs $corner] [list $::macro_lib]] {
            read_liberty -corner $corner $lib
        }
        foreach block $::hardened_blocks {
            read_liberty -corner $corner build/$block/${block}_$corner.lib
        }
    }
}

# Parasitics at each corner, then the SDC in the given mode.
proc read_corner_timing {spef {mode flow}} {
    foreach corner $::timing_corners {
        read_spef -corner $corner $spef
    }
    read_routed_constraints $mode
}

proc read_routed_constraints {{mode flow}} {
    set ::clock_tree_built 1
    read_constraints $mode
    set_wire_rc -clock -layer M5
}

# Worst setup slack, its total and worst hold slack at each corner, appended
# to a stage's report.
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

# Where a level asks for it, the finish stage measures the flat unit's port
# reference on its clock ECO's database and the slice's, as flat timing
# picks it (flat_reference.tcl), and the flow's sessions from then on take
# their offsets from it (hcu.sdc).
proc read_flat_reference {{path ""}} {
    if {![info exists ::final_flat_reference] || !$::final_flat_reference} {
        return
    }
    if {$path eq ""} {
        set path $::build/flat_reference.txt
    }
    if {![file readable $path]} {
        error "flat reference: $path not found"
    }
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp -line {^setup_offset_ps\s+(-?[\d.]+)$} $text -> setup]
        || ![regexp -line {^hold_offset_ps\s+(-?[\d.]+)$} $text -> hold]} {
        error "flat reference: no offsets in $path"
    }
    set ::flat_reference_offset_ps [list $setup $hold]
    puts "flat reference: $setup ps at SS, $hold ps at FF from the flow's own"
}

