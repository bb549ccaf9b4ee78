# ==============================================================================
#  views.tcl  Abstract LEF and timing models from sign-off's database
# ==============================================================================

# tclsh scripts/handoff/views.tcl LEVEL DATABASE PARASITICS SDC BLOCK_VIEWS CORNERS OUTPUT
# flow/scripts/abstract.tcl reads its level's build folder and the SDC in
# SDC_DIR. It runs here in a folder of its own whose build tree links to
# sign-off's database and parasitics, and whose SDC is the hand-off SDC
# without its driving cells.
if {[llength $argv] != 7} {
    error "usage: views.tcl LEVEL DATABASE PARASITICS SDC BLOCK_VIEWS CORNERS OUTPUT"
}
lassign $argv level database parasitics sdc block_views corners output
set root [pwd]
foreach file [list $database $sdc] {
    if {![file readable $file]} {
        error "views: cannot read $file"
    }
}
source flow/$level/setup.tcl

# ------------------------------------------------------------------------------
#  Staged folder
# ------------------------------------------------------------------------------

set work [file normalize [file dirname $output]/work/$level]
file delete -force $work
file mkdir $work/build/$level $work/sdc
file link -symbolic $work/flow $root/flow
file link -symbolic $work/build/$level/7_final.odb [file normalize $database]
foreach block $hardened_blocks {
    file mkdir $work/build/$block
    foreach corner $corners {
        file link -symbolic $work/build/$block/${block}_$corner.lib [file normalize $block_views/${block}_$corner.lib]
    }
}

# write_timing_model counts a driving cell into every arc, so every
# set_driving_cell line is left out of the model's SDC.
set in [open $sdc]
set out [open $work/sdc/$top.sdc w]
set dropped 0
while {[gets $in line] >= 0} {
    if {[string match set_driving_cell* $line]} {
        incr dropped
        continue
    }
    puts $out $line
}
close $in
close $out
if {$dropped == 0} {
    error "views: $sdc sets no driving cell, so it is not a hand-off SDC"
}

# ------------------------------------------------------------------------------
#  One session per corner
# ------------------------------------------------------------------------------

set ::env(LEVEL)   $level
set ::env(SDC_DIR) sdc
foreach corner $corners {
    set spef [file normalize $parasitics/$corner.spef]
    if {![file readable $spef]} {
        error "views: cannot read $spef"
    }
    file delete $work/build/$level/7_final.spef
    file link -symbolic $work/build/$level/7_final.spef $spef
    set ::env(CORNER) $corner
    cd $work
    exec openroad -no_splash -exit flow/scripts/abstract.tcl > $work/abstract_$corner.log 2>@1
    cd $root
    file rename -force $work/build/$level/${top}_$corner.lib $output/${top}_$corner.lib
}
if {"SS" in $corners} {
    file rename -force $work/build/$level/$top.lef $output/$top.lef
}
