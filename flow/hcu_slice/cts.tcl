# ==============================================================================
#  cts.tcl  hcu_slice clock tree and post-tree repair
# ==============================================================================

# Clock wires are estimated on M5 (19 ohm/um) instead of the platform's
# average of 51 ohm/um, which overstates the tree's insertion delay.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
#  SRAM clock pins
# ------------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers. Their clock pins leave the net for the build
# and join the nearest leaf of the register tree afterwards.
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
        continue
    }
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        lappend sram_clock_pins $iterm
        $iterm disconnect
    }
}

# ------------------------------------------------------------------------------
#  Tree
# ------------------------------------------------------------------------------

# Without a non-default rule, since repair_timing after the tree can stop on
# the rule's wires (ODB-0445).
clock_tree_synthesis \
    -root_buf [cell_name BUFx12] \
    -buf_list [list [cell_name BUFx4] [cell_name BUFx8] [cell_name BUFx12]] \
    -sink_clustering_enable \
    -apply_ndr none

foreach iterm $sram_clock_pins {
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    set best 1e30
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf_leaf_* [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $inst
        }
    }
    $iterm connect [[$nearest findITerm Y] getNet]
}

set_propagated_clock [all_clocks]
repair_clock_nets

# ------------------------------------------------------------------------------
#  Repair after the tree
# ------------------------------------------------------------------------------

# Port budgets count from the tree's mean arrival, so the SDC is read again
# once the tree stands. Hold gets 6 ps of margin, which flat timing of the
# unit loses inside a block.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 6
detailed_placement
check_placement -verbose
