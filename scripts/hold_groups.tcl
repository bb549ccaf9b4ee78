# ==============================================================================
#  hold_groups.tcl  Top hold cells by startpoint group
# ==============================================================================

# Run in openroad from the project's root. DESIGN names the top's database,
# SLICE_LIB the slice's timing model at FF, COUNT_LOG the log of the target
# check of the same database (scripts/targets/check_level.tcl), and REPORT
# the table. PARASITICS may name the database's SPEF, without which the wires
# are estimated from the placement.
foreach name {DESIGN SLICE_LIB COUNT_LOG REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "hold_groups: $name is not set"
    }
}
foreach name {DESIGN SLICE_LIB COUNT_LOG} {
    if {![file readable $::env($name)]} {
        error "hold_groups: cannot read $::env($name)"
    }
}
set design $::env(DESIGN)
set report $::env(REPORT)

source flow/common/platform.tcl
source flow/hcu/setup.tcl
suppress_message STA 1212

# ------------------------------------------------------------------------------
#  Design and constraints
# ------------------------------------------------------------------------------

read_db $design
foreach lib [concat [cell_libs FF] [list $macro_lib $::env(SLICE_LIB)]] {
    read_liberty $lib
}

# A test case may change the database after it is read.
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
    source $::env(EDIT)
}

# Parasitics before the SDC, which picks its port reference from the clock
# arrivals. The flow's mode is the one in which hold repair ran, with
# scan_en free, so the scan paths are timed.
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) ne ""} {
    read_spef $::env(PARASITICS)
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
}
set ::env(SIGNOFF_MODE) flow
set ::clock_tree_built 1
read_sdc constraints/hcu.sdc

# ------------------------------------------------------------------------------
#  Count of the target check
# ------------------------------------------------------------------------------

set text [exec cat $::env(COUNT_LOG)]
if {![regexp -line {^(?:PASS|FAIL) +hcu:hold_buffer_share +\S+ \((\d+) buffers,} $text -> target_count]} {
    error "hold_groups: no hold buffer count of hcu in $::env(COUNT_LOG)"
}

# ------------------------------------------------------------------------------
#  Hold cells
# ------------------------------------------------------------------------------

# Cells are counted as the target check counts them.
set hold_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
        continue
    }
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        lappend hold_cells [get_cells [$inst getName]]
    }
}

set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}

proc is_block {cell} {
    return [[[sta::sta_to_db_inst $cell] getMaster] isBlock]
}

proc single_stage {cell} {
    return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

proc input_pin {cell} {
    set pins [get_pins -of_objects $cell -filter "direction==input"]
    if {[llength $pins] != 1} {
        error "hold_groups: [get_full_name $cell] has [llength $pins] inputs"
    }
    return $pins
}

# Start of the chain of buffers and inverters that ends at a pin: a port, a
# register, a slice or a logic cell.
proc trace_start {pin} {
    for {set stage 0} {$stage < 100} {incr stage} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || $net eq "NULL"} {
            error "hold_groups: [get_full_name $pin] is not connected"
        }
        set port [get_ports -quiet -of_objects $net -filter "direction==input"]
        if {$port ne ""} {
            return [list port [get_full_name $port]]
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} {
            error "hold_groups: net [get_full_name $net] has [llength $driver] drivers"
        }
        set cell [get_cells -of_objects $driver]
        if {[is_block $cell]} {
            return [list block [get_full_name $driver]]
        }
        if {[dict exists $::registers [get_full_name $cell]]} {
            return [list register [get_full_name $cell]]
        }
        if {![single_stage $cell]} {
            return [list logic [get_full_name $cell]]
        }
        set pin [input_pin $cell]
    }
    error "hold_groups: no start within 100 stages of [get_full_name $pin]"
}

# Library pins of the loads at the end of the chain of buffers and inverters
# that a cell drives, with "port" for an output port
proc trace_loads {cell} {
    set found {}
    set cells [list $cell]
    while {[llength $cells] > 0} {
        set next {}
        foreach current $cells {
            set net [get_nets -of_objects [get_pins -of_objects $current -filter "direction==output"]]
            foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
                set load [get_cells -of_objects $pin]
                if {[single_stage $load] && ![dict exists $::registers [get_full_name $load]]} {
                    lappend next $load
                } else {
                    lappend found [get_property $pin lib_pin_name]
                }
            }
            if {[get_ports -quiet -of_objects $net -filter "direction==output"] ne ""} {
                lappend found port
            }
        }
        set cells $next
    }
    return $found
}

# Startpoint of the worst hold path through a cell
proc timed_start {cell} {
    set paths [find_timing_paths -through [input_pin $cell] -path_delay min -group_path_count 1]
    if {[llength $paths] == 0} {
        error "hold_groups: no timed path through [get_full_name $cell]"
    }
    set start [get_property [lindex $paths 0] startpoint]
    if {[get_ports -quiet [get_full_name $start]] ne ""} {
        return [list port [get_full_name $start]]
    }
    set cell [get_cells -of_objects $start]
    if {[is_block $cell]} {
        return [list block [get_full_name $start]]
    }
    if {[dict exists $::registers [get_full_name $cell]]} {
        return [list register [get_full_name $cell]]
    }
    error "hold_groups: the path through [get_full_name $cell] starts at [get_full_name $start]"
}

# ------------------------------------------------------------------------------
#  Groups
# ------------------------------------------------------------------------------

# Ports by group, the first match wins. Every input of the top must match.
set port_groups {
    inputs_lane_color     {lane_* color_in_*}
    inputs_register_test  {reg_* test_mode scan_en scan_in* rst_n rdo_ready}
}
# Registers by unit
set unit_groups {
    u_readout_merge readout_queue
    u_crossbar      crossbar
}
set group_titles {
    inputs_lane_color    "lane and color inputs"
    inputs_register_test "register and test inputs"
    readout_queue        "readout queue"
    crossbar             crossbar
    scan_hops            "scan hops"
    other                other
}

# Synthesis names a register that drives a unit's output after the top's
# wire (beat_inc[3]_reg), so such a register belongs to the unit whose
# output port the wire connects in the top's RTL. The top's own registers
# (reset stages) are those that hcu.sv assigns itself.
proc read_text {name} {
    set file [open $name]
    set text [read $file]
    close $file
    return $text
}

set wire_units [dict create]
set top_text [read_text rtl/hcu.sv]
foreach {match module instance body} [regexp -all -inline {\n\s*(hcu_\w+)\s+(u_\w+)\s*\(([^;]*)\);} $top_text] {
    if {$module in $hardened_blocks} {
        continue
    }
    set outputs [regexp -all -inline -line {^\s*output\s+logic\y.*\y(\w+)\s*,?\s*$} [read_text rtl/$module.sv]]
    set outputs [lmap {line name} $outputs {set name}]
    foreach {match port wire} [regexp -all -inline {\.(\w+)\s*\(\s*(\w+)} $body] {
        if {$port in $outputs} {
            dict set wire_units $wire $instance
        }
    }
}
foreach {match wire} [regexp -all -inline {\m(\w+)\s*<=} $top_text] {
    dict set wire_units $wire hcu
}
if {[dict size $wire_units] == 0} {
    error "hold_groups: no unit outputs found in rtl/hcu.sv"
}

proc unit_of {name} {
    if {[regexp {^(u_\w+)[./]} $name -> unit]} {
        return $unit
    }
    if {[regexp {^(\w+?)(?:\[\d+\])*_reg$} $name -> wire] && [dict exists $::wire_units $wire]} {
        return [dict get $::wire_units $wire]
    }
    error "hold_groups: no unit for $name"
}

proc port_group {port} {
    regsub {\[\d+\]$} $port "" bus
    dict for {group patterns} $::port_groups {
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                return [list $group $bus]
            }
        }
    }
    error "hold_groups: input $port is in no group"
}

set counts [dict create]
set areas [dict create]
set units [dict create]
set methods [dict create traced 0 timed 0]
dict for {group title} $group_titles {
    dict set counts $group 0
    dict set areas $group 0.0
}
set rows {}
foreach cell $hold_cells {
    lassign [trace_start [input_pin $cell]] kind start
    set method traced
    if {$kind eq "logic"} {
        lassign [timed_start $cell] kind start
        set method timed
    }
    dict incr methods $method

    if {$kind eq "port"} {
        lassign [port_group $start] group unit
    } else {
        set unit [unit_of $start]
        set loads [lsort -unique [trace_loads $cell]]
        if {$kind eq "register" && $loads eq "SI"} {
            set group scan_hops
        } elseif {$kind eq "register" && [dict exists $unit_groups $unit]} {
            set group [dict get $unit_groups $unit]
        } else {
            set group other
        }
    }

    set master [[sta::sta_to_db_inst $cell] getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    dict incr counts $group
    dict set areas $group [expr {[dict get $areas $group] + $area}]
    dict incr units [list $group $unit]
    lappend rows [list [get_full_name $cell] [$master getName] $group $unit $kind $start $method]
}

set total [llength $hold_cells]
set assigned [tcl::mathop::+ {*}[dict values $counts]]
puts [format "hold_groups: %d hold cells, %d assigned, %d in the target check's count (%d traced, %d by timing)" \
    $total $assigned $target_count [dict get $methods traced] [dict get $methods timed]]
if {$assigned != $total || $total != $target_count} {
    error "hold_groups: count mismatch, $assigned cells assigned of $total found against $target_count counted by the target check"
}

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------

set total_area [tcl::mathop::+ {*}[dict values $areas]]
set generator "Generated by scripts/hold_groups.tcl from $design"
set file [open $report w]
puts $file ".. $generator"
puts $file ""
puts $file "=========================== ======= ======= =========="
puts $file "Startpoint group            Cells   Share   Area, um2"
puts $file "=========================== ======= ======= =========="
dict for {group title} $group_titles {
    set count [dict get $counts $group]
    puts $file [format "%-27s %7d %6.1f%% %10.2f" $title $count [expr {100.0 * $count / max(1, $total)}] \
        [dict get $areas $group]]
}
puts $file [format "%-27s %7d %6.1f%% %10.2f" total $total 100.0 $total_area]
puts $file "=========================== ======= ======= =========="
puts $file ""
puts $file "=========================== ============================ ======="
puts $file "Startpoint group            Port or unit                 Cells"
puts $file "=========================== ============================ ======="
dict for {group title} $group_titles {
    foreach key [lsort [dict keys $units]] {
        if {[lindex $key 0] eq $group} {
            puts $file [format "%-27s %-28s %7d" $title [lindex $key 1] [dict get $units $key]]
        }
    }
}
puts $file "=========================== ============================ ======="
close $file

set file [open [file rootname $report].summary w]
puts $file "# $generator"
puts $file [format "%-28s %s" design $design]
dict for {group title} $group_titles {
    puts $file [format "%-28s %d" group_$group [dict get $counts $group]]
}
puts $file [format "%-28s %d" total $total]
puts $file [format "%-28s %d" target_check_count $target_count]
puts $file [format "%-28s %d" traced [dict get $methods traced]]
puts $file [format "%-28s %d" timed [dict get $methods timed]]
foreach key [lsort [dict keys $units]] {
    puts $file [format "%-28s %d" unit_[lindex $key 0]:[lindex $key 1] [dict get $units $key]]
}
close $file

set file [open [file rootname $report].csv w]
puts $file "# $generator"
puts $file "cell,master,group,unit,start_kind,start,method"
foreach row $rows {
    puts $file [join $row ,]
}
close $file
puts [exec cat $report]
