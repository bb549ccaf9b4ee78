# ==============================================================================
#  extra_cell.tcl  One hold cell more than the target check counted
# ==============================================================================

set block [ord::get_db_block]
set cell [odb::dbInst_create $block [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R] hold999999]
[$cell findITerm A] connect [[$block findBTerm {lane_valid[0]}] getNet]
