# ==============================================================================
#  final.tcl  hcu finish settings
# ==============================================================================

# The ECO repairs slew, setup and hold on the extracted wires, and hold keeps
# 5 ps over the SDC for the wires that change. Its 1,345 hold buffers crowd
# the spine's south edge, where a route around the old wires stalled, so the
# top is routed anew after it.
set final_eco                   1
set final_repair_design         1
set final_groute                full
set final_congestion_iterations 50
set final_hold_margin_ps        5
set final_setup_margin_ps       5

# Fillers come in every flavour, since a gap takes the implant of the cells
# beside it.
set fill_cells {}
foreach flavour $vt_flavours {
    lappend fill_cells [cell_name FILLER $flavour] [cell_name FILLERxp5 $flavour]
}
