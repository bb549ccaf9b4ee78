==========================
Chindwin-HCU port budgets
==========================

The unit has one clock, ``clk``, at 850 MHz (period 1,176 ps), and every port
is synchronous to it. Port delays count from the clock at the register
nearest the mean clock arrival at the registers of the level that is timed. All figures hold at the slow corner (SS,
0.63 V, 100 C) for setup and at the fast corner (FF) for hold, with 5% on-chip
variation on cells and nets, 35 ps setup and 10 ps hold uncertainty. The SRAM
``fakeregfile_128x64`` has only a typical timing view, so it carries a derate
of 10% at every corner, and paths through it are estimates. Every input is
driven by ``BUFx2_ASAP7_75t_R``, the clock port included, and every output
carries 4 fF, in all modes.

Each level has one constraint file, ``constraints/hcu.sdc`` and
``constraints/hcu_slice.sdc``. The variable ``SIGNOFF_MODE`` selects the mode.
The flow sets it to ``flow`` (or leaves it unset), which gives the functional
clock with ``test_mode`` (top) held low, and ``scan_en`` and the collar select
(slice) left free, so that shift paths are repaired together with functional
ones. In ``flow`` the setup budget of ``scan_en`` is zero, because it switches
only at the shift period, and ``rst_n`` is bounded as in ``func``.

Flat timing of the unit counts the top's port budgets from the register
nearest the mean over every register of the unit, the slices' included,
which lies after the top's own reference (13.8 ps at SS on the sign-off
exports of the build of commit 2ac039f). The top's finish stage measures
that reference on its own database and the slice's, and again after its
routes, and gives the offset to the SDC's ``flow`` mode
(``flat_reference_offset_ps``), which takes a later reference from the
inputs' setup budget and the outputs' hold budget, and an earlier one from
the outputs' setup budget and the inputs' hold budget. Input setup also
takes a guard of 10 ps (``flat_reference_guard_ps``), because the routes
that follow a measurement move the reference. Only the finish and Vt-swap
sessions read ``flow`` with these offsets; sign-off's modes count from the
top's own reference, unchanged.


1. Modes
========

The three modes are held by the case analysis listed below.

======= ========== =============================================================
Mode    Period     Case analysis
======= ========== =============================================================
func    1,176 ps   ``test_mode`` 0 (top), ``scan_en`` 0, collar select 0 (slice)
bist    1,176 ps   ``test_mode`` 0 (top), ``scan_en`` 0
shift   10,000 ps  ``test_mode`` 1 (top), ``scan_en`` 1
======= ========== =============================================================

The collar select is the ``select`` register of the march controller in each
slice. It is held at its cleared value in ``func`` only. In ``bist`` the
select, both inputs of every collar mux and the macro pins behind them are
timed at 850 MHz.


2. Top-level ports
==================

2.1 Functional ports
--------------------

The budgets of the functional ports are the specification's, and apply in all
three modes. Where the specification gives one direction of an interface, the
other direction uses the same figure. The minimum delay of every port is 0,
and the maximum delays are listed below.

================ ================================================ ========== ===========
Interface        Ports                                            Input max  Output max
================ ================================================ ========== ===========
lane link        ``lane_valid``, ``lane_bin``, ``lane_inc``,      530 ps     530 ps
                 ``lane_ready``
color bus        ``color_in_*``, ``color_out_*``                  590 ps     590 ps
readout link     ``rdo_ready``, ``rdo_valid``, ``rdo_data``,      645 ps     645 ps
                 ``rdo_last``
register port    ``reg_req``, ``reg_write``, ``reg_addr``,        470 ps     470 ps
                 ``reg_wdata``, ``reg_ack``, ``reg_rdata``
================ ================================================ ========== ===========

2.2 Test ports
--------------

In ``shift`` the tester and the chip's scan routing take 40% of the 10 ns shift
period on each side of the unit, 4,000 ps, and the unit keeps the other 6,000 ps
for its own paths. The scan ports sit on the west edge beside the register port,
and the flop input ``SI`` is timed in every mode, so in ``func`` and ``bist``
the test ports take the register port's 470 ps. The minimum delay is 0, and
the maximum delays of each mode are listed below.

============================================ ========== ========== ==========
Ports                                        func       bist       shift
============================================ ========== ========== ==========
``scan_in``, ``scan_en``, ``test_mode``      470 ps     470 ps     4,000 ps
``scan_out``                                 470 ps     470 ps     4,000 ps
============================================ ========== ========== ==========

2.3 Reset
---------

In ``func`` and ``bist``, ``rst_n`` is an asynchronous input. It is given no
input delay. Its paths to the reset synchronizer, and through the synchronizer's
clear to the gated outputs ``lane_ready``, ``rdo_valid`` and ``reg_ack``, are
bounded by ``set_max_delay`` of one period (1,176 ps) with
``-ignore_clock_latency``, and its hold checks are removed with
``set_false_path -hold``. A release that meets the clock edge is settled by the
synchronizer's second stage. In ``shift``, ``test_mode`` bypasses the
synchronizer, and ``rst_n`` is a synchronous input on the shift budget of
4,000 ps.


3. Slice ports
==============

3.1 Path elements
-----------------

Every slice port has a register on both sides of the boundary. The spine places
its register next to the slice's pins, and the slice places its port register
next to the pin on its side. A crossing therefore holds a launching register, a
buffer and a short wire on each side, and the capturing register.

The elements below were timed with the kit's Liberty for ``SDFHx1`` port
registers and buffers into lumped loads. A buffer stage stands for one
``BUFx4_ASAP7_75t_R`` driving 50 um of M4 and a pin (12.5 fF), or one
``BUFx2_ASAP7_75t_R`` driving a register pin and a short wire (3.5 fF).
Late figures include the 5% derate, early figures the 5% speed-up.

=================================== ========== ==========
Element                             SS late    FF early
=================================== ========== ==========
register clock to output            90 ps      37 ps
``BUFx4`` stage, 50 um of M4        73 ps      31 ps
``BUFx2`` stage into a register     50 ps      20 ps
register setup                      43 ps
register hold                                  0 ps
port register offset, two levels    60 ps      60 ps
=================================== ========== ==========

Each level keeps its port registers within 30 ps of its own mean clock
arrival. A crossing joins two levels, so the spine's register and the slice's
can stand 60 ps apart, and this offset is charged to the spine.

3.2 Setup
---------

A slice input leaves a spine register and is captured by a slice register. Its
input delay is the spine's share, and the slice keeps the rest of the period
less the uncertainty. An output is the mirror case. The needs and the margins
at an input and output delay of 588 ps, half the period, are listed below.

========= ================================== ======= ========= ========
Direction Side                               Needs   Budget    Margin
========= ================================== ======= ========= ========
input     spine: clock to output, ``BUFx4``  223 ps  588 ps    365 ps
          stage, offset
input     slice: ``BUFx2`` stage, setup      93 ps   553 ps    460 ps
output    slice: clock to output, ``BUFx4``  163 ps  553 ps    390 ps
          stage
output    spine: ``BUFx2`` stage, setup,     153 ps  588 ps    435 ps
          offset
========= ================================== ======= ========= ========

The slice's share is 1,176 - 588 - 35 = 553 ps. Every side keeps at least 365 ps,
about 30% of the period, for detours around the crossbar and the color bus in
the spine and for the route from the pin to a port register inside the slice.
Half the period is therefore given to each side, in both directions.

3.3 Hold
--------

The earliest arrival at a slice input is the spine's early clock to output and
buffer stage less the offset, 37 + 31 - 60 = 8 ps, which is rounded down to an
input minimum delay of 0. At an output the spine register must see the data no
earlier than the offset less its early buffer stage and hold time,
60 - 20 - 0 = 40 ps after the mean arrival, so the output minimum delay is
-40 ps. The slice's own early clock to output and buffer stage, 68 ps, meets it
without hold buffers.

3.4 Test ports
--------------

The slice's scan ports are reached from the top's west-edge pins over the west
slices on M6 and M7 and along the spine, through two ``BUFx4`` stages of about
20 fF each, 184 ps at SS with the derate. With the offset of 60 ps, the top's
budget grows by about 250 ps at the slice's edge, which gives 750 ps in
``func`` and ``bist`` and 4,300 ps in ``shift``, rounded up.

3.5 Budgets
-----------

The slice's port budgets are listed below. They are set in
``constraints/hcu_slice.sdc`` and checked by sign-off of ``hcu_slice``. The
functional budgets apply in all three modes.

================================================= ========== ========== =========== ===========
Ports                                             Input max  Input min  Output max  Output min
================================================= ========== ========== =========== ===========
``upd_valid``, ``upd_index``, ``upd_inc``,        588 ps     0          588 ps      -40 ps
``upd_credit``
``rst_n``, ``cmd_valid``, ``cmd_bist``,           588 ps     0          588 ps      -40 ps
``cmd_done``, ``bist_fail``, ``evt_*``
``rdo_credit``, ``rdo_valid``, ``rdo_data``       588 ps     0          588 ps      -40 ps
``scan_in``, ``scan_en``, ``scan_out``            750 ps     0          750 ps      0
in ``func`` and ``bist``
``scan_in``, ``scan_en``, ``scan_out``            4,300 ps   0          4,300 ps    0
in ``shift``
================================================= ========== ========== =========== ===========

The slice's ``rst_n`` comes from a register stage of the spine's reset
distribution in every mode, so it is a synchronous input on the same budget as
the commands.

3.6 Slack at the slice ports
----------------------------

The worst slack of every path through each slice port is listed below, in ps,
setup at SS and hold at FF, the worse of modes func and bist. The slice
columns time the slice alone against the budgets of Section 3.5. The unit
columns time the assembled unit flat, over all four slice copies, so they give
the whole crossing from the spine's register to the slice's or back. Both come
from the netlists and parasitics that sign-off exported
(``scripts/slice_port_slack.tcl``), and both read the parasitics before the
SDC, as sign-off does, so that the port reference is chosen on extracted
wires. ``scan_en`` is held by case analysis in every mode and has no timed
path.

.. include:: tables/budgets_slice_ports.rst

Every port meets its budget. The slice keeps at least 351 ps of setup slack
at its functional ports (``upd_inc``), against the margins of 390 to 460 ps
estimated in Section 3.2, and the assembled crossings keep at least 441 ps
(``rst_n``) and 651 ps at the update and command inputs. The least hold
slack is 8.3 ps at the slice's ``scan_in`` and 9.4 ps at its functional
inputs (``upd_index``), and 24.3 ps in the unit (``upd_inc``). The scan
ports keep 137.1 ps at the slice and 123.8 ps in the unit at 850 MHz.

In mode shift the test ports have a budget of their own. Their slack is listed
below in the same way. The other ports have the functional budgets in shift
too and are covered by the table above.

.. include:: tables/budgets_slice_ports_shift.rst
