# ==============================================================================
#  final.tcl  hcu finish settings
# ==============================================================================

# The route stage repairs the top on its global route with margin, so the
# ECO on the extracted wires takes only what still misses the SDC, and its
# reroute runs only then.
set final_hold_margin_ps  0
set final_setup_margin_ps 0

# Fillers come in every flavour, since a gap takes the implant of the cells
# beside it.
set fill_cells {}
foreach flavour $vt_flavours {
    lappend fill_cells [cell_name FILLER $flavour] [cell_name FILLERxp5 $flavour]
}
