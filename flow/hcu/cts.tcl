# ==============================================================================
#  cts.tcl  hcu clock tree and post-tree repair
# ==============================================================================

# Clock wires are estimated on M5 (19 ohm/um) instead of the platform's
# average of 51 ohm/um, which overstates the tree's insertion delay.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
#  Tree
# ------------------------------------------------------------------------------

# The slices' clock pins are sinks whose insertion delay comes from their
# timing models, so the spine's registers are balanced against the slices'
# registers rather than against the slice pins. The views must come from the
# routed slice, because a placed slice's latency differs from the final one.
clock_tree_synthesis \
    -root_buf [cell_name BUFx12] \
    -buf_list [list [cell_name BUFx4] [cell_name BUFx8] [cell_name BUFx12]] \
    -sink_clustering_enable \
    -balance_levels \
    -apply_ndr none

set_propagated_clock [all_clocks]
repair_clock_nets

# ------------------------------------------------------------------------------
#  Repair after the tree
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 6
detailed_placement
check_placement -verbose
