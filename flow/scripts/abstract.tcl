# ==============================================================================
#  abstract.tcl  Abstract LEF and timing model of a placed block
# ==============================================================================

source flow/common/session.tcl

set corner $::env(CORNER)
read_db $build/3_place.odb
read_timing_views $corner

# write_timing_model counts an input's driving cell into every arc, which
# makes hold at the top look too good, so the views take ideal drivers.
set ::env(TIMING_VIEW) 1
read_constraints
set_drive 0 [all_inputs]

estimate_parasitics -placement
write_timing_model -library_name ${top}_$corner -cell_name $top $build/${top}_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/$top.lef
}
