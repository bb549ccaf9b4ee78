# ==============================================================================
#  final.tcl  hcu finish settings
# ==============================================================================

# The lane and crossbar registers came 17 to 21 ps after the free registers
# at FF on the second pass's extracted wires, where the tree stage's
# estimate had them within 12 ps, and their inputs missed hold by up to
# 50 ps. The clock gates are balanced again on the extracted wires, which
# moves those three gates up one buffer, before the timing ECO.
set final_balance_gates 1
set clock_port          clk

# The ECO then repairs slew, setup and hold on the extracted wires, and hold
# keeps 5 ps over the SDC for the wires that change. Its changed nets are
# routed around the old wires. Before the clock ECO its 1,345 hold buffers sat
# mostly on the lane inputs at the spine's south edge, and the detailed router
# stalled there; routed anew, the global route kept 2,197 overflows after 50
# iterations.
set final_eco                   1
set final_repair_design         1

# The resizer's wire estimate left 86 pins over the slew limit at SS after
# the third pass's ECO, on long routed nets of placement buffers in the
# crossbar and on four scan-out port buffers, so nets that miss on the
# extracted wires are split and weak port drivers sized up first. The clock
# port's long wire to the tree's first buffers missed by 10 ps at SS, and
# the clock ECO puts a buffer at the port.
set final_split_slow_nets       1

# Far loads of a clock buffer get a sibling buffer of their own where their
# wire delay exceeds the nearest load's by more than 30 ps, half of
# sign-off's port skew bound (clock_split.tcl). On the repeatable top this
# takes the lane intake's four north leaf buffers, 35 ps after its south
# ones, whose registers missed port skew by 4 ps.
set final_far_clock_spread_ps   30
set final_far_clock_buffer      [cell_name BUFx12]
set final_far_clock_delay       [cell_name BUFx2]
set final_root_buffer           [cell_name BUFx12]

# The unit's clock spread on the first 1.1 build's finish database, 115.0
# ps at SS against the target of 100, came from two ends of the top's tree:
# two crossbar leaves behind a buffer whose net runs 110 um (569.5 ps), and
# the lane intake's far buffer, whose BUFx2 delay brought its 28 registers
# 26 ps ahead of the lane register's mean, with one free register on a
# tree-level buffer (454.5 ps). The clock trim (clock_trim.tcl) swaps the
# masters of the buffers above the unit's earliest and latest top registers,
# timed on the clock ECO's extraction, until the larger of the SS and FF
# spreads is 16 ps under the target, in at most 12 swaps a pass. On the
# build of commit 2031f5c the trim stopped at 104.5 ps with three swaps; on
# the extraction after their route it read 101.9 ps and found three more
# swaps (91.9 ps), so it runs again on the extraction after each pass's
# route. With a margin of 8 ps and two passes, the build of commit f749fa2
# stopped at 91.9 ps and sign-off read 100.1 ps: the routes after the trim
# move the clock arrivals (runs/clock_tree.rst, Section 10.6). The margin is
# the old 8 ps and that 8.2 ps overrun, with a third pass; on a trial of the
# finish stage it ended at 89.2 ps, and the finish database read 89.1 ps.
set final_clock_trim            {100 16 12 3}
# Flat timing counts the port budgets from the mean clock arrival over
# every register of the unit, the slices' included, which on release 1.0
# lay 16.8 ps after the top's own reference at SS on the routed top, and
# three lane inputs that met setup at the top missed it flat by 6.8 ps
# (commit 62113fc). The finish stage measures the flat reference on its
# clock ECO's database, and its ECO and the Vt-swap sessions count the port
# budgets from it.
set final_flat_reference 1

# The timing ECO's own route moves the clock arrivals again. On the build
# of commit f749fa2 the setup offset grew from 20.6 to 28.3 ps between the
# finish stage's measurement and the finished database, and flat timing
# missed setup by 1.5 ps at two lane inputs, whose fix (a delay cell made a
# buffer) is no Vt swap. The flow's sessions therefore count input setup
# from the measured reference plus 10 ps.
set flat_reference_guard_ps 10
set final_groute                incremental
set final_congestion_iterations 50
set final_hold_margin_ps        5
set final_setup_margin_ps       5

# Hold misses that the ECO leaves are taken in the Vt-swap stage by the
# slowest flavour on their paths, up to 8 ps over the SDC. After the clock
# ECO and the timing ECO of the third pass, one scan path missed by 9.3 ps
# at FF, and its two registers in RVT took it to +1.8 ps. The margin was 3
# ps until an input path, lane_bin[49] to beat_slice[8]_reg/D, read +3.5 ps
# at FF in the swap stage's two-corner session and -1.5 ps in sign-off:
# the SDC takes the port reference from the register nearest the mean
# clock arrival of the corners loaded, which is not sign-off's at FF.
set hold_swap_margin_ps 8

# Func, with scan_en held low, is searched too. A mode read on top of the
# flow's keeps the flow's exceptions, so shift, which times rst_n, is not
# searched here.
set hold_swap_modes {flow func}

# In shift, rst_n is a synchronous input on the test budget, and its removal
# check at the reset synchronizer missed by 5.3 ps at FF in sign-off after
# the slew ECO (4.0 ps in an earlier run). The resizer does not repair
# removal, so a delay buffer goes ahead of the synchronizer's reset pins
# when removal.tcl, in a session with shift and FF alone, reads that check
# under 5 ps (it read -3.2 ps where sign-off read -5.3 ps).
set final_removal_modes     shift
set final_removal_margin_ps 5
set final_removal_cell      [cell_name BUFx2 RVT]

# Fillers come in every flavour, since a gap takes the implant of the cells
# beside it.
set fill_cells {}
foreach flavour $vt_flavours {
    lappend fill_cells [cell_name FILLER $flavour] [cell_name FILLERxp5 $flavour]
}
