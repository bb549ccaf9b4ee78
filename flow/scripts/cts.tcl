# ==============================================================================
#  cts.tcl  Clock tree stage with post-tree repair
# ==============================================================================

source flow/common/session.tcl
source flow/common/corners.tcl
source flow/$level/cts.tcl

# Repair and reports cover the slow and the fast corner in one session.
read_db $build/3_place.odb
read_corner_views
read_constraints

# Where a level names input ports with a delay cell, each such port's
# buffer becomes that cell, which then carries the hold delay that a hold
# cell behind the buffer carried before.
if {[info exists port_delay_cells]} {
    set swapped 0
    foreach {pattern master} $port_delay_cells {
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} {
                continue
            }
            foreach iterm [[$bterm getNet] getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells $master] 0]
                    incr swapped
                }
            }
        }
    }
    puts "cts: $swapped port buffers made delay cells"
}

# The SDC's setRC.tcl puts clock wires at the platform's 51 ohm/um, where
# the tree's upper levels run on M5 at 19, so every read of it is followed
# by this setting.
proc set_clock_wire_rc {} {
    set_wire_rc -clock -layer M5
}
set_clock_wire_rc

# ------------------------------------------------------------------------------
#  Reports
# ------------------------------------------------------------------------------

proc report_tree {report label} {
    set file [open $::build/reports/$report.rpt a]
    foreach corner $::timing_corners {
        puts $file [format "%-30s %.3f" insertion_${label}_${corner}_ns \
            [expr {[sta::time_ui_sta [mean_clock_arrival clk $corner]] * 1e9}]]
    }
    close $file
    report_clock_skew -setup -digits 1 > $::build/reports/${report}_clock.rpt
    report_clock_skew -hold -digits 1 >> $::build/reports/${report}_clock.rpt
    report_clock_latency -digits 1 >> $::build/reports/${report}_clock.rpt
}

# ------------------------------------------------------------------------------
#  SRAM clock pins
# ------------------------------------------------------------------------------

set detached {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin $detached_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend detached $iterm
            $iterm disconnect
        }
    }
}
puts "cts: [llength $detached] macro clock pins detached"

# A top level takes its slices' clock pins off the net as well, for a trunk
# of their own (clock_trunk.tcl).
set slice_clock_pins {}
if {[info exists slice_clock_pin]} {
    foreach block $hardened_blocks {
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] eq $block} {
                set iterm [$inst findITerm $slice_clock_pin]
                lappend slice_clock_pins $iterm
                $iterm disconnect
            }
        }
    }
    puts "cts: [llength $slice_clock_pins] slice clock pins detached"
}

# ------------------------------------------------------------------------------
#  Tree
# ------------------------------------------------------------------------------

# Without a non-default rule, since repair_timing after the tree can stop on
# the rule's wires (ODB-0445). Dummy loads are left out because, with the
# fast corner's libraries loaded, the builder finds no master for its
# inverter (CTS-0118).
if {![info exists cts_clustering]} {
    set cts_clustering {}
}
clock_tree_synthesis {*}$cts_clustering \
    -root_buf $cts_root_buffer \
    -buf_list $cts_buffers \
    -sink_clustering_enable \
    -apply_ndr none \
    -dont_use_dummy_load \
    -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Each macro's clock pins (25 fF each) get a buffer of their own, fed from
# the input of the nearest leaf buffer. Hung on the leaf itself, they made
# it slow and clocked the macro about 80 ps after the registers. The buffer
# is made in the database, since insert_buffer stops here with EST-0104.
set macro_pins {}
foreach iterm $detached {
    dict lappend macro_pins [$iterm getInst] $iterm
}
set block [ord::get_db_block]
set index 0
set macro_buffers {}
dict for {inst iterms} $macro_pins {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x / [llength $iterms]}]
        set y [expr {$y + $pin_y / [llength $iterms]}]
    }
    set nearest NULL
    set best 1e30
    foreach leaf [$block getInsts] {
        if {![string match clkbuf_leaf_* [$leaf getName]]} {
            continue
        }
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    if {$nearest eq "NULL"} {
        error "cts: no leaf buffer near [$inst getName]"
    }
    set feed [[$nearest findITerm A] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    $buffer setLocation {*}[$nearest getLocation]
    $buffer setPlacementStatus PLACED
    lappend macro_buffers clkbuf_macro_$index
    puts [format "cts: %s on clkbuf_macro_%d, fed from %s at %.1f um" [$inst getName] $index \
        [$feed getName] [ord::dbu_to_microns $best]]
    incr index
}

estimate_parasitics -placement
source flow/scripts/clock_gates.tcl

# The macro buffer adds its own delay into the macros' 50 fF to the leaf's
# input, and on the routed slice of release 1.0 the SRAMs' clock pins came
# 30 to 55 ps after the registers' mean at SS, the latest pins of the unit.
# Where a level asks for it, each macro buffer is fed from higher up the
# tree instead (clock_gates.tcl).
if {[info exists balance_macro_clocks] && $balance_macro_clocks} {
    balance_macro_buffers $macro_buffers
    estimate_parasitics -placement
    balance_macro_buffers $macro_buffers 1
}

# ------------------------------------------------------------------------------
#  Gated branches
# ------------------------------------------------------------------------------

# Where a level asks for it, each gate takes its clock from the buffer
# further up the tree that brings its registers nearest to the free
# registers' mean arrival (clock_gates.tcl).
if {[info exists balance_clock_gates] && $balance_clock_gates} {
    balance_clock_gates $clock_port
    estimate_parasitics -placement
    if {[info exists gate_delay_buffer]} {
        delay_early_gates $clock_port $gate_delay_buffer $gate_tolerance_ps
        estimate_parasitics -placement
    }
}

if {[llength $slice_clock_pins] > 0} {
    source flow/scripts/clock_trunk.tcl
}

# Where a level asks for it, the scan chains are stitched again by clock
# leaf (scan.tcl), ahead of hold repair.
if {[info exists restitch_scan_by_clock] && $restitch_scan_by_clock} {
    source flow/common/scan.tcl
    set unloaded [restitch_scan_chains_by_clock $build/scan_chains.txt]
    estimate_parasitics -placement

    # A chain's new last flop can stand far from its scan_out buffer, and a
    # new scan hop can lengthen a flop's output net. After the stitch, 12
    # pins missed the slew limit by up to 157 ps at SS.
    repair_design
    remove_unloaded_buffers $unloaded
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
#  Repair after the tree
# ------------------------------------------------------------------------------

# Port budgets count from the tree's mean arrival, so the SDC is read again
# once the tree stands.
set ::clock_tree_built 1
read_constraints
set_clock_wire_rc
estimate_parasitics -placement

# Slack of the bare tree, before repair
file delete $build/reports/4_cts_tree.rpt
report_tree 4_cts_tree tree
report_corners 4_cts_tree tree

repair_timing -setup -repair_tns $setup_tns_pct

set before {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] 1
}
release_hold_cells
repair_timing -hold -hold_margin $hold_margin_ps
set_dont_use $::dont_use

if {[catch {detailed_placement} message]} {
    write_db $build/4_cts_failed.odb
    error $message
}
# Mirroring runs on the written database in a session of its own
# (mirror.tcl), where it is repeatable.
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
#  Final reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 4_cts
report_tree 4_cts repaired
report_corners 4_cts repaired

# Hold buffers are the cells that hold repair added.
set hold_count 0
set hold_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
        set master [$inst getMaster]
        incr hold_count
        set hold_area [expr {$hold_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
set cell_area [dict get [design_area] cell_area]
set file [open $build/reports/4_cts.rpt a]
puts $file [format "%-30s %d"   hold_buffers $hold_count]
puts $file [format "%-30s %.1f" hold_buffer_area_um2 $hold_area]
puts $file [format "%-30s %.1f" hold_buffer_area_pct [expr {100.0 * $hold_area / $cell_area}]]
close $file

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $build/reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $build/reports/4_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/4_cts_drv.rpt

write_db $build/4_cts.odb

# Sign-off's functional mode holds the test controls low.
read_constraints func
set_clock_wire_rc
estimate_parasitics -placement
report_corners 4_cts func
puts [exec cat $build/reports/4_cts_tree.rpt $build/reports/4_cts.rpt]
