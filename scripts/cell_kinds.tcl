# ==============================================================================
#  cell_kinds.tcl  Placed cells of a level by origin
# ==============================================================================

# Run in openroad from the project's root with DESIGN naming a database and
# REPORT the table to write. Cells are counted as the target checks count
# them, without fill, decap, taps, macros and hardened blocks. The origin
# follows from the instance name that each tool gives.
foreach name {DESIGN REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "cell_kinds: $name is not set"
    }
}
if {![file readable $::env(DESIGN)]} {
    error "cell_kinds: cannot read $::env(DESIGN)"
}
read_db $::env(DESIGN)
set block [ord::get_db_block]

# Name patterns in order, the first match wins
set kinds {
    synthesized {{^_\d+_$} {_reg$} {_reg\[} {^u_}}
    port        {{^input\d+$} {^output\d+$}}
    repair      {{^place\d+$} {^fanout\d+$} {^wire\d+$} {^slew\d+$} {^load\d+$} {^load_slew\d+$} {^rebuffer\d+$} {^clone\d+$} {^split\d*$} {^slew_split_\d+$}}
    clock       {{^clkbuf_} {^clkload\d+$} {^delaybuf_\d+_}}
    hold        {{^hold\d+$} {^removal_}}
}

set counts {}
dict for {kind patterns} $kinds {
    dict set counts $kind 0
}
set unknown {}
set total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}
            || [string match DECAP* [$master getName]] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    set found ""
    dict for {kind patterns} $kinds {
        foreach pattern $patterns {
            if {[regexp $pattern $name]} {
                set found $kind
                break
            }
        }
        if {$found ne ""} {
            break
        }
    }
    if {$found eq ""} {
        lappend unknown $name
        continue
    }
    dict incr counts $found
    incr total
}
if {[llength $unknown] > 0} {
    error "cell_kinds: [llength $unknown] cells of no known origin, such as [lrange $unknown 0 4]"
}

set file [open $::env(REPORT) w]
puts $file "# [$block getName] [file normalize $::env(DESIGN)]"
dict for {kind count} $counts {
    puts $file [format "%-12s %7d" $kind $count]
}
puts $file [format "%-12s %7d" total $total]
close $file
puts [exec cat $::env(REPORT)]
