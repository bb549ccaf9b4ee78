# ==============================================================================
#  check_lef.tcl  Hand-off abstracts against the netlists
# ==============================================================================

# LEFS and NETLISTS list the abstract and netlist of each level, in the same
# order, the slice before the top.
foreach name {LEFS NETLISTS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "check_lef: $name is not set"
    }
}
source flow/common/platform.tcl
source scripts/handoff/ports.tcl

set failures 0
proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

read_lef $tech_lef
foreach lef [cell_lefs] {
    read_lef $lef
}
read_lef $macro_lef

foreach lef $::env(LEFS) netlist $::env(NETLISTS) {
    set label [file tail $lef]
    set module [file rootname $label]
    read_lef $lef
    set master [[ord::get_db] findMaster $module]
    if {$master eq "NULL"} {
        fail "$label: no macro $module"
        continue
    }

    # ------------------------------------------------------------------------
    #  Outline
    # ------------------------------------------------------------------------

    if {[$master getType] ne "BLOCK"} {
        fail "$label: class [$master getType], not BLOCK"
    }
    set width  [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    if {$width <= 0 || $height <= 0} {
        fail "$label: empty outline"
    }

    # ------------------------------------------------------------------------
    #  Pins
    # ------------------------------------------------------------------------

    set ports [netlist_ports $netlist $module]
    set pins {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set shapes 0
        foreach mpin [$mterm getMPins] {
            incr shapes [llength [$mpin getGeometry]]
        }
        if {$shapes == 0} {
            fail "$label: pin $name has no shape"
        }
        if {[$mterm getSigType] in {POWER GROUND}} {
            dict set pins $name [$mterm getSigType]
            continue
        }
        dict set pins $name [string tolower [$mterm getIoType]]
        if {![dict exists $ports $name]} {
            fail "$label: pin $name is not a port of the netlist"
        }
    }
    dict for {name direction} $ports {
        if {![dict exists $pins $name]} {
            fail "$label: port $name of the netlist has no pin"
        } elseif {[dict get $pins $name] ne $direction} {
            fail "$label: pin $name is [dict get $pins $name], the netlist's port is $direction"
        }
    }
    foreach {name type} {VDD POWER VSS GROUND} {
        if {![dict exists $pins $name] || [dict get $pins $name] ne $type} {
            fail "$label: no $type pin $name"
        }
    }
    puts [format "%-16s %.3f x %.3f um, %d signal pins" $label $width $height [dict size $ports]]
}

if {$failures} {
    puts "check_lef: $failures items failed"
    exit 1
}
puts "check_lef: [llength $::env(LEFS)] abstracts pass"
