# ==============================================================================
#  spine_parts.tcl  Spine cell count by part, hierarchy kept
# ==============================================================================

# Run as yosys -c scripts/spine_parts.tcl with FLOW_HOME set. REPORT names
# the table written, build/size/spine_parts.txt by default.
yosys -import

source flow/common/platform.tcl
source flow/hcu/setup.tcl

set report build/size/spine_parts.txt
if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
    set report $::env(REPORT)
}
set work [file dirname $report]
file mkdir $work

# ------------------------------------------------------------------------------
#  Libraries
# ------------------------------------------------------------------------------

set libs {}
foreach lib [cell_libs SS] {
    if {[file extension $lib] eq ".gz"} {
        set plain $work/[file rootname [file tail $lib]]
        exec gzip -dc $lib > $plain
        set lib $plain
    }
    lappend libs $lib
}
set lib_args {}
foreach lib $libs {
    lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
foreach lib $libs {
    read_liberty -lib $lib
}
read_liberty -lib $macro_lib

# ------------------------------------------------------------------------------
#  Synthesis as in the flow, without flattening
# ------------------------------------------------------------------------------

set sources {}
foreach line [split [read [open rtl/files.f]] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend sources $line
    }
}
read_slang --top $top --keep-hierarchy -D SYNTHESIS --ignore-assertions --no-implicit-memories \
    --blackboxed-module hcu_slice {*}$sources
setattr -unset init
hierarchy -check -top $top
setparam -unset CACHE_ENTRIES t:hcu_slice

synth -top $top -noabc -extra-map +/choices/kogge-stone.v
opt -purge
dfflibmap -liberty [lindex $libs 0] {*}$dont_use_args
opt
setundef -zero

set constraints $work/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $buffer_cell"
puts $file "set_load 4.0"
close $file
abc -D $clock_period_ps -constr $constraints {*}$lib_args {*}$dont_use_args
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high H -locell {*}$tie_low L
insbuf -buf $buffer_cell A Y

# ------------------------------------------------------------------------------
#  Count
# ------------------------------------------------------------------------------

set stat_file $work/spine_parts.json
tee -q -o $stat_file stat -json {*}$lib_args
set file [open $stat_file]
set text [read $file]
close $file

# Local cells and flops of every module, and the modules it instantiates
package require json
set modules [dict get [json::json2dict $text] modules]
set local {}
set flops {}
set children {}
dict for {name figures} $modules {
    set name [string trimleft $name \\]
    set cells 0
    set sequential 0
    set submodules {}
    dict for {type count} [dict get $figures num_cells_by_type] {
        set type [string trimleft $type \\]
        if {[dict exists $modules \\$type] || [dict exists $modules $type]} {
            dict set submodules $type $count
        } elseif {$type ne "hcu_slice"} {
            incr cells $count
            if {[string match DFF* $type]} {
                incr sequential $count
            }
        }
    }
    dict set local $name $cells
    dict set flops $name $sequential
    dict set children $name $submodules
}

proc total {name key} {
    upvar #0 $key table
    set sum [dict get $table $name]
    dict for {child count} [dict get $::children $name] {
        incr sum [expr {$count * [total $child $key]}]
    }
    return $sum
}

# The parts are the spine's instances. Hierarchy is kept per instance, so
# a module is named after its instance (hcu_crossbar$hcu.u_crossbar). The top
# module's own cells are the reset stages, port gating and scan tie cells.
set parts {u_lane_intake u_crossbar u_readout_merge u_color_a u_color_b u_registers u_sequencer u_reset_sync}
set out [open $report w]
puts $out [format "%-18s %-16s %8s %8s" module instance cells flops]
set sum 0
set flop_sum 0
foreach instance $parts {
    set matches [lsearch -all -inline -glob [dict keys $local] "*\$hcu.$instance"]
    if {[llength $matches] != 1} {
        error "spine_parts: [llength $matches] modules for instance $instance after synthesis"
    }
    set module [lindex $matches 0]
    set cells [total $module local]
    set sequential [total $module flops]
    puts $out [format "%-18s %-16s %8d %8d" [lindex [split $module \$] 0] $instance $cells $sequential]
    incr sum $cells
    incr flop_sum $sequential
}
set own [dict get $local hcu]
set own_flops [dict get $flops hcu]
puts $out [format "%-18s %-16s %8d %8d" hcu (own) $own $own_flops]
incr sum $own
incr flop_sum $own_flops
if {$sum != [total hcu local]} {
    error "spine_parts: parts add to $sum, the hierarchy to [total hcu local]"
}
puts $out [format "%-18s %-16s %8d %8d" total "" $sum $flop_sum]
close $out
puts [exec cat $report]
