# ==============================================================================
#  final.tcl  hcu_slice finish settings
# ==============================================================================

# The hold ECO on the extracted wires keeps 10 ps over the SDC: 4 to 6 ps
# that flat timing of the unit reads worse than a block alone, and the rest
# for wires that the ECO routes anew.
set final_eco            1
set final_hold_margin_ps 10

# Setup keeps 5 ps, since the router's second pass moves wires that the
# repair saw as extracted.
set final_setup_margin_ps 5
# Fillers come in every flavour, since a gap takes the implant of the cells
# beside it.
set fill_cells {}
foreach flavour $vt_flavours {
    lappend fill_cells [cell_name FILLER $flavour] [cell_name FILLERxp5 $flavour]
}

# Hold misses that the ECO leaves are taken in the Vt-swap stage by the
# slowest flavour on their paths, up to 3 ps over the SDC. At 53%
# utilization the path from scan_in[9] to a pipeline register's scan input
# read +4 ps at FF in the flow's mode and -3.3 ps in func, where scan_en is
# held low, so func is searched too.
set hold_swap_margin_ps 3
set hold_swap_modes     {flow func}
