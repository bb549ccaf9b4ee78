# ==============================================================================
#  flat_design.tcl  Loads the assembled unit flat into sta
# ==============================================================================
#
#  CORNER, MODE, SLICE_NETLIST, TOP_NETLIST, SLICE_SPEF and TOP_SPEF name
#  what is loaded. SLICE_SPEF_<instance> names one slice copy's parasitics
#  in place of SLICE_SPEF, and ANNOTATION_REPORT where the annotation
#  check writes its report.

foreach name {CORNER MODE SLICE_NETLIST TOP_NETLIST SLICE_SPEF TOP_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flat_design: $name is not set"
    }
    set [string tolower $name] $::env($name)
}
foreach file [list $slice_netlist $top_netlist $slice_spef $top_spef] {
    if {![file readable $file]} {
        error "flat_design: cannot read $file"
    }
}

source flow/common/platform.tcl
set slices {u_slice_nw u_slice_ne u_slice_sw u_slice_se}

# ------------------------------------------------------------------------------
#  Design
# ------------------------------------------------------------------------------

foreach lib [concat [cell_libs $corner] [list $macro_lib]] {
    read_liberty $lib
}
read_verilog $slice_netlist
read_verilog $top_netlist
link_design hcu

# Parasitics before the SDC, which picks its port reference from the
# clock arrivals when it is read. The top's come first, then each slice's
# under its instance.
read_spef $top_spef
foreach slice $slices {
    set spef $slice_spef
    if {[info exists ::env(SLICE_SPEF_$slice)] && $::env(SLICE_SPEF_$slice) ne ""} {
        set spef $::env(SLICE_SPEF_$slice)
    }
    if {![file readable $spef]} {
        error "flat_design: cannot read $spef"
    }
    read_spef -path $slice $spef
}

source flow/common/annotation.tcl
if {[info exists ::env(ANNOTATION_REPORT)] && $::env(ANNOTATION_REPORT) ne ""} {
    check_annotation $::env(ANNOTATION_REPORT)
} else {
    close [file tempfile annotation_report]
    check_annotation $annotation_report
    file delete $annotation_report
}

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc constraints/hcu.sdc

# The SRAM has a typical view only, so it gets twice the derate of the
# top's SDC at every corner, as in the slice's own.
set sram [get_lib_cells */fakeregfile_128x64]
if {[llength $sram] == 0} {
    error "flat_design: no library cell fakeregfile_128x64"
}
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late  1.10 -cell_delay $sram

# A test case may add constraints of its own.
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
    read_sdc $::env(EXTRA_SDC)
}

# The slice's own SDC holds its collar select register in func mode, which
# the top's SDC cannot name inside a block.
if {$mode eq "func"} {
    foreach slice $slices {
        set register [get_cells $slice/*select_reg]
        if {[llength $register] != 1} {
            error "flat_design: expected one collar select register in $slice, found [llength $register]"
        }
        foreach pin [get_pins -of_objects $register -filter "direction == output"] {
            set_case_analysis [expr {[get_property $pin lib_pin_name] eq "QN"}] $pin
        }
    }
}
