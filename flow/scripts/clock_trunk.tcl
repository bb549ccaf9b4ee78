# ==============================================================================
#  clock_trunk.tcl  Slice clock trunk and its balance against the spine
# ==============================================================================
#
# Sourced by cts.tcl once the spine's tree is built. The slices' clock pins
# were left off that tree and get a trunk of their own here: a root buffer
# beside the clock port drives the spine's tree and the trunk, and the trunk
# reaches the four pins through one buffer at the spine's centre and one
# for each pair of slices. Delay buffers then go ahead of the trunk or of
# the spine's tree, whichever is early, until the slices' registers, counted
# from the pin by the midpoint of the slice view's clock tree path, come
# within half a buffer of the spine's registers at SS.

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Midpoint of the earliest and latest register of a view, rising edge
proc view_latency {lib} {
    set text [exec cat $lib]
    if {![regexp {timing_type : min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([\d.]+)"\)} $text -> early] ||
        ![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([\d.]+)"\)} $text -> late]} {
        error "clock_trunk: no clock tree path in $lib"
    }
    return [expr {($early + $late) / 2.0}]
}

proc rise_arrival {iterm corner} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    return [expr {[dict get $arrivals clk $corner] * 1e12}]
}

# Slices' register mean less the spine's, in ps
proc trunk_offsets {slice_pins} {
    sta::worst_slack_cmd max
    set offsets {}
    foreach corner $::timing_corners {
        set sum 0.0
        foreach iterm $slice_pins {
            set sum [expr {$sum + [rise_arrival $iterm $corner]}]
        }
        set slices [expr {$sum / [llength $slice_pins] + [dict get $::view_latencies $corner]}]
        set spine [expr {[sta::time_ui_sta [mean_clock_arrival clk $corner]] * 1e12}]
        dict set offsets $corner [expr {$slices - $spine}]
    }
    return $offsets
}

# ------------------------------------------------------------------------------
#  Trunk
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set port_net [[$block findBTerm $clock_port] getNet]
set spine_loads [input_loads $port_net]

set view_latencies {}
foreach corner $timing_corners {
    dict set view_latencies $corner [view_latency build/hcu_slice/hcu_slice_$corner.lib]
}

set north {}
set south {}
set centre_x 0.0
set centre_y 0.0
foreach iterm $slice_clock_pins {
    lassign [pin_xy $iterm] x y
    set centre_x [expr {$centre_x + $x / [llength $slice_clock_pins]}]
    set centre_y [expr {$centre_y + $y / [llength $slice_clock_pins]}]
}
foreach iterm $slice_clock_pins {
    lassign [pin_xy $iterm] x y
    if {$y > $centre_y} {
        lappend north $iterm
        set north_y $y
    } else {
        lappend south $iterm
        set south_y $y
    }
}

# The channels between the slices hold no rows, so the root stands at the
# west end of the spine's row level with the port.
set port_box [[$block findBTerm $clock_port] getBBox]
set root_y [ord::dbu_to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set root_x 1e9
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[ord::dbu_to_microns [$box yMin]] <= $root_y && [ord::dbu_to_microns [$box yMax]] > $root_y} {
        set root_x [expr {min($root_x, [ord::dbu_to_microns [$box xMin]] + 1.0)}]
    }
}
if {$root_x > 1e8} {
    error "clock_trunk: no row level with the clock port"
}

set root [add_clock_buffer clkbuf_root $trunk_root_buffer $root_x $root_y $port_net $spine_loads]
set root_net [[$root findITerm Y] getNet]
set trunk [add_clock_buffer clkbuf_trunk $trunk_buffer $centre_x $centre_y $root_net {}]
set trunk_net [[$trunk findITerm Y] getNet]
add_clock_buffer clkbuf_trunk_north $trunk_buffer $centre_x $north_y $trunk_net $north
add_clock_buffer clkbuf_trunk_south $trunk_buffer $centre_x $south_y $trunk_net $south
foreach iterm $slice_clock_pins {
    puts [format "cts: %s on %s" [[$iterm getInst] getName] [[$iterm getNet] getName]]
}
estimate_parasitics -placement

# ------------------------------------------------------------------------------
#  Balance
# ------------------------------------------------------------------------------

set offsets [trunk_offsets $slice_clock_pins]
puts [format "cts: slices' registers %+.1f ps at SS, %+.1f ps at FF from the spine's, before balance" \
    [dict get $offsets SS] [dict get $offsets FF]]

# Each delay buffer goes next to the branch that it delays, so that a chain
# builds up ahead of the spine's first buffer or the trunk's. A buffer that
# overshoots by more than it gained is taken out again.
set trunk_head [[$block findInst clkbuf_trunk] findITerm A]
set delays 0
while {$delays < $max_trunk_delays} {
    set offset [dict get $offsets SS]
    if {abs($offset) < $trunk_tolerance_ps} {
        break
    }
    if {$offset > 0} {
        set side spine
        set loads $spine_loads
    } else {
        set side trunk
        set loads [list $trunk_head]
    }
    set feed [[lindex $loads 0] getNet]
    lassign [pin_xy [lindex $loads 0]] x y
    set delay [add_clock_buffer clkbuf_delay_$delays $trunk_delay_buffer $x $y $feed $loads]
    estimate_parasitics -placement
    set last_offsets $offsets
    set offsets [trunk_offsets $slice_clock_pins]
    puts [format "cts: delay buffer %d ahead of the %s, slices %+.1f ps at SS, %+.1f ps at FF" \
        $delays $side [dict get $offsets SS] [dict get $offsets FF]]
    incr delays
    if {($offset > 0) != ([dict get $offsets SS] > 0)} {
        if {abs([dict get $offsets SS]) > abs($offset)} {
            remove_clock_buffer $delay
            estimate_parasitics -placement
            set offsets $last_offsets
            puts "cts: last delay buffer taken out"
        }
        break
    }
}
puts [format "cts: slices' registers %+.1f ps at SS, %+.1f ps at FF from the spine's, %d delay buffers" \
    [dict get $offsets SS] [dict get $offsets FF] $delays]
