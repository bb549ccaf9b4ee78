===============================
Chindwin-HCU integration notes
===============================

The histogram and atomic counter unit ``hcu`` is one hardened block of the raster
back end, placed sixteen times in the GPU. It contains a spine and four copies
of the partition ``hcu_slice``, the west pair mirrored, with 16 SRAMs in all. Its
ports and registers are specified in the *Chindwin-HCU interface specification*,
its structure, floorplan and clocking in the *Chindwin-HCU specification*, and
its scan chains and memory BIST in the *Chindwin-HCU scan and BIST
description*. Each table that is written from a build names that build,
and the figures in the text come from the same build unless another run is
named.


1. Hand-off views
=================

``make handoff`` writes the views into ``build/handoff`` from the databases,
netlists and parasitics that sign-off exported, with a manifest of their
checksums. It runs after ``make signoff`` and does not run the flow. The
views are listed below.

============== ====================== ==============================================
View           Levels                 Content
============== ====================== ==============================================
GDS            ``hcu``                assembled layout, the four slices merged in
LEF abstract   ``hcu``, ``hcu_slice`` outline, pins, blockages, supply pins
Liberty model  ``hcu``, ``hcu_slice`` port timing in func mode, one file per corner
netlist        ``hcu``, ``hcu_slice`` Verilog, scan stitched, no fill or tap cells
SPEF           ``hcu``, ``hcu_slice`` extracted parasitics, one file per corner
SDC            ``hcu``, ``hcu_slice`` one file per mode (func, bist, shift)
chain list     ``hcu``, ``hcu_slice`` flops of every scan chain in shift order
============== ====================== ==============================================

The SDC files are written by ``write_sdc`` from a session with all three
corners loaded, so they need none of the project's procedures. Times are in
ps, the unit of the kit's Liberty. Port delays count from the clock pin of
one register inside the level (``-reference_pin``), the one nearest the mean
clock arrival over the three corners. The written reason for each exception
stands in the project's own constraints.

The Liberty models are written by ``write_timing_model`` from the func SDC
without its driving cells, each in a session with one corner loaded. The
model of ``hcu`` is written from both levels' netlists and parasitics, and
the model of ``hcu_slice`` from the slice alone. The chip's own drivers and
clock are added by the chip's timing. Note the following limits of the
models:

* Their setup and hold checks carry no on-chip variation, because the tool
  leaves the SDC's 5% derates out. Against flat timing with the derates, the
  ``hcu`` model's input checks are optimistic by the input figures of the
  table below, and a chip must budget that margin at the inputs.
* Each output has one clock-to-output arc, the late one, which is used for
  hold as well. Output hold is met inside the unit against its budget and
  must not be judged from the model. The late arcs of the outputs are faster
  than flat timing's by the output setup figures of the table below.
* ``rst_n`` is bounded inside the unit by a maximum delay that ignores clock
  latency. The model times it as a synchronous input, so its arc must not be
  used.
* ``test_mode`` and ``scan_en`` are held at 0 in func mode and have no arcs.
  Shift is timed on the netlist and SPEF with the shift SDC.

The model's slack less flat timing's at every port with a path is listed
below in ps, both with the SDC's derates. A positive figure is optimism of
the model.

.. include:: tables/integration_model_limits.rst

The outline and pin sides are given in the *Chindwin-HCU specification*,
Section 10.


2. Outline and pins
===================

Every signal pin lies on the south, north or west edge, and none on the east
edge. The pins of the final top are listed below by edge, interface and
layer, with their span along the edge in um from the die's lower left
corner.

.. include:: tables/integration_pins_hcu.rst

The south and north pins take every M7 track over the spine, between the
west and east slices, that is free of the top's M7 supply straps. The west
pins take every fourth free M6 track, since their wires cross the west slices
on M6 to reach the spine. The top routes signals on M2 to M7, and M8 and M9
carry its supply. The LEF abstract blocks M1 to M9 over the whole die, so the
chip routes no wire across the unit.

The slice abstract has all its pins on its west edge on M4. The groups follow
one another from south to north as listed below, with ``clk`` and ``rst_n``
among the control pins. The west pair of slices is mirrored, so there the same
pins face east onto the spine.

.. include:: tables/integration_pins_slice.rst

Both tables are written from the final databases by ``scripts/pin_sides.tcl``.


3. Clock and reset
==================

``clk`` is the only clock, at 850 MHz (1.176 ns) in operation and BIST and at
100 MHz in scan shift. Its pin is on the west edge on the centre line, and its
input capacitance at each corner is listed below. The unit's timing assumes
35 ps of setup and 10 ps of hold uncertainty at the pin, on top of 5%
on-chip variation.

The unit builds its own tree from ``clk`` to the spine's registers and to the
``clk`` pin of each slice, where each slice's own tree starts. The pin drives
one ``BUFx12_ASAP7_75t_L`` ahead of the tree's root buffer, inserted by the
flow's finish stage. The chip's tree must balance ``clk`` against the
insertion delay listed below, in ps. The Liberty model gives the earliest and latest clock path inside the unit,
without a driver at the pin and without derates. Sign-off's mean is the mean
arrival at the top's registers, which is also the reference of the port
budgets (Section 4). Sign-off drives ``clk`` with ``BUFx2_ASAP7_75t_R`` and
applies the 5% derate, so its mean at SS lies above the model's latest path.

.. include:: tables/integration_clock.rst

Flat timing of the same build puts its reference, the register nearest the
mean over every register of the unit, 17.2 ps after the top's own at SS
(late arrivals, 509.8 against 492.6 ps).

``rst_n`` is active low. It may be asserted at any time and is released through
a two-stage synchronizer inside the unit. It must be held low for at least 8
cycles with ``clk`` running. ``clk`` may stop while ``rst_n`` is low, if it
runs for at least 8 cycles before the release. After release the
unit clears all its bins, which takes at most 200 cycles, and keeps
``lane_ready`` and ``reg_ack`` low until the clear is complete. With
``test_mode`` high the synchronizer is bypassed and ``rst_n`` is a synchronous
input.


4. Port budgets
===============

Every port is registered inside the unit. The input and output delays by
interface and mode are given in the *Chindwin-HCU port budgets*, Section 2, and
the slice's port budgets, with the slack each port reached, in its Section 3.
Every port is timed with a ``BUFx2_ASAP7_75t_R`` driver and every output with a
load of at least 4 fF. ``test_mode`` and ``scan_en`` must be held at 0 in
operation.

The port delays count from the clock at one of the top's own registers, the one
nearest the mean clock arrival of the top's registers at the corner timed
(Section 3, sign-off's mean). A budget of 530 ps at the lane inputs therefore
lets the data arrive up to 530 ps after the clock edge reaches that register,
or, counted from the edge at the ``clk`` pin, up to sign-off's mean of
Section 3 plus 530 ps. The hold margin of the inputs is met against that
reference. Timed flat, with the slices' registers counted in the mean, the
reference lies 17.2 ps after the top's own at SS, and every input meets
setup and hold (``make flat-timing`` of the same build, setup +6.1 ps at SS,
hold +5.4 ps at FF). The flow's finish and Vt-swap sessions count input
setup from the later of the two (*Chindwin-HCU port budgets*,
introduction). A chip that times the unit's inputs from another point of
its tree must budget the difference.


5. Scan and BIST
================

The unit has 60 scan chains, 12 of the spine on ``scan_in[11:0]`` and 12 of
each slice, ``u_slice_nw`` on ``scan_in[23:12]``, ``u_slice_ne`` on
``scan_in[35:24]``, ``u_slice_sw`` on ``scan_in[47:36]`` and ``u_slice_se`` on
``scan_in[59:48]``, each with the ``scan_out`` of the same index. Shift runs at
100 MHz with ``test_mode`` and ``scan_en`` high. The memory BIST is run through
the register port at 850 MHz with both held low. The chains, the shift
protocol, the BIST sequence and the place of each macro are given in the
*Chindwin-HCU scan and BIST description*.


6. Power
========

The unit's supply pins are its M9 straps, which run the full height of the
die. They feed a mesh on M8 and M9 that reaches the spine's rows and the
slices' M5 straps through M7 and M6 straps. A slice's own supply pins are
its M5 straps. Both are listed below, with the pitch of one rail's straps.

.. include:: tables/integration_supply_pins.rst

The static IR limit of 3% per rail is measured from the M9 pins and is shared
between the levels, because their drops add. A slice may drop 1% inside itself
and the top 2%. The drop of the chip's own grid comes on top of the unit's.
Sign-off measured the drops listed below, with the workload run's activity.

.. include:: tables/integration_ir_drop.rst

The unit's figure adds the two levels' drops, which bounds every path from a
top pin to a cell inside a slice. The target check ``unit:ir_drop`` adds the
worst rails of the two levels in the same way, and its figure is the last
row's. Each SRAM is counted at 1.5 mW. The power of the cells is given in
the *Chindwin-HCU specification*, Section 11.


7. Estimated figures
====================

The SRAM is the kit's ``fakeregfile_128x64``, whose only timing view is typical.
A 10% derate is applied to it at every corner. Every figure that rests on it is
an estimate. These include the slack of the SRAM paths inside the slices, the
BIST's timing at 850 MHz, the SRAM power and the IR drop that includes it. The unit's Liberty models time its ports, which are all registered, and
do not rest on the SRAM's view. Sign-off results and the runs behind them are
recorded in runs/ and summarized in the README.
