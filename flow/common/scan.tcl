# ==============================================================================
#  scan.tcl  Scan flop swap and chain stitching by location
# ==============================================================================

# ------------------------------------------------------------------------------
#  Swap
# ------------------------------------------------------------------------------

# DFFHQNx1..x3 become SDFHx1..x3 of the same flavour under the same name. SE
# goes to scan_en, SI stays open until the chains are stitched. Synchronizer
# flops (DFFASRHQN) have no scan twin and stay off the chains.
proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm scan_en] getNet]
    set count 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst

        set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$flop findITerm $pin] connect $net
            }
        }
        [$flop findITerm SE] connect $enable
        incr count
    }
    puts "scan: $count flops swapped"
}

# ------------------------------------------------------------------------------
#  Stitching
# ------------------------------------------------------------------------------

proc plain_name {object} {
    return [string map {\\ ""} [$object getName]]
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads $bterm
        }
    }
    return $loads
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_tie_low {iterm} {
    return [string match TIELO* [[[$iterm getInst] getMaster] getName]]
}

# A chain runs from a scan input that drives nothing to the scan output of
# the same index that the RTL holds low, directly or through a port buffer.
proc free_chain_ports {} {
    set block [ord::get_db_block]
    set ports {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![regexp {^scan_in\\?\[(\d+)\\?\]$} $name -> index]} {
            continue
        }
        set in_net [$bterm getNet]
        set out [$block findBTerm [string map {scan_in scan_out} $name]]
        if {$in_net eq "NULL" || $out eq "NULL" || [llength [net_loads $in_net]] > 0} {
            continue
        }
        set driver [net_driver [$out getNet]]
        if {$driver eq "NULL"} {
            continue
        }
        set held [is_tie_low $driver]
        set input [[$driver getInst] findITerm A]
        if {!$held && $input ne "NULL" && [$input getNet] ne "NULL"} {
            set source [net_driver [$input getNet]]
            set held [expr {$source ne "NULL" && [is_tie_low $source]}]
        }
        if {$held} {
            lappend ports [list $index $bterm $out]
        }
    }
    return [lsort -integer -index 0 $ports]
}

# Flops are ordered along a snake of 2N horizontal bands, so that chain i
# covers about two bands and starts and ends near the west edge.
proc stitch_scan_chains {max_length report} {
    set block [ord::get_db_block]
    set ports [free_chain_ports]
    set chain_count [llength $ports]

    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    set flop_count [llength $flops]
    if {$chain_count == 0 || $flop_count == 0} {
        error "scan: $flop_count scan flops and $chain_count free scan port pairs"
    }
    set longest [expr {($flop_count + $chain_count - 1) / $chain_count}]
    if {$longest > $max_length} {
        error "scan: $flop_count flops on $chain_count chains give $longest, over $max_length"
    }

    set core [$block getCoreArea]
    set bands [expr {2 * $chain_count}]
    set band_height [expr {double([$core dy]) / $bands}]
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set band [expr {min($bands - 1, int(($y - [$core yMin]) / $band_height))}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $flop]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

    set file [open $report w]
    puts $file "# Scan chains of [$block getName], in shift order from scan_in to scan_out."
    puts $file "# SDFH flops drive the next SI from QN, so every stage inverts."
    puts $file "# chain INDEX SCAN_IN SCAN_OUT LENGTH PARITY"
    puts $file "#   PARITY 1: a bit shifted in at scan_in leaves scan_out inverted."
    puts $file "# flop INDEX POSITION INSTANCE PARITY"
    puts $file "#   POSITION 0 is next to scan_in; PARITY 1: the flop holds the scan_in bit inverted."
    puts $file "# Names are the netlist's, without Verilog escapes."

    set first 0
    set chain 0
    foreach port $ports {
        lassign $port index in_port out_port
        set last [expr {($chain + 1) * $flop_count / $chain_count}]
        set members [lrange $ordered $first [expr {$last - 1}]]
        set first $last
        set length [llength $members]
        puts $file "chain $index [plain_name $in_port] [plain_name $out_port] $length [expr {$length % 2}]"

        set net [$in_port getNet]
        set position 0
        foreach entry $members {
            set flop [lindex $entry 2]
            [$flop findITerm SI] connect $net
            set output [$flop findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block scan_${index}_$position]
                $output connect $net
            }
            puts $file "flop $index $position [plain_name $flop] [expr {$position % 2}]"
            incr position
        }
        connect_scan_out $out_port $net $index
        incr chain
    }
    close $file
    puts "scan: $flop_count flops on $chain_count chains, longest $longest"
}

# The port keeps its own net behind a buffer. The RTL's buffer is reused,
# and a tie cell gives way to a new one.
proc connect_scan_out {port net index} {
    set block [ord::get_db_block]
    set driver [net_driver [$port getNet]]
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
        $driver disconnect
        remove_unloaded_tie [$driver getInst]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::buffer_cell] scan_out_buffer_$index]
        [$buffer findITerm Y] connect [$port getNet]
        set input [$buffer findITerm A]
    }
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
    if {$tie_net ne "NULL" && [llength [net_loads $tie_net]] == 0} {
        set tie [net_driver $tie_net]
        if {$tie ne "NULL"} {
            odb::dbInst_destroy [$tie getInst]
        }
        odb::dbNet_destroy $tie_net
    }
}

proc remove_unloaded_tie {inst} {
    set net [[$inst findITerm L] getNet]
    if {$net eq "NULL" || [llength [net_loads $net]] == 0} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}
