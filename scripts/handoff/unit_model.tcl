# ==============================================================================
#  unit_model.tcl  Timing model of hcu from its flat netlists
# ==============================================================================

# The unit's model is written from both levels' netlists and parasitics,
# not from the slices' own models, because a nested model is timed with an
# ideal edge at every slice pin (up to 37 ps off at scan_out in trials).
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
