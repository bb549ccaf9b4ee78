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


8. Release 1.1: causes and trials
=================================

Release 1.0 was built again from an empty folder on commit 70d2d02, whose
flow is that of commit 2bbd035, to give the extracted wires and databases
that the trials below start from. Its stages reproduced the release build's
figures (top route 1,578 s, finish ECO 603 hold cells).

8.1 Clock wires on the extracted top
------------------------------------

``scripts/clock_wire_lengths.tcl`` measured the routed length of every
clock net by layer on the routed databases of release 1.0, and
``scripts/clock_wire_rc.py`` read their resistance and capacitance from the
route stage's extraction. The tree stage estimates every clock wire at M5's
19.3 ohm/um and 0.172 fF/um.

======= ======= ======= ========== ========== ===============================
Level   Nets    Class   ohm/um     fF/um      Layers by length
======= ======= ======= ========== ========== ===============================
top     128     tree    29.9       0.174      M4 35%, M5 43%, M6 10%, M7 8%
top     534     leaf    67.1       0.165      M2 39%, M3 55%
slice   102     tree    38.7       0.139      M4 51%, M5 44%
slice   498     leaf    82.1       0.165      M2 47%, M3 52%
======= ======= ======= ========== ========== ===============================

Leaf nets are short and stay in one routing cell, so the router keeps them
on M2 and M3 below the clock's layer range, at 3.5 to 4.3 times the
estimate's resistance. Tree nets run at 1.5 to 2 times it, vias included.

8.2 SRAM clock pins
-------------------

On the routed slice of release 1.0 the slice's registers came 217.7 to
256.8 ps after its clock pin at SS (mean 229.5 ps) and the SRAMs' ``rclk``
pins 259.8 to 284.1 ps, from 30 to 55 ps after the mean and the latest pins
of the unit. Each macro's ``BUFx12`` was fed from the input of the nearest
leaf buffer and took 50 ps into the macro's 50 fF (``clkbuf_macro_3``: input
at 217.8 ps, output at 272.3 ps). The tree stage now feeds each macro buffer
from the tree level that brings the macro's pins nearest to the registers'
mean (``balance_macro_buffers`` in ``flow/scripts/clock_gates.tcl``). On the
same placement:

============================== ================ ================
Tree stage, placement estimate Release 1.0      Release 1.1 flow
============================== ================ ================
SRAM pins from registers' mean +22.7 to +36.7   -4.3 to +2.6
tree-stage hold cells          1,095            524
finish ECO hold cells          567              528
final setup at SS              +7.9 ps          +11.0 ps
final hold at FF               +4.0 ps          +6.0 ps
============================== ================ ================

Each macro moved up one buffer. The SRAMs' inputs gained the hold margin
that the late clock had taken from them, which halved the tree stage's
hold cells.

8.3 Hold cells of the top at the tree stage
-------------------------------------------

Each trial ran the top's tree stage alone on the placement of the release
1.0 rebuild, at four threads, with the release 1.0 slice views. The hold
cells of the trials were counted by the startpoint of the path they delay
(a trial script, not committed; ``scripts/hold_groups.tcl`` does the same
on final databases).

======================================================== ========== ==========
Trial                                                    Hold cells Setup SS
======================================================== ========== ==========
release 1.0 flow                                         1,835      +17 ps
clock wires at 65 ohm/um and 0.155 fF/um through CTS     3,787      -122 ps
chains stitched again by clock leaf (C)                  1,067      +17 ps
C, lane and color A gates aimed at the mean of all
registers                                                1,298      +18 ps
C, clock wires after the tree at the top's extracted
tree nets (29.9 ohm/um, 0.174 fF/um)                     1,671      -45 ps
C, color port buffers as ``HB4xp67``                     778        +17 ps
the same with ``repair_design`` after the stitch (taken) 780        +17 ps
======================================================== ========== ==========

On release 1.0, 890 of the 1,835 cells sat on scan hops, 457 of them
between the readout queue's gated entries and 284 between the crossbar's
slots. Stitched by leaf, 522 of the 4,451 hops change leaf, and about 120
cells stay on scan hops. The lane inputs (433 cells) and the color inputs
(288) keep one delay cell each. An input with a minimum delay of 0 needs
about 37 ps of hold delay at FF on release 1.0's tree (24 ps of derates on
the reference's and the register's clock paths, the 10 ps uncertainty and
the flop's hold time, less 16 ps of port buffer and wire), and one
``HB4xp67`` (41 ps) gives it. Aiming the lane register 11 ps earlier, at
the mean of all registers, left every lane input's cell in place and added
215 cells on the paths from the lane register to the crossbar, so the gate
aims stay as in release 1.0. Each ``color_in_data`` pin drives only its
station A register, so its port buffer is itself the ``HB4xp67``: 288 cells
fewer, with the same hold delay.

The calibrated clock wires were judged as an estimate for the stages after
the tree, where they would replace M5's. With the tree nets' figures the
tree stage added 604 more hold cells and missed setup by 45 ps, against
603 cells that the finish stage adds on release 1.0's routed wires, and
with the all-net average it built a slower tree. The calibration was not
taken into the flow. The tree stage keeps M5, and the finish stage balances
the gates again on the extracted wires as before.

The stitch left 12 pins over the slew limit at SS (up to 157 ps over, at
scan_out buffers and at flop outputs with a new hop), so ``repair_design``
runs after it. Buffers that fed only scan inputs are removed after the
repair, since the resizer crashed on nets destroyed ahead of it.

8.4 Far clock loads
-------------------

The finish stage's clock split (``flow/scripts/clock_split.tcl``) moves the
loads of a clock net whose wire delay exceeds the nearest load's by more
than 30 ps onto a buffer of their own. On release 1.0 it takes the lane
intake's four north leaf buffers (61.7 against 27.2 ps from the driver's
output) and one crossbar slot leaf (36.8 against 6.6 ps). The variants
were each routed in the clock ECO of the release 1.0 rebuild's routed top
and extracted, with the lane intake's far registers (28) measured against
all of the lane register's (448), at SS:

============================================ ============== ============
Far buffer                                   Far registers  Lane mean
============================================ ============== ============
at the centroid, fed from the driver's input 431.3 - 435.0  472.7
midway, fed from the driver's input          432.1 - 434.9  461.0
beside the driver, on its output net         534.2 - 536.9  491.1
at the centroid, on the driver's output net  553.7 - 557.4  493.7
============================================ ============== ============

The first row is release 1.0. Fed from the input, the far loads lose the
driver's own delay as well as the long wire's, wherever the buffer stands.
The flow of release 1.1 keeps the centroid and the input feed and puts a
``BUFx2`` ahead of the far buffer, which stands for the driver's delay.
That variant was first routed in the release build of 1.1, whose clock ECO
split the lane intake's net alone (4 of 8 loads, 51.5 against 20.5 ps out).
Its far registers came at 459.8 to 462.9 ps at SS against a lane mean of
487.0 ps and a free mean of 488.3 ps on the clock ECO's extracted wires,
still 25 ps early: the ``BUFx2`` gives less than the driver's delay. They
are no longer the unit's earliest registers, since free registers of the
spine start at 454.5 ps there.


9. Release 1.1 build
====================

``make signoff THREADS=8`` ran from an empty folder on commit eadfe40
(runs/release.rst, Section 11). The slice's databases equal those of the
slice trial of Section 8.2 to the byte. The top's hold cells, counted by the
startpoint of the path they delay on the stage's database (the trial
script of Section 8.3):

================================= ========== ========== ========== ==========
Startpoint                        1.0 tree   1.1 tree   1.0 final  1.1 finish
================================= ========== ========== ========== ==========
lane inputs                       433        425        787        820
color inputs                      288        0          288        139
scan hops                         890        about 100  1,090      145
lane register to crossbar         14         17         16         218
slice outputs                     150        13         150        13
readout queue, crossbar, other    60         about 111  107        102
total                             1,835      666        2,438      1,437
================================= ========== ========== ========== ==========

All columns come from the trial script. ``make hold-groups``, whose groups
follow the register that a scan hop starts at, gives 1,078 lane and color
inputs and 1,071 scan hops on the final database of the rebuild of release
1.0. The 1.1 finish column is the finish stage's database, before the
routed ECO stage.

The tree stage met its aim. The finish stage then added 772 hold cells on
the extracted wires, against 603 on release 1.0, nearly all at the lane
and color inputs and behind the lane register. On the routed wires the
lane register's branch came 47.8 ps after its aim at SS, the color station
A's 11.1 ps, and the finish stage's gate balance moved the lane gate up one
buffer (8.4 ps before its aim expected). Every lane input then still took
about two delay cells, and the lane register, now earlier, took 209 cells
on its paths to the crossbar. These are the gated branches that the tree
stage's M5 estimate puts early (Section 8.1), and the top's hold cells stay
above the aim of 1,200 for that reason.

``scripts/clock_spread.tcl`` ran on the top's finish-stage database (its
netlist written from ``6_final.odb``, with ``6_final.spef``) and the slice's
final netlist and parasitics, in func mode, in ps. The routed ECO stage,
which did not run, changes data nets only.

============================ ================ ================ ================ ================
Group                        1.0, SS          1.1 finish, SS   1.0, FF          1.1 finish, FF
============================ ================ ================ ================ ================
top free registers           479.3 to 512.8   454.5 to 514.3   267.7 to 292.4   253.2 to 296.5
top gated registers          436.1 to 505.0   460.0 to 569.5   249.2 to 294.3   260.3 to 343.5
slice registers (4 slices)   482.4 to 537.0   496.9 to 553.6   279.1 to 326.5   289.2 to 334.3
SRAM clock pins              524.6 to 564.3   511.9 to 536.5   309.3 to 342.3   303.7 to 321.4
unit, spread                 **128.2**        **115.0**        **93.1**         **90.3**
unit, mean                   497.4            508.6            290.0            297.6
============================ ================ ================ ================ ================

The SRAM clock pins now lie inside their slices' register range, and the
lane intake's far registers are no longer the earliest. The latest
registers are the crossbar's first slot group (508.6 to 569.5 ps at SS,
mean 521.8 ps, 33 ps after the free registers' mean), which the finish
stage's gate balance left in place this time; the earliest are free
registers of the spine (454.5 ps). The spread stays over the aim of 100 ps
at SS, on a database that sign-off has not judged.


10. Release 1.1, second attempt
===============================

10.1 Causes on the first build
------------------------------

The figures below were read on the first 1.1 build's finish-stage database
(commit eadfe40, Section 9), with its extraction, in sessions of the flow's
scripts; the scripts of these readings were trials and are not committed.

*Spread.* At SS the unit's range was set by few registers at each end.
Above the slices' latest (553.6 ps) lay 15 registers, all of the crossbar's
first slot, behind three leaves of one tree buffer
(``clkbuf_3_3__f_u_crossbar.g_slot[0].u_slot_gate.gated_clk``) whose net
runs 110 um, from y = 24 to y = 133 um. Its three far leaves took their
input 15 to 18 ps after the near one, at a slew of 113 ps, and their 15
registers came at 559.2 to 569.5 ps, 22 to 25 ps after the near leaf's. The
net's delay spread stayed under the far-load split's bound of 30 ps
(Section 8.4), so the split did not take it. At the early end lay the lane
intake's 28 far registers (460.0 to 463.1 ps, against a lane mean of 487.9
ps), behind the far buffer's ``BUFx2`` delay, and one free register,
``beat_valid[15]_reg``, on a tree-level buffer of the free tree (454.5
ps). The next registers lay at 467.3 ps. A master swap keeps a cell's nets
and their extracted wires, so its effect is timed exactly. Swapping the far
buffer's delay cell gave these far-register means:

================= ============== ================= ==============
Delay cell        Far registers  Delay cell        Far registers
================= ============== ================= ==============
``BUFx2`` LVT     461.7 ps       ``HB1xp67`` RVT   488.9 ps
``BUFx2`` RVT     476.5 ps       ``HB2xp67`` LVT   489.5 ps
``BUFx4`` LVT     471.5 ps       ``HB3xp67`` LVT   506.5 ps
``HB1xp67`` LVT   471.2 ps       ``HB4xp67`` LVT   522.5 ps
================= ============== ================= ==============

Upsizing the crossbar's long-net buffer to ``BUFx16f`` brought its far
leaves' registers 7 ps earlier, and the far leaves themselves as
``BUFx12f`` 9 ps earlier.

*Hold cells.* In a session at FF alone, as sign-off reads it, each of the
416 ``lane_bin`` and ``lane_inc`` inputs held a ``BUFx2`` port buffer and
two ``HB4xp67`` hold cells (394 of them; 38 held one). With both, the
slack was 25.4 ps or more, and one ``HB4xp67`` gives about 36 ps: each
input needs about 42 ps of hold delay. The lane register's clock came 26 ps
after the port reference at FF (``u_sequencer.state[0]_reg``, 260.8 against
286.8 ps without derates) while it lay on its aim at SS: the finish stage's
gate balance had fed the lane gate from a long tree net, which costs as
much wire delay at FF as at SS, in place of a buffer, which costs half as
much at FF. With the ±5% derates (about 27 ps on these clock paths), the
10 ps uncertainty and the flop's hold time, less the port buffer and wire,
that gives the 42 ps.

10.2 Changes (commit 2031f5c)
-----------------------------

- The ``lane_bin`` and ``lane_inc`` port buffers become ``HB4xp67`` delay
  cells (``port_delay_cells`` in ``flow/hcu/cts.tcl``), as the color
  inputs' did in Section 8.3, so that one hold cell gives the rest of the
  42 ps. ``lane_valid`` keeps its buffer: it feeds the stall logic, whose
  setup missed by 5 ps at the tree stage behind an ``HB4xp67``.
- The finish stage trims the clock after the clock ECO's extraction
  (``flow/scripts/clock_trim.tcl``). The flat reference sessions also
  report the slices' register range at SS and FF, as
  ``scripts/clock_spread.tcl`` reads it; the slice's timing view gives a
  range 20 to 24 ps earlier, since it leaves out the slow slew that the
  trunk brings to the slice's clock pin. Each round takes the top register
  at each end of the unit's range, at the corner of the larger spread, and
  tries other masters for the three buffers above it: larger or faster
  ones at the late end; at the early end delay cells for a buffer that
  drives a single buffer, and the RVT flavour of the same size for one
  that drives registers. The swap that narrows the larger spread most is
  kept, until it is 8 ps under 100 ps or 12 swaps are made. The trials run
  before the global router's incremental mode starts, since a swap there
  drops the wires of the cell's nets; the kept swaps are made again inside
  it, their nets routed and extracted again, and the flat reference
  measured anew.

Neither change alters the plan's clock structure or pipeline: no branch,
gate or register moves, and no register gets a clock of its own; the trim
changes the masters of existing tree buffers and the lane port buffers'
master. No review was held for them.

10.3 Trials on the first build
------------------------------

*Tree stage*, on the first build's placement, four threads:

=========================================== ========== ========== ==========
Tree stage                                  Hold cells Setup SS   Setup func
=========================================== ========== ========== ==========
first 1.1 build                             666        +10 ps     +30 ps
lane_bin, lane_inc, lane_valid delay cells  242        -23 ps     -4 ps
lane_bin and lane_inc delay cells (taken)   250        +10 ps     +30 ps
=========================================== ========== ========== ==========

By startpoint, the lane_bin and lane_inc inputs went from 416 cells to 0;
the other groups kept their counts.

*Finish stage with the trim*, on the first build's routed database (its
tree without the lane change), four threads: the clock ECO as in Section 9,
then the trim on its extraction, which swapped three cells:

=========================================================== ========================== =================
Cell                                                        Master                     Larger spread
=========================================================== ========================== =================
``clkbuf_2_1_0_u_crossbar.g_slot[0].u_slot_gate.gated_clk`` BUFx12 LVT to BUFx12f SLVT 114.7 to 100.3 ps
``clkbuf_4_3__f_clk_regs`` (feeds ``beat_valid[15]_reg``)   BUFx12 LVT to BUFx12 RVT   100.3 to 95.0 ps
``clkbuf_far_0`` (the lane intake's far buffer)             BUFx12 LVT to BUFx12 RVT   95.0 to 91.8 ps
=========================================================== ========================== =================

The trim's six nets routed clean, and the timing ECO then added 781 hold
cells (772 on the first build). ``scripts/clock_spread.tcl`` on that finish
database (the flow's extraction and the slice's final netlist and
parasitics, func mode) read a unit spread of 94.0 ps at SS (462.8 to 556.8
ps) and 82.5 ps at FF, against 115.0 and 90.3 ps before.

10.4 Build of the second attempt
--------------------------------

``make signoff THREADS=8`` ran from an empty folder on commit 2031f5c
(runs/release.rst, Section 12). Its slice and the top's placement equal
those of the first 1.1 build to the byte. The top's tree stage added 250
hold cells, and the trim in the finish stage swapped three cells, 126.5 to
104.5 ps at SS on the clock ECO's extraction, where it found no further
swap that narrowed the spread:

===================================================================================== ==========================
Cell                                                                                  Master
===================================================================================== ==========================
``clkbuf_3_3__f_u_crossbar.g_slot[0].u_slot_gate.gated_clk``                          BUFx12 LVT to BUFx12f SLVT
``clkbuf_4_3__f_clk_regs`` (feeds ``beat_valid[15]_reg``)                             BUFx12 LVT to BUFx12 RVT
``clkbuf_leaf_15_u_crossbar.g_slot[0].u_slot_gate.gated_clk`` BUFx8 LVT to BUFx10 LVT
===================================================================================== ==========================

After the trim the earliest top registers were ``beat_valid[15]_reg``
(461.0 ps, on the RVT buffer already) and leaves of the crossbar's second
slot (463.5 ps), and the latest the leaves 13, 14 and 15 of the first slot
(557.5 to 565.5 ps), behind the tree buffers ``clkbuf_3_5__f`` and
``clkbuf_3_1__f`` of that gate. The gated crossbar trees themselves span 34
to 36 ps at SS inside one gate.

The figures below were measured on that build's top as sign-off exported
it in a ``signoff run --record`` (runs/release.rst, Section 12) and on the
slice's sign-off exports of the same build, with
``scripts/clock_spread.tcl`` (runs/clock_spread_2031f5c_SS.rpt and _FF.rpt),
``make clock-segments`` (runs/tables/clock_segments_2031f5c.rst) and ``make
hold-groups`` on the top's final database (runs/tables/hold_groups_2031f5c.rst).
The 1.0 tables are those of the rebuild of release 1.0, commit 70d2d02
(runs/tables/hold_groups_1_0.rst, clock_segments_1_0.rst, power_1_0.rst).

============================================ ================= =========================
Figure                                       1.0               second attempt (2031f5c)
============================================ ================= =========================
unit clock spread, SS                        128.2 ps          102.2 ps (460.8 to 563.0)
unit clock spread, FF                        93.1 ps           79.5 ps (259.8 to 339.3)
top hold cells (``make targets`` rule)       2,438             1,189
port buffers that are delay cells            0                 704 (288 color, 416 lane)
hold cell area                               248.8 um2         121.3 um2
top cell area                                4,213.96 um2      4,103.4 um2
port to root buffer, SS / FF                 179.2 / 87.4 ps   180.4 / 88.2 ps
trunk to the slices' pins, SS                126.4 to 142.7 ps 150.6 to 159.6 ps
top clock network, TT workload               2.445 mW          2.461 mW
top standard cells, TT workload              9.864 mW          9.855 mW
============================================ ================= =========================

By startpoint, the 1,189 cells are 776 on lane and color inputs (1.0:
1,078), 174 on scan hops (1,071), 136 other (174), 65 on the readout queue
(69), 19 on register and test inputs (21) and 19 in the crossbar (25). The
704 delay-cell port buffers carry hold delay that hold cells carried on
1.0; ``make targets`` counts them as port buffers, and with them the top
has 1,893 delay cells against 2,438. Each lane input holds two cells where
it held three (a ``BUFx2`` port buffer and two ``HB4xp67``), so 416 cells
and about 30 um2 of the difference are real; the rest of it lies in the
scan hops that the stitch by clock leaf of the first attempt took out.

The slices' registers lie 8 ps later on sign-off's extraction (up to 563.0
ps at SS) than the finish stage's flat sessions read on the flow's (555.6
ps), and the trunk to the slices' pins is 24 to 26 ps longer than on 1.0,
since the trunk's delay buffers follow the later spine. The spread on the
exports is set by the crossbar's second slot at the early end and by the
south-west slice's latest registers at the late end. Power was read from
the top's report of that run alone: the run had no slice run of the same
GDS beside it (its levels check failed), so the top's macro power reads 0
there and ``make power-table`` refused the pair; the top's own groups are
given.

Target 1 is missed by 2.2 ps at SS after the second attempt; target 2 is
met on this build by the ``make targets`` count. Neither stands on a
signed-off build (runs/release.rst, Section 12).

10.5 A second pass of the trim
------------------------------

The build's trim ran once, on the clock ECO's extraction, and stopped where
no swap narrowed the spread (104.5 ps at SS). Run again in a session of its
own on that build's clock ECO database after the trim's route and
extraction (101.9 ps at SS on the flow's extraction), the same trim made
three more swaps:

=============================================================== ========================== =================
Cell                                                            Master                     Larger spread
=============================================================== ========================== =================
``clkbuf_3_1__f_u_crossbar.g_slot[0].u_slot_gate.gated_clk``    BUFx12 LVT to BUFx12 SLVT  101.9 to 97.3 ps
``clkbuf_3_1_0_clk_regs``                                       BUFx12 LVT to BUFx12 RVT   97.3 to 94.7 ps
``clkbuf_3_0__f_u_crossbar.g_slot[1].u_slot_gate.gated_clk``    BUFx12 LVT to BUFx12 RVT   94.7 to 91.9 ps
=============================================================== ========================== =================

That gave 91.9 ps at SS and 76.7 ps at FF before a route. A variant that
also kept swaps taking registers nearer a window of the target's width,
for equally late leaves, made the same three swaps on that database, so it
was not taken: what held the first pass back lay in the arrivals before its
own swaps were routed (104.5 ps there, 101.9 ps after), not in its rule; why
the first extraction showed no such swap was not traced. The finish stage now runs the trim again on the
extraction after each trim route, up to two passes (``final_clock_trim`` in
``flow/hcu/final.tcl``). This is the third attempt's change; no build has
run it yet, and the trial's swaps were not routed or extracted.

The two-pass finish stage was run once on the first 1.1 build's routed
database (commit eadfe40's tree, without the lane change), at four threads,
to its timing ECO: the first pass swapped the three cells of Section 10.3
(91.8 ps at SS before their route); the second pass, on the extraction
after that route, swapped ``clkbuf_3_1_0_clk_regs`` to RVT; its two nets
routed clean, and the flat reference was measured again (16.8 ps at SS and
14.2 ps at FF from the flow's own). The trim ended at 89.4 ps at SS and
78.3 ps at FF on the flow's extraction, before the timing ECO, which added
or resized 834 cells. That run was stopped there; sign-off did not read it.

10.6 The third attempt on sign-off's exports
--------------------------------------------

``scripts/clock_spread.tcl`` ran on the sign-off exports of the top of the
build of runs/release.rst, Section 12.6 (flow of commit 233cb50, SIGNOFF
PASS) and of its slice's ``--release`` run, in func mode
(runs/clock_spread_233cb50_SS.rpt and _FF.rpt), in ps:

============================ ================ ================
Group                        SS               FF
============================ ================ ================
top free registers           471.9 to 511.1   258.5 to 292.0
top gated registers          463.4 to 548.4   265.3 to 320.3
slice registers (4 slices)   510.2 to 563.6   297.2 to 339.5
SRAM clock pins              525.2 to 546.5   311.8 to 326.6
unit, spread                 **100.1**        **81.0**
============================ ================ ================

At SS the unit misses the aim of 100 ps by 0.1 ps, where the
trim had reckoned 91.9 ps. The ends are the crossbar's second slot gate
(``u_crossbar.slot_inc[396]_reg``, 463.4 ps) and the south-west slice's
pipeline registers (``u_slice_sw/u_pipe_3.row_c4[1]_reg``, 563.6 ps). On
the same netlists with the flow's own parasitics of both levels
(``7_final.spef``) the script reads the same 100.1 ps at SS, so the gap is
not in the extraction.

The clock paths to those ends were traced in the flat unit at SS on two of
the top's databases: the clock ECO database that a second run of the same
finish stage wrote after the trim's first pass and its route (that run was
stopped after it), and the finish stage's final database of the build.

================================================ ============== ==============
Pin, late arrival at SS                          after pass 1   finish
================================================ ============== ==============
``clkbuf_root11013/A`` (the clock port's buffer)  90.8 ps        97.6 ps
``clkbuf_root11013/Y``                            146.0 ps       153.8 ps
``clkbuf_trunk_south/Y``                          317.1 ps       324.6 ps
``u_slice_sw/u_pipe_3.row_c4[1]_reg/CLK``         555.6 ps       563.6 ps
``clkbuf_1_0__f_clk/Y``                           246.1 ps       254.1 ps
``u_crossbar.g_slot[1].u_slot_gate.u_icg/CLK``    277.6 ps       278.9 ps
``u_crossbar.slot_inc[396]_reg/CLK``              466.3 ps       463.4 ps
================================================ ============== ==============

The clock port's net runs from the ``clk`` port on the west edge to its
buffer 94 um in, at the spine's west edge, between the west slices, and
the port's driving cell drives that whole wire (203 ps of slew at the
buffer at SS). Between the two databases the wire kept its route (94.6
and 94.5 um, 1.21 and 1.20 kohm in the extraction), but its capacitance
grew from 22.5 to 24.3 fF (coupling 18.3 to 19.2 fF, ground 4.2 to 5.1
fF) as later routes filled the channel beside it, and every register of
the unit came 7.8 ps later. The net from ``clkbuf_1_0__f_clk`` to the
second slot gate was routed again (109.4 to 106.2 um of wire) and came 6.7
ps faster. The slices' latest register thus moved 8.0 ps later and the
crossbar's earliest 2.9 ps earlier: these two ends came 10.9 ps further
apart than on the database that the trim's second pass read.

The finish stage of the build of runs/release.rst, Section 13 (commit
f749fa2), repeated these swaps and wrote the same final DEF and netlist to the byte. Its
clock ECO databases were kept after each trim route. After the second
pass's route the two nets still had 94.59 and 109.44 um of wire; on the
database written after the timing ECO's route (``6_1_eco.odb``) they had
94.46 and 106.17 um, and on the finish stage's final database the same.
None of the five cells on the gate's net had moved. The timing ECO
takes the wires off the nets of the cells that it adds or resizes and
routes incrementally, and its detailed route repairs markers by tearing up
and routing again the nets around them, clock nets among them: the clock
arrivals that the trim set are moved by a route that runs after it.

10.7 A fourth attempt: a wider trim margin and a third pass
-----------------------------------------------------------

Section 10.6 shows what the trim's margin must cover: the routes after the
trim (its own passes' and the timing ECO's) moved the unit's ends by some
10 ps on the third attempt's build, where the margin was 8 ps (the trim
stopped at 91.9 ps at SS, sign-off read 100.1 ps). The fourth attempt sets
the margin to 16 ps, the old 8 ps and the 8.2 ps by which sign-off's figure
overran the trim's last reckoning, so that the trim aims at 84 ps, and
allows a third pass, which reads the extraction after the second pass's
route (``final_clock_trim {100 16 12 3}`` in ``flow/hcu/final.tcl``).

It ran as a trial of the top's finish stage alone, at four threads, on the
routed top and the slice of the build of runs/release.rst, Section 12.6
(the same tree and routes as the build of Section 13 there):

======================================== ============================ ============================
Finish stage                             build of f749fa2 (8 threads) trial (4 threads)
======================================== ============================ ============================
trim passes, swaps                       2, 3 + 3                     3, 3 + 5 + 1
trim's last reckoning at SS              91.9 ps                      89.2 ps
hold cells of the timing ECO             904 (92.2 um2)               797 (81.3 um2)
cell area                                4,099.0 um2                  4,088.1 um2
setup at SS, hold at FF (func, flow)     +15 ps, -3 ps                +14 ps, +2 ps
unit spread on the finish database, SS   100.2 ps                     89.1 ps
unit spread on the finish database, FF   81.1 ps                      77.5 ps
======================================== ============================ ============================

The spreads are ``scripts/clock_spread.tcl`` on the finish stage's netlist
and parasitics with the slice's final ones. The second pass went on
past 91.9 ps with two more swaps on the crossbar's gated leaves
(``clkbuf_leaf_13`` of the first slot gate to ``BUFx10``,
``clkbuf_leaf_38`` of the second to RVT; 88.8 ps), its route brought the
reckoning back to 92.5 ps, and the third pass took ``clkbuf_1_0_0_clk_regs``
to RVT (89.2 ps). The finish database then read 89.1 ps: on this trial the
routes after the trim moved the ends by less than on the build. The
trial's routed ECO stage and sign-off did not run, and a trial at four
threads does not repeat the routes of a build at eight. This change is the
fourth attempt at ``unit:clock_spread``; no build has run it.
