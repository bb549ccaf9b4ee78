# ==============================================================================
#  ports.tcl  Port bits of a module in a Verilog netlist
# ==============================================================================

# Returns a dict of port bit and direction, read from the declarations of
# the module in a netlist written by OpenROAD.
proc netlist_ports {netlist module} {
    set file [open $netlist]
    set ports {}
    set inside 0
    while {[gets $file line] >= 0} {
        if {[regexp "^module $module\\M" $line]} {
            set inside 1
        } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction range high low name]} {
            if {$range eq ""} {
                dict set ports $name $direction
            } else {
                for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                    dict set ports $name\[$bit\] $direction
                }
            }
        } elseif {$inside && [regexp {^endmodule} $line]} {
            break
        }
    }
    close $file
    if {[dict size $ports] == 0} {
        error "no ports of $module in $netlist"
    }
    return $ports
}

# Ports held by case analysis in an SDC written by write_sdc
proc held_ports {sdc} {
    set file [open $sdc]
    set held {}
    while {[gets $file line] >= 0} {
        if {[regexp {^set_case_analysis \S+ \[get_ports \{(\S+)\}\]} $line -> port]} {
            lappend held $port
        }
    }
    close $file
    return $held
}

# Inputs that no instance of the module reads
proc unread_inputs {netlist module} {
    set file [open $netlist]
    set text [read $file]
    close $file
    set start [string first "module $module " $text]
    set end [string first "endmodule" $text $start]
    set body [string range $text $start $end]
    set unread {}
    dict for {name direction} [netlist_ports $netlist $module] {
        if {$direction eq "input" && [string first "($name)" $body] < 0} {
            lappend unread $name
        }
    }
    return $unread
}

# Inputs whose hold check an SDC written by write_sdc removes
proc hold_free_ports {sdc} {
    set file [open $sdc]
    set text [string map [list "\\\n" ""] [read $file]]
    close $file
    return [lmap {match port} [regexp -all -inline {set_false_path -hold\s+-from \[get_ports \{([^\}]+)\}\]} $text] {set port}]
}
