==============================================
Run record: global routing of the placed slice
==============================================

The placed ``hcu_slice`` was routed globally to find whether the bank channels
between the SRAMs can be reached, as review row R9 asks. The router used M2 to
M5 for signals and M4 to M5 for the clock, with the platform's adjustment of
0.25 on every layer. The clock tree is not built yet, so ``clk`` was routed as
one net of 3,937 pins and timing used an ideal clock. Setup is reported at SS
on global-route parasitics.

Method
======

The stage script ``flow/scripts/groute.tcl`` reads ``3_place.odb``, runs
``global_route`` with its congestion report, and fails when any overflow is
left. Both runs below started from the same netlist. The first routed the
slice as placed by ``make slice-place``. The second ran the floorplan, placement
and global routing again with the corridor described under Fix, in a scratch
copy of the flow, at 8 threads.

Cause
=====

The router left 396 overflows after its 50 extra iterations:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              207902        100418           48.30%             1 /  0 / 198
   M3              289736        140406           48.46%             0 /  2 / 31
   M4              222778         47943           21.52%             1 /  0 / 156
   M5              213052         16944            7.95%             0 /  2 / 11
   Total           933468        305711           32.75%             2 /  4 / 396
   [WARNING GRT-0115] Global routing finished with congestion.

Of these, 296 lie on horizontal GCell edges over ``u_bank_0``, where the SRAM
blocks M1 to M4 and the capacity is zero. They come from 23 nets, most of
which run straight through all 14 GCells of the macro's width, as below.

.. code-block:: text

   violation type: Horizontal congestion
           srcs: net:_01648_
           comment: capacity:0 usage:1 overflow:1
           bbox = (41.0400, 90.0600) - (41.6100, 90.6300) on Layer -

These nets join cells in the channel between ``u_bank_0`` and ``u_bank_1``
(readout capture registers, the pipeline of bank 1, scan links) to logic west
of ``u_bank_0``, some of it next to the ports on the west edge. The placer counts
their length straight across the macro, so it puts their cells on both sides
of it. The only legal path runs through the channel's south mouth, which is
10.8 um wide and already full, and 42 overflows are vertical ones in that mouth
(capacity 20 to 21 a GCell, usage up to 24). Two more nets run from the top
of the same channel to flops below its mouth. They found no vertical track in
it and cross ``u_bank_1`` and ``u_bank_2`` to the other channel instead (56
overflows). The channel between ``u_bank_2`` and ``u_bank_3`` has no logic
behind it, since ``u_bank_2`` backs onto ``u_bank_1``, and did not overflow.
An earlier placement from the same synthesis gave 195 overflows in the same
places.

Fix
===

The die's north edge was moved 4.32 um above the core's, so that a routing
corridor of 5.40 um (with the core margin of 1.08 um) runs over the SRAM row.
Horizontal nets can then cross the row on M2 and M4, and both bank channels
are reached from the north as well as from the south. The core, its rows and
the SRAM positions are unchanged, and the SRAMs still stand against the core's
north edge with their pins on the M4 tracks, since 4.32 um is twice the
2.16 um step of the outline. The change is in ``flow/hcu_slice/floorplan.tcl``:

* ``set north_corridor 4.32`` ahead of the outline.
* ``core_top`` is ``core_margin + core_height``, and ``die_height`` becomes
  ``core_top + core_margin + north_corridor``.
* ``initialize_floorplan`` takes ``-core_area [list 0 $core_margin $die_width $core_top]``.
* ``sram_y`` is ``core_top - sram_height``.
* The west-edge pin range ends at ``core_top - 1.0``, so the ports keep their
  positions along the core.

The slice grows from 95.04 x 100.44 um to 95.04 x 104.76 um (410 um2, 4.3%).
The top's outline follows the slice's height, so it grows by about 8.6 um.

Results
=======

The two runs are compared below. WNS and TNS are at SS in the flow's mode,
and sign-off's functional mode gave the same figures in both runs.

=========================== ================== ==================
Item                        As placed          Corridor
=========================== ================== ==================
Overflow M2                 198                0
Overflow M3                 31                 0
Overflow M4                 156                0
Overflow M5                 11                 0
Overflow total              396                0
Extra router iterations     50                 6
Wire length                 229,236 um         216,849 um
Setup WNS after placement   +27 ps             +32 ps
Setup WNS after routing     -6.0 ps            +0.2 ps
Setup TNS after routing     -67 ps             0
Die                         95.04 x 100.44 um  95.04 x 104.76 um
=========================== ================== ==================

With the corridor the router finished with no overflow, and the project's
floorplan check passed every item on the new placement. Routing parasitics
cost about 32 ps of setup against the placement estimate in both runs. The
worst path ends at ``u_bank_3.write_word[10]_reg`` with 0.208 ps to spare.

.. figure:: hcu_slice_congestion.png

   Overflowing GCells of the slice as placed (left) and with the corridor
   (right). The SRAMs are ``u_bank_0`` to ``u_bank_3`` from west to east,
   their pin edges are drawn in blue and standard cells in grey.

Not checked
===========

Detailed routing was not run, so pin access at the SRAM edges is not proven.
The clock was routed before its tree, as one net, and hold was not looked at.
Each case was placed once, and part of the change in wire length and slack
may come from the new placement rather than the corridor. A corridor of
2.16 um and a wider bank channel were not tried. The top level was not
floorplanned with the taller slice.
