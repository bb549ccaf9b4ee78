# ==============================================================================
#  mirror.tcl  Cell mirroring on the legalised database, in a session of its own
# ==============================================================================

# Mirroring cells to shorten their nets is repeatable only on a database read
# from disk. Run at the end of the tree stage's own session, after its hold
# buffers had been legalised there, it mirrored 12,136, 12,137 and 12,138
# cells of the same top in three runs at the same thread count, and the
# routed tops differed from there on; at the end of the placement stage's
# session, 10,461 in two runs and 10,460 in a third. Read from disk, the
# same databases gave 12,138 in each of ten runs, at one and at eight
# threads, and 10,460 in each of four. The placement and tree stages write
# their legalised database, and this session mirrors it; a stage that
# writes a DEF gets it again.
source flow/common/session.tcl

set stage $::env(MIRROR_STAGE)
read_db $build/$stage.odb
optimize_mirroring
check_placement -verbose
write_db $build/$stage.odb
if {[file exists $build/$stage.def]} {
    write_def $build/$stage.def
}
