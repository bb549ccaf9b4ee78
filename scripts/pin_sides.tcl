# ==============================================================================
#  pin_sides.tcl  Pins of a level by edge, group and layer
# ==============================================================================

# Run in openroad from the project's root with DESIGN naming a database and
# REPORT the table to write. Signal pins are grouped by interface, and each
# group's span along its edge is given in um. Supply pins are counted by
# shape, with the pitch of their centres and their longest shape.
foreach name {DESIGN REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "pin_sides: $name is not set"
    }
}
if {![file readable $::env(DESIGN)]} {
    error "pin_sides: cannot read $::env(DESIGN)"
}
read_db $::env(DESIGN)
set block [ord::get_db_block]
set die [$block getDieArea]

# Interface groups of both levels, first match wins
set groups {
    lane      {lane_*}
    color_in  {color_in_*}
    color_out {color_out_*}
    readout   {rdo_*}
    register  {reg_*}
    test      {test_mode scan_*}
    update    {upd_*}
    control   {cmd_* bist_fail* evt_*}
    clock     {clk}
    reset     {rst_n}
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

set rows {}
set supplies {}
foreach bterm [$block getBTerms] {
    set name [string map {\\ ""} [$bterm getName]]
    set signal [$bterm getSigType]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$signal in {POWER GROUND}} {
                set vertical [expr {[$box getDY] >= [$box getDX]}]
                set width [format %.3f [microns [expr {min([$box getDX], [$box getDY])}]]]
                set length [microns [expr {max([$box getDX], [$box getDY])}]]
                set centre [expr {$vertical ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
                dict lappend supplies [list $name $layer $width] [list [microns $centre] $length]
                continue
            }
            set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box yMin] <= [$die yMin]} {
                set edge south
                set along $centre_x
            } elseif {[$box yMax] >= [$die yMax]} {
                set edge north
                set along $centre_x
            } elseif {[$box xMin] <= [$die xMin]} {
                set edge west
                set along $centre_y
            } elseif {[$box xMax] >= [$die xMax]} {
                set edge east
                set along $centre_y
            } else {
                error "pin_sides: pin $name lies on no edge"
            }
            set group ""
            dict for {candidate patterns} $groups {
                foreach pattern $patterns {
                    if {[string match $pattern $name]} {
                        set group $candidate
                        break
                    }
                }
                if {$group ne ""} {
                    break
                }
            }
            if {$group eq ""} {
                error "pin_sides: pin $name belongs to no group"
            }
            dict lappend rows [list $edge $group $layer] [microns $along]
        }
    }
}
if {[dict size $rows] == 0} {
    error "pin_sides: [$block getName] has no signal pins"
}

set file [open $::env(REPORT) w]
puts $file "# [$block getName] [file normalize $::env(DESIGN)], die [microns [$die xMax]] x [microns [$die yMax]] um"
puts $file [format "%-6s %-10s %-6s %6s %9s %9s" edge group layer pins low high]
foreach key [lsort [dict keys $rows]] {
    set positions [dict get $rows $key]
    puts $file [format "%-6s %-10s %-6s %6d %9.3f %9.3f" {*}$key [llength $positions] \
        [tcl::mathfunc::min {*}$positions] [tcl::mathfunc::max {*}$positions]]
}
puts $file [format "%-6s %-10s %-6s %6s %9s %9s %9s %9s" supply net layer shapes width pitch_min pitch_max length]
foreach key [lsort [dict keys $supplies]] {
    lassign $key net layer width
    set shapes [dict get $supplies $key]
    set centres [lsort -real -unique [lmap shape $shapes {lindex $shape 0}]]
    set pitches {}
    foreach low [lrange $centres 0 end-1] high [lrange $centres 1 end] {
        lappend pitches [expr {$high - $low}]
    }
    if {[llength $pitches] == 0} {
        set pitches {0}
    }
    puts $file [format "%-6s %-10s %-6s %6d %9s %9.3f %9.3f %9.3f" supply $net $layer [llength $shapes] $width \
        [tcl::mathfunc::min {*}$pitches] [tcl::mathfunc::max {*}$pitches] \
        [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 1}]]]
}
close $file
puts [exec cat $::env(REPORT)]
