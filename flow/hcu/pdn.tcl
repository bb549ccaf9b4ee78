# ==============================================================================
#  pdn.tcl  hcu power grid, M8/M9 mesh down to the slices
# ==============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
#  Core grid
# ------------------------------------------------------------------------------

# The mesh is fed over its M9 straps, as inside the GPU. M1, M2 and M5 serve
# the spine's rows, and M6 and M7 cross the slices. M8 and M9 carry no
# signals, so they take the pitch of M7.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Strap sizes are in floorplan.tcl, whose pin placement keeps off them.
foreach layer {M5 M6 M7 M8 M9} {
    dict with strap_rules $layer {
        add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
    }
}

# Vias above M6 get a wider cut pitch, since pdngen's default arrays break
# the kit's V6 and V8 spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------------------
#  Slices
# ------------------------------------------------------------------------------

# The slices' supply pins are their M5 straps, reached from the M6 straps.
# Sign-off draws a slice's current at its centre row, so extra M6 straps
# between the core's halve the M5 run to the nearest via there.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells hcu_slice
dict with strap_rules M6_slices {
    add_pdn_stripe -grid slices -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid slices -layers {M5 M6}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

keep_supply_pins $supply_pin_layer
