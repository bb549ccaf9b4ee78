# ==============================================================================
#  abstract.tcl  Abstract LEF and timing model of a finished block
# ==============================================================================

source flow/common/session.tcl

set corner $::env(CORNER)
read_db $build/7_final.odb
read_timing_views $corner

# write_timing_model counts an input's driving cell into every arc, which
# makes hold at the top look too good, so the views take ideal drivers.
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
read_constraints
set_drive 0 [all_inputs]

read_spef $build/7_final.spef
write_timing_model -library_name ${top}_$corner -cell_name $top $build/${top}_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/$top.lef
}
