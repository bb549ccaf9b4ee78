===============================
Chindwin-HCU integration notes
===============================

The histogram and atomic counter unit ``hcu`` is one hardened block of the raster
back end, placed sixteen times in the GPU. It contains a spine and four copies
of the partition ``hcu_slice``, the west pair mirrored, with 16 SRAMs in all. Its
ports and registers are specified in the *Chindwin-HCU interface specification*,
and its structure, floorplan and clocking in the *Chindwin-HCU specification*.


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
  ``hcu`` model's input checks are optimistic by up to 45 ps for setup and
  37 ps for hold at SS (26 ps and 23 ps at FF), and a chip must budget that
  margin at the inputs.
* Each output has one clock-to-output arc, the late one, which is used for
  hold as well. Output hold is met inside the unit against its budget and
  must not be judged from the model. The late arcs of the west-edge outputs
  (``scan_out``, ``reg_rdata``) are up to 15 ps faster than flat timing's.
* ``rst_n`` is bounded inside the unit by a maximum delay that ignores clock
  latency. The model times it as a synchronous input, so its arc must not be
  used.
* ``test_mode`` and ``scan_en`` are held at 0 in func mode and have no arcs.
  Shift is timed on the netlist and SPEF with the shift SDC.

The outline and pin sides are given in the *Chindwin-HCU specification*,
Section 10.


2. Clock and reset
==================

``clk`` is the only clock, at 850 MHz (1.176 ns) in operation and at 100 MHz in
scan shift. Its pin is on the west edge on the centre line. The unit's timing
assumes 35 ps of setup and 10 ps of hold uncertainty at the pin.

``rst_n`` is active low. It may be asserted at any time and is released through
a two-stage synchronizer inside the unit. It must be held low for at least 8
cycles with ``clk`` running. After release the unit clears all its bins, which
takes at most 200 cycles, and keeps ``lane_ready`` and ``reg_ack`` low until the
clear is complete. With ``test_mode`` high the synchronizer is bypassed and
``rst_n`` is a synchronous input.


3. Port budgets
===============

Every port is registered inside the unit. The input and output delays by
interface and mode, and the slice port budgets, are given in the *Chindwin-HCU
port budgets*. Every port is timed with a ``BUFx2_ASAP7_75t_R`` driver and every
output with a load of at least 4 fF. ``test_mode`` and ``scan_en`` must be held
at 0 in operation.

The port delays count from the clock at one of the top's own registers, the
one nearest the mean clock arrival at the corner timed. The hold margin of
the inputs is met against that reference. Timed flat, with the slices'
registers counted in the mean, the reference lies earlier and 694 input
endpoints miss hold at FF by up to 16.8 ps (flat timing of the third pass).
A chip that times the unit's inputs from another point of its tree must
budget the difference.


4. Scan and BIST
================

4.1 Scan
--------

Scan uses mux-D flops (``SDFH*``) whose only output is QN, so every flop inverts
the shifted value. A chain of odd length delivers its input inverted at
``scan_out``. The unit has 60 chains of at most 400 flops, and each stays inside
one slice or inside the top. The chains map to the scan ports as listed below.

======================================== ================
Scan ports                               Partition
======================================== ================
``scan_in[11:0]``, ``scan_out[11:0]``    top (spine)
``scan_in[23:12]``, ``scan_out[23:12]``  ``u_slice_nw``
``scan_in[35:24]``, ``scan_out[35:24]``  ``u_slice_ne``
``scan_in[47:36]``, ``scan_out[47:36]``  ``u_slice_sw``
``scan_in[59:48]``, ``scan_out[59:48]``  ``u_slice_se``
======================================== ================

Shift runs at 100 MHz with ``test_mode`` and ``scan_en`` high. The clock gates
are enabled in shift, and the reset synchronizer is bypassed. The two
synchronizer flops are the only flops off the chains. The SRAMs are not on the
chains. The chain lengths are given in the *Chindwin-HCU specification*,
Section 9. Only the three modes ``func``, ``bist`` and ``shift`` are signed off,
so capture at speed is not timed by the unit.

4.2 Memory BIST
---------------

Each SRAM has a BIST collar. The BIST runs through the register port at 850 MHz
with ``test_mode`` low, in three steps:

#. Write ``CONTROL`` (0x01) with bit 1 (``BIST_START``) set.
#. Read ``STATUS`` (0x02) until bit 2 (``BIST_DONE``) is set, about 1,300 cycles
   later and never more than 3,000.
#. Read ``BIST_FAIL`` (0x03). Bit ``4s + bank`` is set for each macro that
   miscompared.

The slices are numbered 0 (``u_slice_nw``), 1 (``u_slice_ne``), 2
(``u_slice_sw``) and 3 (``u_slice_se``), as in the *Chindwin-HCU interface
specification*, Section 1.2. The bank is bits 1 and 0 of the slice's local word.

The march is March C- with solid backgrounds over every bit of all 16 macros,
with each address written before the next is read. The lane link is closed
during BIST, every count held before it is discarded, and every bin reads zero
after it.


5. Power
========

The unit's supply pins are its M9 straps, 1.6 um wide and 10.8 um apart from
one rail to the next, which feed a mesh on M8 and M9. The
static IR limit of 3% per rail is measured from those straps and is shared as
1% inside each slice and 2% at the top. The drop of the chip's own grid comes on
top of it. Each SRAM is counted at 1.5 mW, 24 mW for the unit. The power of the
cells is given in the *Chindwin-HCU specification*, Section 11.


6. Estimated figures
====================

The SRAM is the kit's ``fakeregfile_128x64``, whose only timing view is typical.
A 10% derate is applied to it at every corner. Every figure that rests on it is
an estimate, including the slack of the SRAM paths inside the slices, the SRAM
power and the IR drop that includes it. The Liberty models of the unit time its
ports, which are all registered, and do not rest on the SRAM's view. Sign-off
results and the runs behind them are recorded in runs/ and summarized in the
README.
