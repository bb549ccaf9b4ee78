# ==============================================================================
#  flat.tcl  Linked netlists of both levels with their parasitics
# ==============================================================================

# The hand-off netlists and SPEF of one corner, the slices' read under each
# instance. Constraints are read between the netlist and the parasitics.
proc load_flat {corner directory sdc} {
    foreach lib [concat [cell_libs $corner] [list $::macro_lib]] {
        read_liberty $lib
    }
    read_verilog $directory/hcu_slice/hcu_slice.v
    read_verilog $directory/hcu/hcu.v
    link_design hcu
    read_sdc $sdc
    read_spef $directory/hcu/hcu_$corner.spef
    foreach slice {u_slice_nw u_slice_ne u_slice_sw u_slice_se} {
        read_spef -path $slice $directory/hcu_slice/hcu_slice_$corner.spef
    }
}

# The hand-off SDC without its driving cells, and with port delays counted
# from the clock at the clk pin when the reference register is dropped.
proc model_sdc {sdc output {drop_reference 0} {keep_inner 1}} {
    set in [open $sdc]
    set text [string map [list "\\\n" ""] [read $in]]
    close $in
    set out [open $output w]
    foreach line [split $text \n] {
        if {$drop_reference} {
            regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
        }
        if {[string match set_driving_cell* $line]} {
            continue
        }
        if {!$keep_inner && ([string match *get_pins* $line] || [string match *get_lib_cells* $line]
                || [string match current_design* $line])} {
            continue
        }
        puts $out $line
    }
    close $out
}
