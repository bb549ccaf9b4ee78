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

# ------------------------------------------------------------------------------
#  Stitching again after the tree
# ------------------------------------------------------------------------------

# Chains stitched by location hop between flops on different clock leaves,
# and across gated branches, and each such hop needs hold delay. Once the
# tree stands, the flops are ordered along the same snake by their leaf
# buffer's location, and by their own within a leaf, so that most hops stay
# on one leaf. The chains keep their ports, count and lengths. Buffers that
# fed only scan inputs are removed.
proc restitch_scan_chains_by_clock {report} {
    set block [ord::get_db_block]

    # Chains and their heads, traced from each scan input through its port
    # buffers to the net that feeds the chain's first scan input
    set chains {}
    set head_nets {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\\?\[(\d+)\\?\]$} [$bterm getName] -> index]} {
            continue
        }
        set net [$bterm getNet]
        set head NULL
        while {$net ne "NULL"} {
            set loads [net_loads $net]
            if {[lsearch -glob [lmap load $loads {expr {[string match *dbBTerm* $load] ? "port" : [[$load getMTerm] getName]}}] SI] >= 0} {
                set head $net
                break
            }
            if {[llength $loads] != 1 || [string match *dbBTerm* [lindex $loads 0]]
                || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                break
            }
            set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
        }
        if {$head ne "NULL"} {
            lappend chains [list $index [plain_name $bterm] scan_out\[$index\] $head]
        }
    }
    set chains [lsort -integer -index 0 $chains]
    set head_nets [lmap chain $chains {lindex $chain 3}]

    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    set flop_count [llength $flops]
    set chain_count [llength $chains]
    if {$chain_count == 0} {
        error "scan: no stitched chain found"
    }

    set old_nets {}
    foreach flop $flops {
        set si [$flop findITerm SI]
        if {[$si getNet] ne "NULL"} {
            lappend old_nets [$si getNet]
            $si disconnect
        }
    }

    set core [$block getCoreArea]
    set bands [expr {2 * $chain_count}]
    set band_height [expr {double([$core dy]) / $bands}]
    set keyed {}
    foreach flop $flops {
        set leaf [net_driver [[$flop findITerm CLK] getNet]]
        if {$leaf eq "NULL"} {
            error "scan: [$flop getName] has no clock driver"
        }
        lassign [[$leaf getInst] getLocation] leaf_x leaf_y
        lassign [$flop getLocation] x y
        set band [expr {min($bands - 1, max(0, int(($leaf_y - [$core yMin]) / $band_height)))}]
        set leaf_along [expr {$band % 2 ? -$leaf_x : $leaf_x}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $leaf_along [[$leaf getInst] getName] $along $flop]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 [lsort -integer -index 3 $keyed]]]]

    set file [open $report w]
    puts $file "# Scan chains of [$block getName], in shift order from scan_in to scan_out."
    puts $file "# SDFH flops drive the next SI from QN, so every stage inverts."
    puts $file "# Flops are ordered by clock leaf after the tree."
    puts $file "# chain INDEX SCAN_IN SCAN_OUT LENGTH PARITY"
    puts $file "#   PARITY 1: a bit shifted in at scan_in leaves scan_out inverted."
    puts $file "# flop INDEX POSITION INSTANCE PARITY"
    puts $file "#   POSITION 0 is next to scan_in; PARITY 1: the flop holds the scan_in bit inverted."
    puts $file "# Names are the netlist's, without Verilog escapes."
    set first 0
    set hops 0
    set leaf_hops 0
    set number 0
    foreach chain $chains head_net $head_nets {
        lassign $chain index in_name out_name
        set last [expr {($number + 1) * $flop_count / $chain_count}]
        set members [lrange $ordered $first [expr {$last - 1}]]
        set first $last
        set length [llength $members]
        puts $file "chain $index $in_name $out_name $length [expr {$length % 2}]"
        set net $head_net
        set position 0
        set previous_leaf ""
        foreach entry $members {
            set flop [lindex $entry 4]
            [$flop findITerm SI] connect $net
            set net [[$flop findITerm QN] getNet]
            if {$net eq "NULL"} {
                error "scan: [$flop getName] has no QN net"
            }
            if {$position > 0} {
                incr hops
                if {[lindex $entry 2] ne $previous_leaf} {
                    incr leaf_hops
                }
            }
            set previous_leaf [lindex $entry 2]
            puts $file "flop $index $position [plain_name $flop] [expr {$position % 2}]"
            incr position
        }
        set out_port [$block findBTerm [string map {\\ {}} $out_name]]
        if {$out_port eq "NULL"} {
            set out_port [$block findBTerm $out_name]
        }
        if {$out_port eq "NULL"} {
            error "scan: port $out_name not found"
        }
        set input [[[net_driver [$out_port getNet]] getInst] findITerm A]
        if {$input eq "NULL"} {
            error "scan: $out_name has no buffer"
        }
        lappend old_nets [$input getNet]
        $input disconnect
        $input connect $net
        incr number
    }
    close $file
    if {$first != $flop_count} {
        error "scan: $first of $flop_count flops stitched again"
    }

    # Buffers left driving nothing are returned, to be removed once the
    # resizer has repaired the new nets: repair_design crashed on nets
    # destroyed ahead of it, and remove_buffers stops here with EST-0104.
    set unloaded {}
    set nets [lsort -unique $old_nets]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            set loads 0
            foreach load [net_loads $net] {
                if {[string match *dbBTerm* $load] || [[$load getInst] getName] ni $unloaded} {
                    incr loads
                }
            }
            if {$loads > 0} {
                continue
            }
            set driver [net_driver $net]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]
                || [[$driver getInst] getName] in $unloaded} {
                continue
            }
            set inst [$driver getInst]
            lappend unloaded [$inst getName]
            set input [[$inst findITerm A] getNet]
            if {$input ne "NULL"} {
                lappend next $input
            }
        }
        set nets $next
    }
    puts "scan: $flop_count flops stitched again by clock leaf, $leaf_hops of $hops hops between leaves,\
        [llength $unloaded] buffers left without loads"
    return $unloaded
}

proc remove_unloaded_buffers {names} {
    set block [ord::get_db_block]
    foreach name $names {
        set inst [$block findInst $name]
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [llength [net_loads $output]] > 0} {
            error "scan: buffer $name has loads again"
        }
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
    }
    puts "scan: [llength $names] buffers removed"
}
