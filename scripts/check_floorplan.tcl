# ==============================================================================
#  check_floorplan.tcl  Placed level against floorplan and scan targets
# ==============================================================================

# Run in openroad from the project's root with LEVEL set. It reads
# build/LEVEL/3_place.odb, or DESIGN (a database, or a DEF with the kit's
# LEFs), and exits 1 when any item fails.

set level $::env(LEVEL)
source flow/common/platform.tcl
source flow/$level/setup.tcl

# Targets of the specification for each level
set targets {
    hcu_slice {max_layer M5 supply_layers {M5} utilization 0.53}
    hcu       {max_layer M7 supply_layers {M9} utilization {}}
}
set target_layer   [dict get $targets $level max_layer]
set supply_layers  [dict get $targets $level supply_layers]
set target_util    [dict get $targets $level utilization]
set chain_limit    400
set channel_limit  12.0

set design build/$level/3_place.odb
if {[info exists ::env(DESIGN)]} {
    set design $::env(DESIGN)
}
if {[file extension $design] eq ".def"} {
    read_lef $tech_lef
    foreach lef [cell_lefs] {
        read_lef $lef
    }
    read_lef $macro_lef
    foreach block $hardened_blocks {
        read_lef build/$block/$block.lef
    }
    read_def $design
} else {
    read_db $design
}

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set failures 0

proc check {item ok detail} {
    puts [format "%-4s %-26s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} {
        incr ::failures
    }
}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

proc layer_level {name} {
    return [[$::tech findLayer $name] getRoutingLevel]
}

set die  [$block getDieArea]
set core [$block getCoreArea]

# ------------------------------------------------------------------------------
#  Flow settings
# ------------------------------------------------------------------------------

check settings:max_layer [expr {$max_layer eq $target_layer}] "setup $max_layer, target $target_layer"
check settings:chain_length [expr {$max_chain_length <= $chain_limit}] "setup $max_chain_length, limit $chain_limit"
if {$target_util ne ""} {
    check settings:utilization [expr {abs($utilization - $target_util) < 1e-6}] "setup $utilization, target $target_util"
}
if {[file extension $design] eq ".odb"} {
    set stored [$block getMaxRoutingLayer]
    check settings:database_layer [expr {$stored > 0 && $stored <= [layer_level $target_layer]}] \
        "database routes to level $stored, target [layer_level $target_layer]"
}

# ------------------------------------------------------------------------------
#  Utilization
# ------------------------------------------------------------------------------

set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
    set used [expr {$used + $area}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set placed_util [expr {$used / $core_area}]
if {$target_util ne ""} {
    check utilization [expr {$placed_util <= $target_util}] \
        [format "%.1f%% placed, at most %.1f%% routed" [expr {100 * $placed_util}] [expr {100 * $target_util}]]
} else {
    set macro_area 0.0
    foreach macro $macros {
        set box [$macro getBBox]
        set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
    }
    puts [format "INFO %-26s %.1f%% placed outside the macros" utilization \
        [expr {100 * ($used - $macro_area) / ($core_area - $macro_area)}]]
}

# ------------------------------------------------------------------------------
#  Keep-outs
# ------------------------------------------------------------------------------

lassign $macro_halo halo_x halo_y
set halo_x [expr {[ord::microns_to_dbu $halo_x] - 1}]
set halo_y [expr {[ord::microns_to_dbu $halo_y] - 1}]
set intruders {}
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo_x}]
    set y0 [expr {[$box yMin] - $halo_y}]
    set x1 [expr {[$box xMax] + $halo_x}]
    set y1 [expr {[$box yMax] + $halo_y}]
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
            lappend intruders "[$cell getName] at [$macro getName]"
        }
    }
}
check keepout:halo [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells inside a [join $macro_halo x] um halo [lrange $intruders 0 2]"

# ------------------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------------------

proc near {a b} {
    return [expr {abs($a - $b) <= [ord::microns_to_dbu 0.06]}]
}

if {$level eq "hcu_slice"} {
    # Four SRAMs in a row against the north edge, the east one flush with
    # the east edge, from west to east MY R0 MY R0.
    set srams {}
    foreach macro $macros {
        if {[[$macro getMaster] getName] eq $macro_master} {
            lappend srams [list [[$macro getBBox] xMin] $macro]
        }
    }
    set srams [lsort -integer -index 0 $srams]
    check macros:count [expr {[llength $srams] == 4}] "[llength $srams] $macro_master"
    set orients {}
    set north 1
    foreach entry $srams {
        set sram [lindex $entry 1]
        lappend orients [$sram getOrient]
        set north [expr {$north && [near [[$sram getBBox] yMax] [$core yMax]]}]
    }
    check macros:orientation [expr {$orients eq {MY R0 MY R0}}] "west to east: $orients"
    check macros:north_edge $north "every SRAM against the core's north edge"
    if {[llength $srams] > 0} {
        set east [[[lindex $srams end 1] getBBox] xMax]
        check macros:east_end [near $east [$core xMax]] "east SRAM ends [format %.3f [um [expr {[$core xMax] - $east}]]] um from the core edge"
    }
} else {
    # Slices flush with the die's corners, R0 east of the spine and MY west
    # of it, with at most 12 um between north and south.
    set centre [expr {([$die xMin] + [$die xMax]) / 2}]
    set sides {}
    foreach macro $macros {
        set box [$macro getBBox]
        set west [expr {[$box xMax] < $centre}]
        set wanted [expr {$west ? "MY" : "R0"}]
        check macros:[$macro getName] \
            [expr {[$macro getOrient] eq $wanted \
                && ([near [$box xMin] [$die xMin]] || [near [$box xMax] [$die xMax]]) \
                && ([near [$box yMin] [$die yMin]] || [near [$box yMax] [$die yMax]])}] \
            "[$macro getOrient] at [um [$box xMin]] [um [$box yMin]], wanted $wanted in a corner"
        dict lappend sides $west $box
    }
    # The channel between north and south slices holds no cells.
    dict for {west boxes} $sides {
        set side [expr {$west ? "west" : "east"}]
        set low  [lindex [lsort -integer [lmap box $boxes {$box yMax}]] 0]
        set high [lindex [lsort -integer [lmap box $boxes {$box yMin}]] end]
        set x0 [lindex [lsort -integer [lmap box $boxes {$box xMin}]] 0]
        set x1 [lindex [lsort -integer [lmap box $boxes {$box xMax}]] end]
        set channel [um [expr {$high - $low}]]
        set inside 0
        foreach cell $cells {
            set box [$cell getBBox]
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $low && [$box yMin] < $high} {
                incr inside
            }
        }
        check macros:channel_$side [expr {$channel >= 0 && $channel <= $channel_limit && $inside == 0}] \
            "plain channel $channel um with $inside cells"
    }
}

# ------------------------------------------------------------------------------
#  Pins
# ------------------------------------------------------------------------------

proc pin_side {bterm} {
    set die [$::block getDieArea]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] <= [$die xMin]} { return west }
            if {[$box xMax] >= [$die xMax]} { return east }
            if {[$box yMin] <= [$die yMin]} { return south }
            if {[$box yMax] >= [$die yMax]} { return north }
        }
    }
    return none
}

proc pin_layers {bterm} {
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    return [lsort -unique $layers]
}

proc pin_centre_y {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

if {$level eq "hcu_slice"} {
    set sides {* west}
} else {
    set sides {lane_* south color_in_* south color_out_* north rdo_* north * west}
}

set misplaced {}
set high_layers {}
set supply_faults {}
foreach bterm [$block getBTerms] {
    set name [string map {\\ ""} [$bterm getName]]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        foreach layer [pin_layers $bterm] {
            if {$layer ni $supply_layers} {
                lappend supply_faults "$name:$layer"
            }
        }
        continue
    }
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            break
        }
    }
    set actual [pin_side $bterm]
    if {$actual ne $side} {
        lappend misplaced "$name:$actual"
    }
    foreach layer [pin_layers $bterm] {
        if {[layer_level $layer] > [layer_level $target_layer]} {
            lappend high_layers "$name:$layer"
        }
    }
}
# No signal pin may touch a supply shape on its own layer.
set straps {}
foreach net {VDD VSS} {
    set supply [$block findNet $net]
    if {$supply eq "NULL"} {
        continue
    }
    foreach swire [$supply getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
set shorted {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            foreach strap $straps {
                lassign $strap layer x0 y0 x1 y1
                if {$layer eq [$box getTechLayer] && [$box xMax] > $x0 && [$box xMin] < $x1 \
                        && [$box yMax] > $y0 && [$box yMin] < $y1} {
                    lappend shorted [$bterm getName]
                    break
                }
            }
        }
    }
}

check pins:sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] off their edge [lrange $misplaced 0 4]"
check pins:layers [expr {[llength $high_layers] == 0}] "[llength $high_layers] above $target_layer [lrange $high_layers 0 4]"
check pins:straps [expr {[llength $shorted] == 0}] "[llength $shorted] on a supply strap [lrange $shorted 0 4]"
check pins:supply [expr {[llength $supply_faults] == 0}] "[llength $supply_faults] supply pin shapes off $supply_layers [lrange $supply_faults 0 4]"

set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set centred {clk}
if {$level eq "hcu"} {
    lappend centred rst_n
}
foreach name $centred {
    set bterm [$block findBTerm $name]
    set offset [expr {$bterm eq "NULL" ? "missing" : [um [expr {abs([pin_centre_y $bterm] - $middle)}]]}]
    check pins:$name [expr {$offset ne "missing" && $offset <= 2.0}] "$offset um from mid-height"
}

# ------------------------------------------------------------------------------
#  Routing
# ------------------------------------------------------------------------------

# Signal wires, where the database has them, stay at or below the target.
set decoder [odb::dbWireDecoder]
set shapes {PATH JUNCTION SHORT VWIRE}
set shapes [lmap shape $shapes {set odb::dbWireDecoder_$shape}]
set routed 0
set over {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    incr routed
    $decoder begin $wire
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$code in $shapes && [[$decoder getLayer] getRoutingLevel] > [layer_level $target_layer]} {
            lappend over [$net getName]
            break
        }
    }
}
check routing:layers [expr {[llength $over] == 0}] "$routed routed nets, [llength $over] above $target_layer [lrange $over 0 2]"

# ------------------------------------------------------------------------------
#  Scan chains
# ------------------------------------------------------------------------------

proc is_flop {master} {
    return [regexp {^(DFF|SDF)} [$master getName]]
}

# Loads reached from a net through buffers, which are scan inputs, scan
# outputs and anything else that a chain must not enter
proc chain_targets {net} {
    set targets {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[string match BUF* [$master getName]]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend targets {*}[chain_targets [$output getNet]]
            }
        } elseif {[$master isBlock]} {
            lappend targets [list block $inst]
        } elseif {[is_flop $master] && $pin eq "SI"} {
            lappend targets [list flop $inst]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend targets [list port $bterm]
        }
    }
    return $targets
}

set scan_flops 0
set other_flops {}
foreach cell $cells {
    set master [$cell getMaster]
    if {[string match SDFH* [$master getName]]} {
        incr scan_flops
    } elseif {[is_flop $master]} {
        lappend other_flops $cell
    }
}

set chains 0
set chained 0
set longest 0
set faults {}
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
        continue
    }
    set targets [chain_targets [$bterm getNet]]
    if {[llength $targets] == 0 || [lindex $targets 0 0] eq "block"} {
        continue
    }
    incr chains
    set length 0
    set visited {}
    while {1} {
        if {[llength $targets] != 1} {
            lappend faults "[$bterm getName] forks or ends after $length"
            break
        }
        lassign [lindex $targets 0] kind object
        if {$kind eq "port"} {
            break
        }
        if {$kind ne "flop" || [dict exists $visited $object]} {
            lappend faults "[$bterm getName] enters [$object getName]"
            break
        }
        dict set visited $object 1
        incr length
        set output [$object findITerm QN]
        if {[$output getNet] eq "NULL"} {
            lappend faults "[$bterm getName] stops at [$object getName]"
            break
        }
        set targets [chain_targets [$output getNet]]
    }
    set chained [expr {$chained + $length}]
    set longest [expr {max($longest, $length)}]
    if {$length > $chain_limit} {
        lappend faults "[$bterm getName] holds $length flops"
    }
}

check scan:chains [expr {$chains > 0 && [llength $faults] == 0}] "$chains chains [lrange $faults 0 2]"
check scan:length [expr {$longest <= $chain_limit}] "longest $longest, limit $chain_limit"
check scan:coverage [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on chains"
set unscanned [lsearch -all -inline -not -regexp [lmap cell $other_flops {[$cell getMaster] getName}] {^DFFASRHQN}]
check scan:unscanned [expr {[llength $unscanned] == 0}] \
    "[llength $other_flops] flops off the chains, [llength $unscanned] of them no synchronizer"

# ------------------------------------------------------------------------------
#  Verdict
# ------------------------------------------------------------------------------

if {$failures > 0} {
    puts "check_floorplan $level: $failures items failed"
    exit 1
}
puts "check_floorplan $level: all items passed"
