# ==============================================================================
#  report_collar_select.tcl  Collar select paths to the SRAM pins by mode
# ==============================================================================

# Usage: LEVEL=hcu_slice CHECK_MODE=bist THREADS=2 SDC_DIR=constraints \
#        openroad -no_splash -exit scripts/report_collar_select.tcl

source flow/common/session.tcl
read_db build/hcu_slice/3_place.odb
read_timing_views SS
read_constraints $::env(CHECK_MODE)
estimate_parasitics -placement

set select [get_cells *select_reg]
puts "collar select register: [get_full_name $select], mode $::env(CHECK_MODE)"
report_checks -path_delay max -from $select -group_path_count 3 -format full -digits 3
