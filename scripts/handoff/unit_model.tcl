# ==============================================================================
#  unit_model.tcl  Timing model of hcu from its flat netlists
# ==============================================================================

# The unit's model is written from both levels' netlists and parasitics,
# not from the slices' own models. A model built on the slice models times
# every slice pin with an ideal edge, which put scan_out 37 ps off.
foreach name {CORNER HANDOFF SDC OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "unit_model: $name is not set"
    }
}
set corner $::env(CORNER)
source flow/common/platform.tcl
source scripts/handoff/flat.tcl

set sdc $::env(HANDOFF)/work/model_$corner.sdc
model_sdc $::env(SDC) $sdc
load_flat $corner $::env(HANDOFF) $sdc
write_timing_model -library_name hcu_$corner -cell_name hcu $::env(OUTPUT)
