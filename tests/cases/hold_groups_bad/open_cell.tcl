# ==============================================================================
#  open_cell.tcl  A hold cell with its input left open
# ==============================================================================

odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R] hold999999
