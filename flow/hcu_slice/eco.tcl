# ==============================================================================
#  eco.tcl  hcu_slice ECO round on the routed database
# ==============================================================================

# ECO_PATCH names the round's edit script in eco/. The database and the
# parasitics are those of the frozen design.
foreach corner $corners {
    read_spef -corner $corner build/signoff/hcu_slice/parasitics/$corner.spef
}

# ------------------------------------------------------------------------------
#  Edits
# ------------------------------------------------------------------------------

# Cells that the patch leaves alone are locked, so only new and resized cells
# move in legalisation.
set before {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [$inst getMaster]
}

remove_fillers
global_route -start_incremental
source $::env(ECO_PATCH)

set changed {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [$inst getMaster]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Nets on changed cells lose their old wires and are routed again.
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental

# ------------------------------------------------------------------------------
#  Routing
# ------------------------------------------------------------------------------

detailed_route -output_drc $build/reports/eco_drc.rpt
filler_placement [list [cell_name FILLERxp5] [cell_name FILLER] [cell_name DECAPx1] [cell_name DECAPx2]]
global_connect
