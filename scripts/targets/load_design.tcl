# ==============================================================================
#  load_design.tcl  Level database or DEF for the target checks
# ==============================================================================

# DESIGN names a database, or a DEF that is read with the level's LEFs.
# Without it, build/LEVEL/STAGE.odb is read, 6_final unless STAGE is set.
proc load_design {} {
    set stage 6_final
    if {[info exists ::env(STAGE)]} {
        set stage $::env(STAGE)
    }
    set design $::build/$stage.odb
    if {[info exists ::env(DESIGN)]} {
        set design $::env(DESIGN)
    }
    if {![file exists $design]} {
        error "no database $design"
    }
    if {[file extension $design] eq ".def"} {
        read_physical_views
        read_def $design
    } else {
        read_db $design
    }
    return $design
}
