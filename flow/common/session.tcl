# ==============================================================================
#  session.tcl  OpenROAD session set-up shared by every stage
# ==============================================================================

set level $::env(LEVEL)
source flow/common/platform.tcl
source flow/$level/setup.tcl
set build build/$level

set_thread_count $::env(THREADS)
suppress_message STA 1212

# ------------------------------------------------------------------------------
#  Views
# ------------------------------------------------------------------------------

# Hardened blocks are read from the abstract and the timing models that
# their own flow writes into their build folder.
proc read_physical_views {} {
    read_lef $::tech_lef
    foreach lef [cell_lefs] {
        read_lef $lef
    }
    read_lef $::macro_lef
    foreach block $::hardened_blocks {
        read_lef build/$block/$block.lef
    }
}

proc read_timing_views {corner} {
    foreach lib [cell_libs $corner] {
        read_liberty $lib
    }
    read_liberty $::macro_lib
    foreach block $::hardened_blocks {
        read_liberty build/$block/${block}_$corner.lib
    }
}

proc load_database {stage} {
    read_db $::build/$stage.odb
    read_timing_views SS
    read_constraints
}

# ------------------------------------------------------------------------------
#  Constraints and parasitics
# ------------------------------------------------------------------------------

# The flow reads the SDC in its own mode, where the test controls are free,
# so that shift paths are repaired too. Reports add sign-off's func mode.
proc read_constraints {{mode flow}} {
    set ::env(SIGNOFF_MODE) $mode
    utl::teeStringBegin
    read_sdc $::env(SDC_DIR)/$::top.sdc
    set messages [utl::teeStringEnd]
    if {[regexp -line {^.*not found.*$} $messages unmatched]} {
        error "constraints: a name matches nothing in $mode mode: $unmatched"
    }
    set_layer_resistance
    set_dont_use $::dont_use
}

# Hold repair may use the delay cells that a level names, which the
# platform's list of cells not to use holds back.
proc release_hold_cells {} {
    if {[info exists ::hold_cells] && [llength $::hold_cells] > 0} {
        unset_dont_use [get_lib_cells $::hold_cells]
    }
}

# M8 and M9 carry no resistance in the platform, which stops drop analysis.
proc set_layer_resistance {} {
    source $::platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# ------------------------------------------------------------------------------
#  Power
# ------------------------------------------------------------------------------

# pdngen also pins the straps and rails that reach the die's edge. A level's
# supply pins are its straps on one layer alone.
proc keep_supply_pins {layer} {
    foreach net {VDD VSS} {
        set bterm [[ord::get_db_block] findBTerm $net]
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq $layer} {
                    lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        foreach box $boxes {
            odb::dbBox_create $bpin {*}$box
        }
        $bpin setPlacementStatus FIRM
    }
}

# ------------------------------------------------------------------------------
#  Reports
# ------------------------------------------------------------------------------

proc design_area {} {
    set cells 0
    set slvt_cells 0
    set cell_area 0.0
    set macro_area 0.0
    set tap_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
            set tap_area [expr {$tap_area + $area}]
        } else {
            incr cells
            incr slvt_cells [string match *_SL [$master getName]]
            set cell_area [expr {$cell_area + $area}]
        }
    }
    return [dict create cells $cells slvt_cells $slvt_cells cell_area $cell_area \
        macro_area $macro_area tap_area $tap_area]
}

proc core_area {} {
    set core [[ord::get_db_block] getCoreArea]
    return [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
}

# Utilization counts cells, taps and macros over the core. The free figure
# counts cells and taps over the core outside the macros.
proc report_stage {stage} {
    set area [design_area]
    set core [core_area]
    set cells [expr {[dict get $area cell_area] + [dict get $area tap_area]}]
    set macros [dict get $area macro_area]
    set file [open $::build/reports/$stage.rpt w]
    puts $file [format "%-26s %s"   level $::level]
    puts $file [format "%-26s %s"   stage $stage]
    puts $file [format "%-26s %d"   placed_cells [dict get $area cells]]
    puts $file [format "%-26s %.1f" slvt_cells_pct [expr {100.0 * [dict get $area slvt_cells] / [dict get $area cells]}]]
    puts $file [format "%-26s %.1f" cell_area_um2 [dict get $area cell_area]]
    puts $file [format "%-26s %.1f" tap_area_um2 [dict get $area tap_area]]
    puts $file [format "%-26s %.1f" macro_area_um2 $macros]
    puts $file [format "%-26s %.1f" core_area_um2 $core]
    puts $file [format "%-26s %.1f" utilization_pct [expr {100.0 * ($cells + $macros) / $core}]]
    puts $file [format "%-26s %.1f" free_utilization_pct [expr {100.0 * $cells / ($core - $macros)}]]
    close $file
}

proc report_setup {stage mode} {
    set file [open $::build/reports/$stage.rpt a]
    puts $file [format "%-26s %.3f" setup_wns_${mode}_ns [expr {[sta::worst_slack_cmd max] * 1e9}]]
    puts $file [format "%-26s %.3f" setup_tns_${mode}_ns [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
    close $file
}
