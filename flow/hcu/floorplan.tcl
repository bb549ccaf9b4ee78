# ==============================================================================
#  floorplan.tcl  hcu outline, slices around the spine, ports
# ==============================================================================

# ------------------------------------------------------------------------------
#  Outline
# ------------------------------------------------------------------------------

# The slices stand flush with the die's corners, two on each side of the
# spine, with a plain channel between north and south. The north pair sits on
# a multiple of 2.16 um, where rows (0.27 um) and M4 tracks (0.048 um) meet,
# so the slices' pins stay on the top's tracks and the rows fill the die.
set slice_master [[ord::get_db] findMaster hcu_slice]
set slice_width  [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]

set north_y     [expr {ceil(($slice_height + $slice_channel) / 2.16) * 2.16}]
set die_height  [expr {$north_y + $slice_height}]
set die_width   [expr {2 * $slice_width + $spine_width}]
set spine_x     $slice_width
set east_x      [expr {$slice_width + $spine_width}]

if {$north_y - $slice_height > 12.0} {
    error "floorplan: slice channel [expr {$north_y - $slice_height}] um is over 12 um"
}

# The core is the die, since the slices must lie inside it.
initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl

# The first and last rows go, because their outer rails would lie on the
# die's edge and lose their vias (PDN-0195).
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == 0 || [ord::dbu_to_microns [$box yMax]] >= $die_height} {
        odb::dbRow_destroy $row
    }
}

# ------------------------------------------------------------------------------
#  Slices
# ------------------------------------------------------------------------------

# East pair in R0, west pair mirrored (MY) so that their ports face the spine.
set placement [dict create \
    u_slice_sw [list 0       0        MY] \
    u_slice_nw [list 0       $north_y MY] \
    u_slice_se [list $east_x 0        R0] \
    u_slice_ne [list $east_x $north_y R0]]

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "hcu_slice"} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $placement $name]} {
        error "floorplan: no place for slice $name"
    }
    lassign [dict get $placement $name] x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    set placement [dict remove $placement $name]
}
if {[dict size $placement] > 0} {
    error "floorplan: slices [dict keys $placement] not found"
}

# The channels between north and south slices are plain. Their rows keep
# only the part in the spine, and a hard blockage keeps cells out.
set spine_sites [expr {int(round(($east_x - $spine_x) / 0.054))}]
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set low [ord::dbu_to_microns [$box yMin]]
    if {$low >= $slice_height && $low < $north_y} {
        set name [$row getName]
        set row_site [$row getSite]
        set orient [$row getOrient]
        odb::dbRow_destroy $row
        odb::dbRow_create [ord::get_db_block] $name $row_site [ord::microns_to_dbu $spine_x] [$box yMin] \
            $orient HORIZONTAL $spine_sites [$row_site getWidth]
    }
}
create_blockage -region [list 0 $slice_height $spine_x $north_y]
create_blockage -region [list $east_x $slice_height $die_width $north_y]

# The global placer keeps out of the spine's rows along the south and north
# edges, so that the lane and readout wires can fan out from their pins. A
# partial blockage there instead failed the detailed placer's row check on
# the endcaps (DPL-0004).
set edge_band 4.32
create_blockage -region [list $spine_x 0 $east_x $edge_band] -soft
create_blockage -region [list $spine_x [expr {$die_height - $edge_band}] $east_x $die_height] -soft

# ------------------------------------------------------------------------------
#  Ports
# ------------------------------------------------------------------------------

# Lanes and color_in enter south, readout and color_out leave north, on
# every free M7 track over the spine. Register and test ports are on the
# west edge on M6, around clk and rst_n on the centre line.
# Pins are set one by one, because the pin placer takes the whole of an edge
# beside a slice as blocked.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            lappend names [get_name $port]
        }
    }
    return [lsort -dictionary $names]
}

# Supply straps of the top's grid, which pdn.tcl draws. A pin on a track
# under a strap could leave the edge only by a via at once, so those tracks
# take no pin.
set strap_rules [dict create \
    M5        {width 0.12  spacing 0.072 pitch 5.4  offset 0.3} \
    M6        {width 0.288 spacing 0.096 pitch 5.4  offset 0.5} \
    M6_slices {width 0.288 spacing 0.096 pitch 5.4  offset 3.2} \
    M7        {width 0.544 spacing 0.192 pitch 10.8 offset 1.0} \
    M8        {width 1.6   spacing 0.8   pitch 10.8 offset 2.0} \
    M9        {width 1.6   spacing 0.8   pitch 10.8 offset 2.0}]
set strap_clearance 0.1

# Straps over the slices count too, since the west pins lie beside them.
proc under_strap {name position} {
    foreach rule [list $name ${name}_slices] {
        if {![dict exists $::strap_rules $rule]} {
            continue
        }
        dict with ::strap_rules $rule {
            set phase [expr {fmod($position - $offset + $::strap_clearance, $pitch)}]
            if {$phase < 0} {
                set phase [expr {$phase + $pitch}]
            }
            if {$phase < 2 * $width + $spacing + 2 * $::strap_clearance} {
                return 1
            }
        }
    }
    return 0
}

# Every step-th free track of a layer between two coordinates (um)
proc track_slots {name low high {step 2}} {
    set layer [[ord::get_db_tech] findLayer $name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set tracks [expr {[$layer getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
    set slots {}
    set count 0
    foreach track $tracks {
        set position [ord::dbu_to_microns $track]
        if {$position < $low || $position > $high || [under_strap $name $position]} {
            continue
        }
        if {[incr count] % $step == 1 || $step == 1} {
            lappend slots [list $position $name]
        }
    }
    return $slots
}

# Pins in order on the slots nearest to the centre of an edge
proc place_pin_row {names slots centre side} {
    if {[llength $slots] < [llength $names]} {
        error "floorplan: [llength $names] pins for [llength $slots] slots on the $side edge"
    }
    set ranked [lsort -real -index 0 [lmap slot $slots {
        list [expr {abs([lindex $slot 0] - $centre)}] $slot
    }]]
    set chosen [lsort -real -index 0 [lmap entry [lrange $ranked 0 [llength $names]-1] {lindex $entry 1}]]
    set top_edge [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]
    foreach name $names slot $chosen {
        lassign $slot position layer
        switch $side {
            south { set location [list $position 0] }
            north { set location [list $position $top_edge] }
            west  { set location [list 0 $position] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    }
}

set south    [concat [port_names {lane_*}] [port_names {color_in_*}]]
set north    [concat [port_names {rdo_*}] [port_names {color_out_*}]]
set register [port_names {reg_*}]
set test     [port_names {test_mode scan_*}]

set grouped [concat $south $north $register $test clk rst_n]
foreach port [get_ports *] {
    if {[get_name $port] ni $grouped} {
        error "floorplan: port [get_name $port] belongs to no pin group"
    }
}

set centre     [expr {$spine_x + $spine_width / 2}]
set edge_slots [track_slots M7 [expr {$spine_x + 1.0}] [expr {$east_x - 1.0}] 1]
place_pin_row $south $edge_slots $centre south
place_pin_row $north $edge_slots $centre north

# The register port lies south of the centre line and the test port north
# of it, so the west slots are split there.
set middle [expr {$die_height / 2}]
place_pin -pin_name clk   -layer M6 -location [list 0 $middle] -force_to_die_boundary
place_pin -pin_name rst_n -layer M6 -location [list 0 [expr {$middle - 0.512}]] -force_to_die_boundary
# The west pins cross the slices on M6 to the spine, so they take every
# fourth free track.
place_pin_row $register [track_slots M6 1.0 [expr {$middle - 1.0}] 4] [expr {$middle - 1.0}] west
place_pin_row $test [track_slots M6 [expr {$middle + 0.5}] [expr {$die_height - 1.0}] 4] [expr {$middle + 0.5}] west
