=======================================
Run record: trial placement at 1.176 ns
=======================================

Both levels were synthesized and placed on their designed floorplans with the
clock at 1.176 ns from the first run (``make place THREADS=8``). Timing is at
SS (0.63 V, 100 C) with 5% OCV and 35 ps setup uncertainty, ideal clocks and
wires estimated from placement. The top is timed with the placed slice's
Liberty views. These figures are estimates until the clock trees are built and
the wires extracted.

Slice
=====

The slice came out at 21,393 cells in synthesis (3,928 flops) and 22,107
placed, against an estimate of 23,000, but its cell area (3,371 um2) is larger
than the plan's 0.117 um2 a cell, because the flops are scan flops and a
quarter of all cells. The core was therefore sized from the synthesized area
with 15% growth for the clock tree and repair, at 53% utilization: a die of
95.04 x 100.44 um in place of the estimated 86 x 84 um.

The SRAMs stand in a row along the north edge at the east end, as two facing
pairs (left macro MY, right macro R0), each pair's pins facing a bank channel of
10.8 um. This settles review row R9 for placement: the channels hold the
collars, the macro-side registers and hold padding, and the adders sit in the
band south of the row. Routing of the channels is judged in the global-route
trial.

========================= ======================== ========================
Figure                    First run                With corridor
========================= ======================== ========================
die                       95.04 x 100.44 um        95.04 x 104.76 um
placed cells              22,107                   22,066
SLVT share                3.9%                     3.9%
cell area                 3,371 um2                3,367 um2
utilization               48.6%                    48.6%
WNS / TNS at SS           +0.027 ns / 0            +0.032 ns / 0
========================= ======================== ========================

The core is sized for 53% on the routed database, after 15% growth.

Top
===

The spine came out at 20,816 cells in synthesis and about 24,700 placed,
against an estimate of 15,000 (see the record of the cache depth). The die is
247.5 x 206.3 um, 1.20 times as wide as tall. The spine column is 57.5 um wide
and 30% used, and the plain channel between the north and south slices of a
side is 5.4 um.

The first top placement met 1.176 ns in ``func`` (+0.112 ns) but missed by
0.223 ns in the flow's own mode, which leaves the test controls free so that
scan paths get hold repair. The failing paths all started at test ports::

    Startpoint: test_mode (input port clocked by clk)
    Endpoint: rdo_valid (output port clocked by clk)

``test_mode`` and ``rst_n`` reach the gated outputs ``lane_ready``, ``rdo_valid``
and ``reg_ack`` through the reset bypass, at 470 ps of input and 530 to 645 ps
of output budget, and ``scan_en`` missed by 32 ps into the slices. These paths
exist only at the shift period of 10 ns, where they have several nanoseconds to
spare. The flow's mode now holds ``test_mode`` low, bounds ``rst_n`` as in
``func``, and gives ``scan_en`` no setup budget at the functional period, while
leaving it free for hold repair.

============================ ================= ================= =================
Top                          First run         test_mode held    With corridor
============================ ================= ================= =================
WNS / TNS, flow mode         -0.223 / -9.76 ns +0.095 / 0 ns     -0.011 / -0.41 ns
WNS / TNS, func              +0.112 / 0 ns     +0.095 / 0 ns     +0.107 / 0 ns
placed cells                 24,768            24,711            24,821
SLVT share                   7.5%              6.9%              6.9%
die                          247.5 x 206.3 um  247.5 x 206.3 um  257.9 x 214.9 um
============================ ================= ================= =================

The last run follows the slice's routing corridor (see the global-route record),
which makes the slice 104.76 um tall, the top 214.9 um tall and, at the die ratio
of 1.2, the spine 67.8 um wide. Its flow-mode miss of 11 ps is on ``scan_en``,
which repair buffered as a chain of twelve ``BUFx2`` to the color station's scan
flops. That path switches only at the 10 ns shift period, and ``func`` holds
``scan_en`` low. A buffer tree for ``scan_en`` is left for the clock tree stage
of the top.

Not checked
===========

Hold was not repaired or timed, and no clock tree was built at the top.
Routing congestion is judged separately. Both levels are within 5% of the
period (0.06 ns) that the trial asked for, with ideal clocks: the slice at
+0.032 ns after the corridor, the top at +0.107 ns in ``func`` and -0.011 ns in
the flow's mode.
