# ==============================================================================
#  port_slack.tcl  Port slack of the unit, flat or by its model
# ==============================================================================

# ROLE flat times both levels' hand-off netlists and parasitics, ROLE model
# one instance of the hcu model. Both read the hand-off func SDC without its
# driving cells and with port delays counted from the clock at the clk
# pin, since the reference register does not exist in the model. Slack is
# taken with the SDC's derates and again without them, because
# write_timing_model leaves derates out of the model's checks.
foreach name {ROLE CORNER HANDOFF OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "port_slack: $name is not set"
    }
}
set role    $::env(ROLE)
set corner  $::env(CORNER)
set handoff $::env(HANDOFF)
set output  $::env(OUTPUT)
source flow/common/platform.tcl
source scripts/handoff/ports.tcl
source scripts/handoff/flat.tcl

set model $handoff/hcu/hcu_$corner.lib
if {[info exists ::env(MODEL)] && $::env(MODEL) ne ""} {
    set model $::env(MODEL)
}
set netlist $handoff/hcu/hcu.v
set ports [netlist_ports $netlist hcu]
set sdc [file rootname $output].sdc

# ------------------------------------------------------------------------------
#  Design
# ------------------------------------------------------------------------------

if {$role eq "flat"} {
    model_sdc $handoff/hcu/hcu_func.sdc $sdc 1 1
    load_flat $corner $handoff $sdc
} elseif {$role eq "model"} {
    model_sdc $handoff/hcu/hcu_func.sdc $sdc 1 0
    read_liberty $model

    # A wrapper with the unit's ports, each wired to the model's pin
    set wrapper [file rootname $output].v
    set in [open $netlist]
    set out [open $wrapper w]
    set names {}
    set inside 0
    while {[gets $in line] >= 0} {
        if {[regexp {^module hcu\M} $line]} {
            set inside 1
            puts $out [string map {"module hcu " "module hcu_wrapper "} $line]
        } elseif {$inside && [regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $line -> direction range name]} {
            puts $out $line
            lappend names $name
        } elseif {$inside && [regexp {^\s*(wire|\S+\s+\S+\s*\()} $line]} {
            break
        } elseif {$inside} {
            puts $out $line
        }
    }
    close $in
    puts $out " hcu u_hcu ([join [lmap name $names {string cat ".$name" "($name)"}] {, }]);"
    puts $out "endmodule"
    close $out
    read_verilog $wrapper
    link_design hcu_wrapper
    read_sdc $sdc
} else {
    error "port_slack: ROLE is flat or model"
}

# ------------------------------------------------------------------------------
#  Slack at every port
# ------------------------------------------------------------------------------

set slacks {}
foreach derate {ocv nominal} {
    if {$derate eq "nominal"} {
        unset_timing_derate
    }
    dict for {name direction} $ports {
        if {$name eq "clk"} {
            continue
        }
        # An input that the netlist does not read has no path, so no slack.
        set port [get_ports $name]
        if {[llength [get_pins -quiet -of_objects [get_nets -quiet $name]]] == 0} {
            dict lappend slacks $name INF INF
        } else {
            dict lappend slacks $name [get_property $port slack_max] [get_property $port slack_min]
        }
    }
}

set file [open $output w]
dict for {name values} $slacks {
    puts $file [format "%-22s %-6s %s" $name [dict get $ports $name] [join $values]]
}
close $file
