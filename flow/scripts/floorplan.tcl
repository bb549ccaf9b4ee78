# ==============================================================================
#  floorplan.tcl  Floorplan stage with scan swap, taps and grid
# ==============================================================================

source flow/common/session.tcl
source flow/common/scan.tcl

read_physical_views
read_timing_views SS
read_verilog $build/1_synth.v
link_design $top
read_constraints

swap_scan_flops

source flow/$level/floorplan.tcl

# ------------------------------------------------------------------------------
#  Taps, ties and routing layers
# ------------------------------------------------------------------------------

# A tap every 25 um keeps every cell within the kit's 30 um of one, also in
# the short rows beside macros.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# Ties land on their loads' pins, which for SRAM inputs lie inside the
# macro, so they are left to the placer.
repair_tie_fanout -separation 2 [get_lib_pins */$tie_low/L]
repair_tie_fanout -separation 2 [get_lib_pins */$tie_high/H]
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus NONE
    }
}

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# ------------------------------------------------------------------------------
#  Power grid
# ------------------------------------------------------------------------------

source flow/$level/pdn.tcl

report_stage 2_floorplan
write_db $build/2_floorplan.odb
