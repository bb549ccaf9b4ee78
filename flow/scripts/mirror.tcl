# ==============================================================================
#  mirror.tcl  Cell mirroring on the legalised database, in a session of its own
# ==============================================================================

# Mirroring cells to shorten their nets is repeatable only on a database read
# from disk. Run at the end of the tree stage's own session, after its hold
# buffers had been legalised there, it mirrored 12,136, 12,137 and 12,138
# cells of the same top in three runs at the same thread count, and the
# routed tops differed from there on. Read from disk, the same database
# gave 12,138 in each of ten runs, at one and at eight threads. The stage
# that legalises writes its database, and this session mirrors it.
source flow/common/session.tcl

set stage $::env(MIRROR_STAGE)
read_db $build/$stage.odb
optimize_mirroring
check_placement -verbose
write_db $build/$stage.odb
