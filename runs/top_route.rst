=============================
Run record: routing the top
=============================

The top ``hcu`` was placed around the final slice's abstract and views, given
its clock tree, and routed on M2 to M7 with M8 and M9 for power. Four global
routes decided the placement of its edge pins, and two repair schemes were
tried and dropped. Figures are from the flow's reports at 8 threads, or 7 for
the trials, in the flow's own mode, where ``scan_en`` is free.


1. Edge pins
============

The first trial put the register and test pins on every second M6 track of
the west edge, and some of those tracks lay under the top's own M6 supply
straps. A pin there can leave the edge only by a via at once, and the global
route overflowed 347 times within 3 um of the west edge::

    violation type: Horizontal congestion
        srcs: net:scan_out[12] net:scan_out[13] net:scan_out[16] ...
        comment: capacity:3 usage:9 overflow:6
        bbox = (0.5700, 117.9900) - (1.1400, 118.5600) on Layer -

Pins now skip every track under a strap of their layer, and the west pins take
every fourth free M6 track. The second trial overflowed 212 times, 193 of them
in the spine at the south edge, where the lane and color pins took every
second M5 and M7 track over the spine and crowded into about 40 um. On every
second M7 track alone they spread over 112 um, and the wires of the pins over
the slices then ran on M6 along the south edge (405 overflows, 332 on M6).
On every free M7 track over the spine the overflow fell to 12.

=============================================== ========= =====================
Edge pins                                       Overflow  Where
=============================================== ========= =====================
west under M6 straps                            347       west edge
west off straps, south on M5 and M7             212       spine, south edge
south on every second M7 track, 112 um          405       M6 over the slices
south on every M7 track over the spine          12        spine, M5 and M7
=============================================== ========= =====================

About 2,200 of the cells in the 4.32 um band along the south edge of the spine
are hold buffers (1,567) and input buffers (679) of the lane and color inputs.
Their registers are clocked after the mean arrival that the port budgets count
from, so every input with a minimum delay of 0 needs about two hold buffers.
A soft blockage over the band keeps only the global placer out of it.


2. Repair on the routed top
===========================

Repair on the global route (setup 5 ps, hold 15 ps) ended at the close of its
incremental global route with ``GRT-0232 Routing congestion too high``, also
with ``-allow_congestion``. The finish stage's ECO ends the same way, so this
pass routes the top after its tree's repair alone, leaves the ECO out and
keeps only the Vt swaps, which need no new route. Whatever still misses stands
open in ``signoff/pending``.


3. Clock tree
=============

The tree builder puts the four slice clock pins and the 21 clock gates on its
macro tree and the 1,521 free registers on a register tree. At SS the gated
branches reach their registers from 240 ps, the free registers at up to
570 ps, and the slices' pins at about 258 ps, which their 153 to 171 ps of
internal insertion delay brings to about 420 ps. The tree stage's hold repair
added 4,276 buffers, 7.3% of the top's cell area.


4. Detailed route and finish
============================

The first detailed route of the top, with the 12 overflows let through,
converged to no marker in seven iterations and 66 minutes at 8 threads. The
markers left after each iteration are listed below.

========= ======= ======= ======= ======= ======= ======= =======
Iteration 1       2       3       4       5       6       7
========= ======= ======= ======= ======= ======= ======= =======
Markers   21,326  7,101   6,522   345     61      26      0
========= ======= ======= ======= ======= ======= ======= =======

The 61 markers left after the fifth iteration were spacing, short and
end-of-line markers on M2 to M4 around (136, 58) um, in the spine. The route
gives 534,457 um of wire and 490,815 vias.

The finish stage filled the top without its ECO, and the Vt-swap stage took the
last setup misses with four swaps. The top's slack in sign-off's func mode,
extracted, is listed below.

=========================== =========== =========== =========== ===========
Step                        Setup SS    Hold SS     Setup FF    Hold FF
=========================== =========== =========== =========== ===========
routed (``6_final``)        -0.023      -0.014      +0.289      -0.032
after Vt swap (``7_final``) +0.004      -0.014      +0.289      -0.032
=========================== =========== =========== =========== ===========

Hold misses by 32 ps at FF and stays open, since the ECO that would repair it
stops at its incremental global route on the south-edge overflows.


5. Second pass
==============

The second pass of the top kept the first pass' placement flow and changed
its grid (runs/top_power_grid.rst), its tree and its routing. The tree stage
now moves clock gates up the tree where their registers arrive late: eleven
readout gates, whose registers came 27 to 29 ps after the free registers on
the estimate, moved up one buffer. The lane and crossbar gates stood within
12 ps of the free registers there, and moved nowhere. The tree stage's hold
repair added 4,134 buffers (7.1% of the cell area).

With 50 extra iterations in place of 10, the global route closed without
overflow after 18 of them. The same route's parasitics put the lane and
crossbar registers 9 to 15 ps after the free registers, where the estimate
had them 4 to 10 ps before, so the clock's wires in the crowded south of the
spine are slower than estimated.

Repair on the global route was tried first with a hold margin of 15 ps. It
found 3,553 hold endpoints (-42 ps with the margin) and, in an incremental
global route and also without one, routed the design again after every hold
buffer (``GlobalRouter::updateDirtyRoutes`` under ``RepairHold::makeHoldDelay``,
seen in the debugger). After 20 minutes without its first report it was
stopped both times, and the top is now repaired on its extracted wires in the
finish stage, where the resizer estimates changed nets from placement.

The detailed route converged to no marker in eight iterations and 58 minutes
at 8 threads.

========= ======= ======= ======= ======= ======= ======= ======= =======
Iteration 1       2       3       4       5       6       7       8
========= ======= ======= ======= ======= ======= ======= ======= =======
Markers   19,709  6,293   5,608   190     7       6       6       0
========= ======= ======= ======= ======= ======= ======= ======= =======

Its extracted slack in the flow's own mode, where ``scan_en`` is free and
timed at 850 MHz, was -53 ps of setup at SS (``scan_en`` to the slices' pins)
and -50 ps of hold at FF.

The finish ECO on those wires repaired 31 slew misses with 16 buffers, could
not repair the ``scan_en`` paths, which sign-off times only at the shift
period, and added 1,345 hold buffers for 1,063 hold endpoints, for +5.0 ps
with its margin. Of the 527 endpoints that missed hold by more than -5 ps at
FF before it, 374 began at lane inputs, which missed by up to 24 ps, and 106
were scan inputs.

Routed around the old wires, the ECO's 1,350 nets overflowed 1,034 times in
the global route, and the detailed router stalled at the spine's south edge,
where the lane inputs' hold buffers stand::

    Markers by iteration: 5,750  1,947  1,627  1,192  1,086  1,041  979  916  834  834

The 1,041 markers of the sixth iteration (419 end-of-line keep-out, 357
shorts, 96 spacing) all lay below y = 20 um between x = 80 and 140 um. The run
was stopped, and the ECO now removes every signal wire and routes the top
anew.

A variant that gave the lane inputs 30 ps and the color inputs 10 ps more
hold in the flow's mode, so that the tree stage would repair them before
routing, added 5,571 hold buffers there and stopped at the resizer's buffer
limit (``RSZ-0060 Max buffer count reached``). It was left out.

Routed anew after the same ECO, with every signal wire removed, the global
route kept 2,197 overflows after its 50 extra iterations and 79 minutes
(M3 766, M5 648, M4 245), against none before the ECO::

    Total          3222179        951018           29.51%            39 / 47 / 2197

The run was stopped there. The top's finish ECO is off again, so this pass's
top is routed as the route stage left it and keeps only the Vt swaps, as the
first pass did. Its hold misses stay open until the lane inputs need fewer
hold buffers.

The finish stage without its ECO and the Vt-swap stage (21 swaps) left the
second pass's top at the following slack in func mode, extracted.

=========================== =========== =========== =========== ===========
Step                        Setup SS    Hold SS     Setup FF    Hold FF
=========================== =========== =========== =========== ===========
routed (``6_final``)        -0.042      -0.036      +0.278      -0.050
after Vt swap (``7_final``) +0.007      -0.036      +0.278      -0.050
=========================== =========== =========== =========== ===========
