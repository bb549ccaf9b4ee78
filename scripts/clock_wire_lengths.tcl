# ==============================================================================
#  clock_wire_lengths.tcl  Routed length and layers of every clock net
# ==============================================================================

foreach name {DESIGN OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "clock_wire_lengths: $name is not set"
    }
}
read_db $::env(DESIGN)
set block [ord::get_db_block]

# Each net is classed by its loads: a leaf net drives registers or macros, a
# tree net drives clock buffers or gates only.
set file [open $::env(OUTPUT) w]
puts $file "net,class,loads,length_um,[join [lmap layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {string cat ${layer}_um}] ,]"
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
        continue
    }
    set class tree
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [$master isSequential] || ![regexp {^(BUF|ICG|CKINV|INV)} [$master getName]]} {
            set class leaf
        }
    }
    set lengths [dict create]
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
        dict set lengths $layer 0.0
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set layer ""
    set last {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                            $odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
            set last {}
        } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set layer [[$decoder getLayer] getName]
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $last] == 2 && [dict exists $lengths $layer]} {
                set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                dict set lengths $layer [expr {[dict get $lengths $layer] + [ord::dbu_to_microns $step]}]
            }
            set last $point
        }
    }
    set total [tcl::mathop::+ {*}[dict values $lengths]]
    puts $file [format "%s,%s,%d,%.2f,%s" [$net getName] $class $loads $total \
        [join [lmap layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {format %.2f [dict get $lengths $layer]}] ,]]
    incr count
}
close $file
puts "clock_wire_lengths: $count clock nets"
