# ==============================================================================
#  floorplan.tcl  hcu_slice outline, SRAM row and ports
# ==============================================================================

# ------------------------------------------------------------------------------
#  Outline
# ------------------------------------------------------------------------------

# The core is sized from the scan netlist at the routed utilization target.
# It spans the die's full width, so the slice's obstructions cover the whole
# block at the top. The core's top edge lies on a multiple of 2.16 um, where
# rows (0.27 um) and M4 tracks (0.048 um) meet, so the SRAMs sit flush
# against it with their pins on track.
set area [design_area]
set core_target [expr {([dict get $area cell_area] * $area_growth + [dict get $area macro_area]) / $utilization}]

# A routing corridor between the core's north edge and the die's takes the
# nets that cross the SRAM row. The SRAMs block M2 to M4 over their whole
# height, so without it the bank channels are reached only from the south.
set north_corridor 4.32

set raw_height  [expr {sqrt($core_target / $aspect_ratio)}]
set core_height [expr {ceil(($raw_height + $core_margin) / 2.16) * 2.16 - $core_margin}]
set core_top    [expr {$core_margin + $core_height}]
set die_width   [expr {ceil($core_target / $core_height / 0.432) * 0.432}]
set die_height  [expr {$core_top + $core_margin + $north_corridor}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 $core_margin $die_width $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
#  SRAM row
# ------------------------------------------------------------------------------

# Four SRAMs stand along the north edge at the east end, away from the ports.
# Each pair faces a bank channel, the left one mirrored (MY) and the right
# one in R0, whose pins are on its west edge. The pairs stand back to back.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        lappend srams [$inst getName]
    }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 4} {
    error "floorplan: expected four $macro_master instances, found [llength $srams]"
}

set master [[ord::get_db] findMaster $macro_master]
set sram_width  [ord::dbu_to_microns [$master getWidth]]
set sram_height [ord::dbu_to_microns [$master getHeight]]

set sram_y     [expr {$core_top - $sram_height}]
set east_x     [expr {floor(($die_width - $sram_width) / 0.054) * 0.054}]
set channel    [expr {round($bank_channel / 0.054) * 0.054}]

set offsets [list \
    [expr {3 * $sram_width + 2 * $channel}] \
    [expr {2 * $sram_width + $channel}] \
    [expr {$sram_width + $channel}] \
    0.0]
foreach name $srams offset $offsets orient {MY R0 MY R0} {
    place_macro -macro_name $name -location [list [expr {$east_x - $offset}] $sram_y] -orientation $orient
}

# ------------------------------------------------------------------------------
#  Ports
# ------------------------------------------------------------------------------

# Every port lies on the west edge, facing the spine, with clk at
# mid-height. The groups follow from south to north.
set pin_groups {
    update  {upd_*}
    control {rst_n cmd_* bist_fail* evt_*}
    test    {scan_*}
    readout {rdo_*}
}

set grouped {}
set members {}
dict for {group patterns} $pin_groups {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            lappend names [get_name $port]
        }
    }
    dict set members $group $names
    lappend grouped {*}$names
}
foreach port [get_ports *] {
    set name [get_name $port]
    if {$name ne "clk" && $name ni $grouped} {
        error "floorplan: port $name belongs to no pin group"
    }
}

place_pin -pin_name clk -layer $pin_layer -location [list 0 [expr {$die_height / 2}]] -force_to_die_boundary

set edge_low  [expr {$core_margin + 1.0}]
set edge_high [expr {$core_top - 1.0}]
set step      [expr {($edge_high - $edge_low) / [llength $grouped]}]
set low       $edge_low
dict for {group names} $members {
    set high [expr {$low + $step * [llength $names]}]
    set_io_pin_constraint -pin_names $names -region left:$low-$high
    set low $high
}
place_pins -hor_layers $pin_layer -ver_layers M5 -min_distance 2 -min_distance_in_tracks
