# ==============================================================================
#  dft_tables.tcl  Scan chain and BIST macro tables of the unit
# ==============================================================================

# Run in openroad from the project's root. TOP_DB, SLICE_DB, TOP_CHAINS and
# SLICE_CHAINS default to the final databases and chain lists in build/,
# and the tables are written to OUTPUT (build/dft by default).
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set top_db       [setting TOP_DB build/hcu/7_final.odb]
set slice_db     [setting SLICE_DB build/hcu_slice/7_final.odb]
set top_chains   [setting TOP_CHAINS build/hcu/scan_chains.txt]
set slice_chains [setting SLICE_CHAINS build/hcu_slice/scan_chains.txt]
set output       [setting OUTPUT build/dft]
foreach path [list $top_db $slice_db $top_chains $slice_chains] {
    if {![file readable $path]} {
        error "dft_tables: cannot read $path"
    }
}
file mkdir $output

# BIST_FAIL bit 4s + bank, with s the slice's number in the register map
set slice_numbers {u_slice_nw 0 u_slice_ne 1 u_slice_sw 2 u_slice_se 3}
set macro_master fakeregfile_128x64

proc plain {name} {
    return [string map {\\ ""} $name]
}

proc microns {value} {
    return [format %.3f [expr {$value / 1000.0}]]
}

# A reStructuredText table, columns as wide as their widest entry
proc write_table {path header rows} {
    set widths {}
    foreach title $header {
        lappend widths [string length $title]
    }
    foreach row $rows {
        set column 0
        foreach entry $row {
            lset widths $column [expr {max([lindex $widths $column], [string length $entry])}]
            incr column
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] " "]
    set file [open $path w]
    puts $file $rule
    puts $file [string trimright [join [lmap title $header width $widths {format %-*s $width $title}] " "]]
    puts $file $rule
    foreach row $rows {
        puts $file [string trimright [join [lmap entry $row width $widths {format %-*s $width $entry}] " "]]
    }
    puts $file $rule
    close $file
}

# ------------------------------------------------------------------------------
#  Chain lists
# ------------------------------------------------------------------------------

# chain INDEX SCAN_IN SCAN_OUT LENGTH PARITY, as scan.tcl writes them
proc read_chains {path} {
    set file [open $path]
    set chains {}
    set number 0
    foreach line [split [read $file] \n] {
        incr number
        if {[regexp {^\s*(#|$)} $line] || [string match "flop *" $line]} {
            continue
        }
        if {![regexp {^chain (\d+) \S+ \S+ (\d+) ([01])$} $line -> index length parity]} {
            error "$path:$number: unparsed line '$line'"
        }
        dict set chains $index [list $length $parity]
    }
    close $file
    if {[dict size $chains] == 0} {
        error "$path lists no chain"
    }
    return $chains
}
set own_chains   [read_chains $top_chains]
set block_chains [read_chains $slice_chains]

# ------------------------------------------------------------------------------
#  Macros in the slice
# ------------------------------------------------------------------------------

set slice_chip [odb::dbDatabase_create]
odb::read_db $slice_chip $slice_db
set slice_block [[$slice_chip getChip] getBlock]
set slice_width [[$slice_block getDieArea] xMax]

set macros {}
foreach inst [$slice_block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
        continue
    }
    set name [plain [$inst getName]]
    if {![regexp {^u_bank_(\d)\.} $name -> bank]} {
        error "dft_tables: macro $name names no bank"
    }
    set box [$inst getBBox]
    dict set macros $bank [list $name [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[dict size $macros] != 4} {
    error "dft_tables: [dict size $macros] macros in the slice, expected 4"
}

# ------------------------------------------------------------------------------
#  Top
# ------------------------------------------------------------------------------

read_db $top_db
set block [ord::get_db_block]

set placed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "hcu_slice"} {
        set box [$inst getBBox]
        dict set placed [$inst getName] [list $inst [$inst getOrient] [$box xMin] [$box yMin]]
    }
}
if {[lsort [dict keys $placed]] ne [lsort [dict keys $slice_numbers]]} {
    error "dft_tables: slices [dict keys $placed] in the top"
}

# The unit's macros, one row per BIST_FAIL bit. A mirrored slice (MY)
# turns each macro about the slice's vertical axis.
set rows {}
dict for {slice number} $slice_numbers {
    lassign [dict get $placed $slice] inst orient origin_x origin_y
    foreach bank {0 1 2 3} {
        lassign [dict get $macros $bank] name macro_orient x_low y_low x_high y_high
        switch $orient {
            R0 {
                set left  [expr {$origin_x + $x_low}]
                set right [expr {$origin_x + $x_high}]
                set turned $macro_orient
            }
            MY {
                set left  [expr {$origin_x + $slice_width - $x_high}]
                set right [expr {$origin_x + $slice_width - $x_low}]
                set turned [dict get {R0 MY MY R0} $macro_orient]
            }
            default {
                error "dft_tables: slice $slice in $orient"
            }
        }
        lappend rows [list [expr {4 * $number + $bank}] "``$slice.$name``" $turned \
            "[microns $left] to [microns $right]" \
            "[microns [expr {$origin_y + $y_low}]] to [microns [expr {$origin_y + $y_high}]]"]
    }
}
write_table $output/bist_macros.rst {Bit Macro Orientation "x (um)" "y (um)"} $rows

# ------------------------------------------------------------------------------
#  Chains at the top's pins
# ------------------------------------------------------------------------------

proc is_repeater {inst} {
    return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
    return [string match INV* [[$inst getMaster] getName]]
}

# From a port forward through buffers and inverters to the pin it feeds
proc follow_load {net} {
    set inversions 0
    while 1 {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            error "dft_tables: net [$net getName] has [llength $loads] loads"
        }
        set iterm [lindex $loads 0]
        set inst [$iterm getInst]
        if {![is_repeater $inst]} {
            return [list $iterm $inversions]
        }
        incr inversions [is_inverter $inst]
        set net [[$inst findITerm Y] getNet]
    }
}

# From a port back through buffers and inverters to the pin that drives it
proc follow_driver {net} {
    set inversions 0
    while 1 {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            error "dft_tables: net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {![is_repeater $inst]} {
            return [list $driver $inversions]
        }
        incr inversions [is_inverter $inst]
        set net [[$inst findITerm A] getNet]
    }
}

set rows {}
foreach bterm [$block getBTerms] {
    set port [plain [$bterm getName]]
    if {![regexp {^scan_in\[(\d+)\]$} $port -> index]} {
        continue
    }
    set out_port [$block findBTerm [string map {scan_in scan_out} [$bterm getName]]]
    if {$out_port eq "NULL"} {
        error "dft_tables: no scan_out\[$index\]"
    }
    lassign [follow_load [$bterm getNet]] first in_inversions
    lassign [follow_driver [$out_port getNet]] last out_inversions
    set first_inst [$first getInst]
    set last_inst [$last getInst]

    if {[[$first_inst getMaster] getName] eq "hcu_slice"} {
        set slice [$first_inst getName]
        set pin [[$first getMTerm] getName]
        if {![regexp {^scan_in\[(\d+)\]$} $pin -> block_index]} {
            error "dft_tables: $port reaches $slice/$pin"
        }
        set expected "scan_out\[$block_index\]"
        if {$last_inst ne $first_inst || [[$last getMTerm] getName] ne $expected} {
            error "dft_tables: $port enters $slice/$pin, scan_out\[$index\] leaves [$last_inst getName]/[[$last getMTerm] getName]"
        }
        lassign [dict get $block_chains $block_index] length parity
        set partition $slice
        set chain "$block_index"
    } else {
        if {![dict exists $own_chains $index]} {
            error "dft_tables: $port reaches [plain [$first_inst getName]], and the top lists no chain $index"
        }
        lassign [dict get $own_chains $index] length parity
        set partition hcu
        set chain $index
    }
    set inverted [expr {($parity + $in_inversions + $out_inversions) % 2}]
    lappend rows [list $index $partition $chain $length [expr {$inverted ? "yes" : "no"}]]
}
if {[llength $rows] == 0} {
    error "dft_tables: the top has no scan_in port"
}

set rows [lmap row [lsort -integer -index 0 $rows] {
    lassign $row index partition chain length inverted
    list "``scan_in\[$index\]``" "``scan_out\[$index\]``" "``$partition``" $chain $length $inverted
}]
write_table $output/scan_chains.rst {"Scan input" "Scan output" Partition "Own chain" Length Inverted} $rows

puts [exec cat $output/scan_chains.rst]
puts [exec cat $output/bist_macros.rst]
