# ==============================================================================
#  abstract.tcl  Abstract LEF and timing model of a finished block
# ==============================================================================

source flow/common/session.tcl

set corner $::env(CORNER)
read_db $build/7_final.odb
read_timing_views $corner

# The SDC picks its port reference from the clock arrivals when it is read,
# so the parasitics are read first.
read_spef $build/7_final.spef

# write_timing_model counts an input's driving cell into every arc, clock
# port included, and set_drive does not take a driving cell away. With the
# data inputs driven, the slice's FF view gave hold arcs 2.4 to 5.9 ps
# shorter than undriven, which the top read as hold it did not have. The
# views are written from a copy of the SDC without set_driving_cell.
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
set view_sdc $build/${top}_view_$corner.sdc
set in [open $::env(SDC_DIR)/$top.sdc]
set out [open $view_sdc w]
while {[gets $in line] >= 0} {
    if {![string match set_driving_cell* [string trimleft $line]]} {
        puts $out $line
    }
}
close $in
close $out
set ::env(SIGNOFF_MODE) flow
read_sdc $view_sdc
set_layer_resistance
set_drive 0 [all_inputs]

write_timing_model -library_name ${top}_$corner -cell_name $top $build/${top}_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/$top.lef
}
