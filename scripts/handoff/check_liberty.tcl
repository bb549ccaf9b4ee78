# ==============================================================================
#  check_liberty.tcl  Hand-off timing models against the netlist
# ==============================================================================

# Runs in sta and in openroad. LIBERTY holds the models of one level, one
# file per corner; NETLIST and SDC are the level's hand-off netlist and
# func SDC.
foreach name {MODULE LIBERTY NETLIST SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "check_liberty: $name is not set"
    }
}
set module $::env(MODULE)
source scripts/handoff/ports.tcl
set ports [netlist_ports $::env(NETLIST) $module]
set held [held_ports $::env(SDC)]
set unread [unread_inputs $::env(NETLIST) $module]
set hold_free [hold_free_ports $::env(SDC)]
set voltages {SS 0.63 TT 0.70 FF 0.77}

set failures 0
proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

foreach liberty $::env(LIBERTY) {
    set label [file tail $liberty]
    set corner [lindex [split [file rootname $label] _] end]
    if {![dict exists $voltages $corner]} {
        fail "$label: the file name names no corner"
        continue
    }

    # ------------------------------------------------------------------------
    #  Header
    # ------------------------------------------------------------------------

    set file [open $liberty]
    set text [read $file]
    close $file
    if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
        fail "$label: time unit is not 1ps"
    }
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]
            || abs($voltage - [dict get $voltages $corner]) > 1e-6} {
        fail "$label: nominal voltage is not that of corner $corner"
    }

    # ------------------------------------------------------------------------
    #  Cell and pins
    # ------------------------------------------------------------------------

    if {![regexp {^\s*library\s*\(\s*([^\s)]+)\s*\)} $text -> library]} {
        fail "$label: no library group"
        continue
    }
    read_liberty $liberty
    set cell [get_lib_cells -quiet $library/$module]
    if {[llength $cell] != 1} {
        fail "$label: no cell $module"
        continue
    }
    set cell [lindex $cell 0]
    set model {}
    foreach pin [get_lib_pins -of_objects $cell] {
        set name [get_name $pin]
        if {![$pin is_bus] && $name ni {VDD VSS}} {
            dict set model $name [get_property $pin direction]
        }
    }
    dict for {name direction} $ports {
        if {![dict exists $model $name]} {
            fail "$label: port $name of the netlist is missing"
        } elseif {[dict get $model $name] ne $direction} {
            fail "$label: port $name is [dict get $model $name], the netlist's is $direction"
        }
    }
    dict for {name direction} $model {
        if {![dict exists $ports $name]} {
            fail "$label: pin $name is not a port of the netlist"
        }
    }

    # ------------------------------------------------------------------------
    #  Arcs
    # ------------------------------------------------------------------------

    set arcs {}
    foreach set [$cell timing_arc_sets] {
        if {[$set from] ne "NULL"} {
            dict lappend arcs [get_name [$set to]] [list [get_name [$set from]] [$set role]]
        }
    }
    set inputs 0
    set outputs 0
    dict for {name direction} $ports {
        if {$name eq "clk" || $name in $held || $name in $unread} {
            continue
        }
        set found [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
        if {$direction eq "input"} {
            incr inputs
            foreach role {setup hold} {
                if {$role eq "hold" && $name in $hold_free} {
                    continue
                }
                if {[list clk $role] ni $found} {
                    fail "$label: input $name has no $role arc"
                }
            }
        } else {
            incr outputs
            if {[list clk "Reg Clk to Q"] ni $found} {
                fail "$label: output $name has no arc from clk"
            }
        }
    }
    puts [format "%-24s %d inputs and %d outputs with arcs, %d held, %d unread" $label $inputs $outputs \
        [llength $held] [llength $unread]]
}

if {$failures} {
    puts "check_liberty: $failures items failed"
    exit 1
}
puts "check_liberty: [llength $::env(LIBERTY)] models of $module pass"
