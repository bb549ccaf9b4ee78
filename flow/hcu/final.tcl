# ==============================================================================
#  final.tcl  hcu finish settings
# ==============================================================================

# The ECO repairs slew, setup and hold on the extracted wires, and hold keeps
# 5 ps over the SDC for the wires that change. Its 1,345 hold buffers sit
# mostly on the lane inputs at the spine's south edge. Routed around the old
# wires the detailed router stalled there, and routed anew the global route
# kept 2,197 overflows after 50 iterations, so the top's ECO stays off until
# those inputs need fewer buffers. The settings serve the ECO when it is on.
set final_eco                   0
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
