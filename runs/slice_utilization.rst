======================================================
Run record: a slice core sized for 53% utilization
======================================================

The requirements set the slice's utilization at 53% of the core on the routed
database (cells, taps and macros over the core), and the checks of the targets
take 52.5% to 53.5%. The slice of the first and second passes came out at
51.2%: its floorplan sized the core for the synthesized cell area grown by
15% (``area_growth 1.15`` in ``flow/hcu_slice/setup.tcl``), and the cells grew
by 8.9% from synthesis to the routed database, with taps another 1.5% of the
cell area.

Trial
=====

The trial set ``area_growth`` to 1.10, the measured growth with the taps
added, in a separate checkout; nothing else in the slice's placement, tree
or route changed. Its Vt-swap stage (``flow/scripts/swap.tcl``) also searched
func for hold, at a margin of 3 ps, since one path from ``scan_in[9]`` to a
pipeline register's scan input read +4 ps at FF in the flow's mode, where
``scan_en`` is free, and -3.3 ps in func, where it is held low. Two swaps to
RVT (the input buffer and the register) took it to +5.1 ps. Neither setting
is in the committed flow, since the top did not close on the trial slice
(below).

Both slices were built by ``make slice THREADS=8`` from an empty build folder;
the 51.2% slice reproduced the figures of its earlier sign-off exactly (setup
+8.7 ps at SS, hold +5.7 ps at FF).

Results
=======

Figures from the flow's reports (``2_floorplan.rpt``, ``5_route.rpt``,
``6_final.rpt``, ``7_final.rpt``) and from ``signoff run
signoff/hcu_slice.toml -j 4`` on each slice.

=============================== ============== ==============
Figure                          growth 1.15    growth 1.10
=============================== ============== ==============
core area                       9,340.5 um2    9,010.7 um2
die area                        9,956.4 um2    9,618.1 um2
utilization at the floorplan    48.0%          49.8%
placed cells (routed)           24,466         24,427
cell area (routed)              3,606.4 um2    3,605.9 um2
utilization (routed)            51.2%          53.0%
router markers by iteration     8,493 1,533    8,627 1,278
                                1,082 10 0     1,008 9 0
setup at SS, routed, extracted  0.000 ns       +0.004 ns
hold at FF, routed, extracted   -0.020 ns      -0.016 ns
finish ECO hold buffers         532            697
sign-off setup (func, SS)       +8.7 ps        +9.3 ps
sign-off hold (func, FF)        +5.7 ps        +3.8 ps
wire length (sign-off)          179,030 um     168,290 um
=============================== ============== ==============

The 53.0% slice passes every check of ``signoff/hcu_slice.toml`` that the
51.2% slice passes, except ``record``, since its die area, core area and
wire length moved by more than 2% from ``runs/signoff.csv``::

    FAIL  record       16 of 19 items passed, 0 s
            fail core_area_um2: 9010.7, recorded as 9340.5 (within 187)
            fail die_area_um2: 9618.1, recorded as 9956.4 (within 199)
            fail wire_length_um: 1.6829e+05, recorded as 1.7903e+05 (within 3.58e+03)
    SIGNOFF FAIL hcu_slice (not signed off): 26 passed; failed: record

The top on the smaller slice
============================

The top's floorplan follows the slice's outline, so the top was built again
on the 53.0% slice (``make top THREADS=8``, with the finish and Vt-swap
scripts of commit a9dfa62). The die shrank from 257.9 x 214.9 um to
252.7 x 210.6 um and the spine from 67.8 um to 65.2 um wide. Placement,
tree and global route went through (no overflow), but the routed top missed
hold at FF by 49 ps (34 ps on the 51.2% slice), and the finish ECO found 919
hold endpoints (307) and inserted 1,303 hold buffers (335). Routed around the
old wires, the detailed router stalled and was stopped after nine
iterations::

    Markers by iteration: 10,016  3,615  2,851  2,645  2,626  2,530  2,370  2,245  2,243

The unit therefore stays on the 51.2% slice, and the target stays open in
``signoff/pending``. The added hold endpoints were not traced to their
source; the slice's port timing views changed with its wires, and the
top's tree was balanced to the new views' latency.

The 53% slice as the unit's slice
=================================

The slice of the 10% growth trial became the unit's slice once the top's
tree was rebuilt (runs/clock_tree.rst). ``make slice THREADS=8`` on the flow
of commit a705354 gave 53.0% utilization on the final database, a die of
9,618.1 um2 against the goal of 9,700 um2, and ``signoff run
signoff/hcu_slice.toml --record`` ended SIGNOFF PASS with 28 checks (setup
+9.3 ps at SS, hold +3.8 ps at FF). A second build of the same commit from
an empty build folder gave the same netlist, DEF, LEF and Liberty. The top
built on it routed with no marker left (runs/top_route.rst, Section 7).

Not checked
===========

Utilizations between the two were not built. The 53.0% slice's hold margin
at FF is 3.8 ps, against 5.7 ps before.
