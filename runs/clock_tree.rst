=====================================
Run record: the top's clock tree
=====================================

The top's tree was rebuilt on the slice at 53% utilization as the
*Chindwin-HCU specification*, Section 8.1, describes it: a root buffer at the
port, a trunk of its own to the four slice clock pins, balanced against the
spine through the slice view's clock tree path, and gated branches aimed at
the free registers. The tree stage is ``flow/scripts/cts.tcl`` with
``flow/scripts/clock_trunk.tcl`` and ``flow/scripts/clock_gates.tcl``, on the
flow of commit a705354. Clock arrival over the whole unit was measured by
``scripts/clock_spread.tcl`` on sign-off's netlists and extracted parasitics
of both levels, before on the top of the flow of commit bdcea17 with its
51.2% slice, after on the new top (sign-off run before its ECO stage, whose
cells are on data nets only) with the 53% slice.


1. Cause
========

The old tree fed the slices' clock pins from the tree's leaf level, about
230 ps after the port at SS, and the tree builder then delayed the spine's
registers to the slices' pins plus their insertion delay. Top registers came
at 520 to 610 ps at SS, and the gated branches spread 90 ps around the free
registers. A count of hold cells by startpoint on the first trunk trial's
database showed where the repair went: 2,131 of 3,631 cells on the lane and
color inputs, 813 behind the readout queue's registers and about 600 behind
the crossbar's. An input's hold needs the derates of its reference's clock
path (5% early and late on about 240 ps at FF) plus the 10 ps uncertainty, so
every ps of insertion and of skew at the input registers costs hold delay.


2. Trials at the tree stage
===========================

Each trial ran the tree stage alone on the same placement (flow of commit
a705354 with the settings named). The figures are from the stage's report,
on placement parasitics.

============================================ ========== ========== ===========
Trial                                        Insertion  Insertion  Hold cells
                                             SS, ps     FF, ps
============================================ ========== ========== ===========
old tree (previous placement and slice)      513        291        4,134
trunk, gates at the free mean                408        236        3,827
trunk, lane and color gates 25 ps early      404        233        3,152
same, with tighter sink clusters             378        221        4,000
trunk, gate aims, HB delay cells for hold    404        233        1,708
============================================ ========== ========== ===========

The last row was taken. Tighter clusters shortened the tree but broke the
balance of 18 gates, which then needed more repair.


3. Clock arrival over the unit
==============================

The figures below are the arrival at every register clock pin of the unit,
SRAM clock pins included, in ps.

============================ ================ ================ ================ ================
Group                        before, SS       after, SS        before, FF       after, FF
============================ ================ ================ ================ ================
top free registers           542 to 583       481 to 531       310 to 344       270 to 308
top gated registers          520 to 609       460 to 556       294 to 361       266 to 343
slice registers (4 slices)   494 to 555       474 to 523       292 to 339       273 to 316
SRAM clock pins              542 to 578       517 to 550       327 to 350       304 to 332
unit, spread                 **115.0**        **96.0**         69.2             76.4
unit, mean                   522.4            492.2            308.1            286.3
============================ ================ ================ ================ ================

Every register of the unit lies within 100 ps of every other at SS and FF.
The slices' register means are 486 to 496 ps at SS against 497 ps for the
spine's free registers. Sign-off's clock check, which holds registers on
port paths to its bound around the mean, passed on the new top.

The gated branches did not reach their aims on the routed wires. At FF the
lane register came 27 ps and the first color station 17 ps after the free
registers, where the tree stage had put them 18 and 23 ps before, because
their subtrees run on the lower metals with more resistance than the tree
stage's estimate. The finish stage's rebalancing moved the lane and crossbar
gates up one buffer, which was as close as a whole buffer allowed. The
crossbar branches spread 77 to 83 ps at SS within themselves. The picture
``runs/hcu_clock_map.png`` shows the arrival at SS by colour, from blue at
460 ps to red at 556 ps in eight equal steps. The late registers are the
crossbar's in the spine's middle.


4. Hold cells
=============

The top had 4,469 hold buffers (``BUFx2``) on the flow of commit bdcea17. On
the new tree it has 2,345 hold cells after the finish stage (all
``HB4xp67``), and its routed ECO stage adds the cells that reading FF alone
asks for (runs/top_route.rst). The placed cell count of the top fell from
29,958 to 27,739 before the ECO.


5. Final build
==============

The top was built again on the same tree with slice views written without
driving cells and every routed session reading the parasitics first (flow
of commit 68f590c, runs/top_route.rst, Section 8). ``scripts/clock_spread.tcl``
on its sign-off exports, in func mode, in ps:

============================ ================ ================
Group                        SS               FF
============================ ================ ================
top free registers           459.8 to 498.7   258.7 to 288.8
top gated registers          455.6 to 536.1   256.7 to 333.2
slice registers (4 slices)   458.6 to 501.0   267.7 to 305.1
SRAM clock pins              500.8 to 528.4   298.0 to 320.9
unit, spread                 **80.5**         **76.4**
unit, mean                   471.4            276.8
============================ ================ ================

Every register of the unit lies within 81 ps of every other at SS and 77 ps
at FF (115.0 and 69.2 ps on the flow of commit bdcea17). The latest
registers are still the crossbar's first slot group (up to 536.1 ps at SS).
The lane register's branch comes 18 ps after the free registers at FF and
the first color station 13 ps after, where both aim 25 ps before them. The
map ``runs/hcu_clock_map.png`` is drawn from this run at SS.

The top holds 2,887 hold cells: 2,886 ``HB4xp67`` delay cells (1,835 from
the tree stage, 1,051 from the finish stage) and one buffer from the ECO
stage, among 28,311 placed cells. The hold cell count fell from 4,469 by a factor of
1.5, not by the large factor aimed at, because the input registers still
need their reference's derates at FF and the gated branches still come
late on the routed wires.


6. Release build
================

``scripts/clock_spread.tcl`` ran on the sign-off exports of the flow of
commit 2bbd035 (netlists equal to the release build's to the byte,
runs/release.rst, Section 8), in func mode, in ps:

============================ ================ ================
Group                        SS               FF
============================ ================ ================
top free registers           479.3 to 512.8   267.7 to 292.4
top gated registers          436.1 to 505.0   249.2 to 294.3
slice registers (4 slices)   482.4 to 537.0   279.1 to 326.5
SRAM clock pins              524.6 to 564.3   309.3 to 342.3
unit, spread                 **128.2**        **93.1**
unit, mean                   497.4            290.0
============================ ================ ================

The unit's registers span 128.2 ps at SS, over the aim of 100 ps and
wider than the 80.5 ps of the final build of Section 5; at FF they span
93.1 ps, within it. Two ends set the figure. The earliest registers are
the lane intake's far loads (436.1 ps), which the finish stage's clock
split (``flow/scripts/clock_split.tcl``) takes off their buffer's long
wire to meet sign-off's port skew bound, and which it moves by the whole
wire delay rather than to their branch's aim. The latest are the SRAM
clock pins of the two south slices (up to 564.3 ps), whose registers come
14 ps after the north slices' (496.8 to 537.0 against 482.4 to 522.6 ps);
against the build of Section 5 the slices' registers come 24 to 36 ps
later and the top's free registers 14 to 20 ps later, on the top that the
changes of runs/release.rst, Sections 1 to 5, made repeatable. Which
branch of the top's tree took the slices' pins later was not traced. No attempt was made on this build to
bring the spread back under 100 ps; it stands as an open item. The map
``runs/hcu_clock_map.png`` is drawn from this run at SS.

The top holds 2,438 hold cells, 5.90% of its cell area (``make targets``
of the release build).


7. Not checked
==============

The trials of Section 2 were judged at the tree stage only. No trial
re-ran the tree with the routed wires' resistance in its estimate, which is
the next step for the gated branches. TT was not measured.
