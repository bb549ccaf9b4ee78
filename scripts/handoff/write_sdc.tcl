# ==============================================================================
#  write_sdc.tcl  Hand-off SDC of one level and mode
# ==============================================================================

foreach name {LEVEL MODE DATABASE PARASITICS BLOCK_VIEWS SDC FIGURES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "write_sdc: $name is not set"
    }
}
set level $::env(LEVEL)
source flow/common/platform.tcl
source flow/$level/setup.tcl
set_thread_count 1
suppress_message STA 1212

# ------------------------------------------------------------------------------
#  Design at every corner
# ------------------------------------------------------------------------------

define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat [cell_libs $corner] [list $macro_lib]] {
        read_liberty -corner $corner $lib
    }
    foreach block $hardened_blocks {
        read_liberty -corner $corner $::env(BLOCK_VIEWS)/${block}_$corner.lib
    }
}
read_db $::env(DATABASE)
foreach corner $corners {
    read_spef -corner $corner $::env(PARASITICS)/$corner.spef
}

# ------------------------------------------------------------------------------
#  Constraints of the mode
# ------------------------------------------------------------------------------

# The port reference is taken after the parasitics are read, as sign-off
# does, and from every corner at once, so one file serves all three.
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(SDC_DIR)/$top.sdc
set messages [utl::teeStringEnd]
if {[regexp -line {^.*(not found|ERROR).*$} $messages unmatched]} {
    error "write_sdc: $unmatched"
}
write_sdc -digits 4 $::env(SDC)

# The SRAM's one view is read at every corner, so write_sdc repeats its
# derate once for each copy. Repeated lines are dropped.
set in [open $::env(SDC)]
set lines [split [read $in] \n]
close $in
set seen {}
set out [open $::env(SDC) w]
foreach line $lines {
    if {[string match set_timing_derate* $line] && [dict exists $seen $line]} {
        continue
    }
    dict set seen $line 1
    puts $out $line
}
close $out

# ------------------------------------------------------------------------------
#  Figures for the read-back check
# ------------------------------------------------------------------------------

set file [open $::env(FIGURES) w]
foreach corner $corners {
    foreach {check min_max} {setup max hold min} {
        set slack [worst_slack -corner $corner -$min_max]
        puts $file [format "%-20s %.2f" ${check}_wns_${corner}_ps $slack]
    }
}
close $file
