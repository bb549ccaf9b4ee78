# ==============================================================================
#  check_chains.tcl  Scan chain lengths against the level's netlist
# ==============================================================================

# Run in openroad from the project's root with LEVEL set. Every link of the
# chains listed in CHAINS (default build/LEVEL/scan_chains.txt) is followed
# back from its SI pin in the design that load_design.tcl finds.

source flow/common/session.tcl
source flow/common/scan.tcl
source scripts/targets/load_design.tcl

set chains_file $build/scan_chains.txt
if {[info exists ::env(CHAINS)]} {
    set chains_file $::env(CHAINS)
}
set chain_limit 400

# ------------------------------------------------------------------------------
#  Chain list
# ------------------------------------------------------------------------------

if {![file readable $chains_file]} {
    error "no chain list $chains_file"
}
set file [open $chains_file]
set chains {}
set members {}
set number 0
foreach line [split [read $file] \n] {
    incr number
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {[regexp {^chain (\d+) (\S+) (\S+) (\d+) [01]$} $line -> index scan_in scan_out length]} {
        dict set chains $index [list $scan_in $scan_out $length]
    } elseif {[regexp {^flop (\d+) (\d+) (\S+) [01]$} $line -> index position name]} {
        dict lappend members $index [list $position $name]
    } else {
        error "$chains_file:$number: unparsed line '$line'"
    }
}
close $file
if {[dict size $chains] == 0} {
    error "$chains_file lists no chain"
}

set faults {}
set listed {}
set longest 0
dict for {index chain} $chains {
    lassign $chain scan_in scan_out length
    set flops [expr {[dict exists $members $index] ? [dict get $members $index] : {}}]
    set longest [expr {max($longest, $length)}]
    if {$length > $chain_limit} {
        lappend faults "chain $index holds $length flops, over $chain_limit"
    }
    if {[llength $flops] != $length} {
        lappend faults "chain $index states $length flops and lists [llength $flops]"
    }
    if {$scan_in ne "scan_in\[$index\]" || $scan_out ne "scan_out\[$index\]"} {
        lappend faults "chain $index runs from $scan_in to $scan_out"
    }
    set expected 0
    foreach flop $flops {
        lassign $flop position name
        if {$position != $expected} {
            lappend faults "chain $index has position $position where $expected belongs"
        }
        if {[dict exists $listed $name]} {
            lappend faults "$name is listed twice"
        }
        dict set listed $name $index
        incr expected
    }
}
foreach index [dict keys $members] {
    if {![dict exists $chains $index]} {
        lappend faults "flops listed on chain $index, which has no chain line"
    }
}

# ------------------------------------------------------------------------------
#  Netlist
# ------------------------------------------------------------------------------

set design [load_design]
set block [ord::get_db_block]

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set scan_flops [plain_name $inst] $inst
    }
}

# The source of a scan input, behind any buffers or HB delay cells that
# hold repair or the port put in its way: a flop's QN or an input port.
proc scan_source {net} {
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return "port [plain_name $bterm]"
                }
            }
            return "nothing"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match HB* $master]} {
            return "[plain_name $inst]/[[$driver getMTerm] getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
    return "nothing"
}

proc find_port {name} {
    foreach bterm [$::block getBTerms] {
        if {[plain_name $bterm] eq $name} {
            return $bterm
        }
    }
    return NULL
}

set links 0
set broken {}
dict for {index chain} $chains {
    lassign $chain scan_in scan_out
    set source "port $scan_in"
    set flops [expr {[dict exists $members $index] ? [dict get $members $index] : {}}]
    foreach flop $flops {
        set name [lindex $flop 1]
        if {![dict exists $scan_flops $name]} {
            lappend broken "$name is no scan flop of $level"
            set source "?"
            continue
        }
        set found [scan_source [[[dict get $scan_flops $name] findITerm SI] getNet]]
        if {$found ne $source} {
            lappend broken "$name/SI from $found where $source is listed"
        } else {
            incr links
        }
        set source "$name/QN"
    }
    set port [find_port $scan_out]
    set found [expr {$port eq "NULL" ? "no port" : [scan_source [$port getNet]]}]
    if {$found ne $source} {
        lappend broken "$scan_out from $found where $source is listed"
    }
}
foreach name [dict keys $scan_flops] {
    if {![dict exists $listed $name]} {
        lappend broken "$name is on no listed chain"
    }
}

# ------------------------------------------------------------------------------
#  Chains of hardened blocks
# ------------------------------------------------------------------------------

# A block's chain must enter from one scan input of this level and leave
# through the scan output of the same index, so that it runs through no
# other block and no flop of this level.
set own_ports {}
dict for {index chain} $chains {
    dict set own_ports [lindex $chain 0] 1
}
set entries {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $hardened_blocks} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match scan_in* $pin]} {
            continue
        }
        set found [scan_source [$iterm getNet]]
        if {![regexp {^port (scan_in\[\d+\])$} $found -> port] || [dict exists $own_ports $port]} {
            lappend broken "[plain_name $inst]/$pin from $found"
            continue
        }
        if {[dict exists $entries $port]} {
            lappend broken "$port feeds [dict get $entries $port] and [plain_name $inst]/$pin"
        }
        dict set entries $port "[plain_name $inst]/[string map {scan_in scan_out} $pin]"
    }
}
set block_chains 0
foreach bterm [$block getBTerms] {
    set port [plain_name $bterm]
    if {![string match scan_in* $port] || [dict exists $own_ports $port]} {
        continue
    }
    set output [find_port [string map {scan_in scan_out} $port]]
    set found [expr {$output eq "NULL" ? "no port" : [scan_source [$output getNet]]}]
    if {![dict exists $entries $port] || $found ne [dict get $entries $port]} {
        set entry [expr {[dict exists $entries $port] ? [dict get $entries $port] : "nothing"}]
        lappend broken "$port enters $entry and [string map {scan_in scan_out} $port] leaves from $found"
    } else {
        incr block_chains
    }
}

# ------------------------------------------------------------------------------
#  Verdict
# ------------------------------------------------------------------------------

set faults [concat $faults $broken]
set ok [expr {[llength $faults] == 0}]
set detail [format "%d chains, longest %d, at most %d, %d of %d scan flops linked as listed" \
    [dict size $chains] $longest $chain_limit $links [dict size $scan_flops]]
if {[llength $hardened_blocks] > 0} {
    append detail ", $block_chains block chains closed"
}
if {!$ok} {
    append detail ", [llength $faults] faults: [join [lrange $faults 0 2] {, }]"
}
puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $level:scan_chains $detail]
puts [format "INFO %-28s %s and %s" $level:scan_sources $chains_file $design]
exit [expr {!$ok}]
