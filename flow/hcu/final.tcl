# ==============================================================================
#  final.tcl  hcu finish settings
# ==============================================================================

# The top's global route keeps a dozen overflows at the south edge, which
# stop an incremental global route, so this pass leaves its ECO out and its
# remaining misses stand open. The margins serve the Vt swap stage.
set final_eco             0
set final_hold_margin_ps  0
set final_setup_margin_ps 0

# Fillers come in every flavour, since a gap takes the implant of the cells
# beside it.
set fill_cells {}
foreach flavour $vt_flavours {
    lappend fill_cells [cell_name FILLER $flavour] [cell_name FILLERxp5 $flavour]
}
