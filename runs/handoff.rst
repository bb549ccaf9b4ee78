================================
Run record: hand-off views
================================

``make handoff`` wrote the views of both levels into ``build/handoff`` from
the databases, netlists and parasitics that sign-off exported
(``build/signoff/<level>/layout`` and ``parasitics``) and from the top's GDS.
``make handoff-check`` read every view back, and ``make handoff-check-bad``
ran each check on a broken copy. The three ran again on the release build's exports (flow of commit
2bbd035, runs/release.rst, Section 8), in a worktree of that commit whose
sign-off exports equal the release build's to the byte (netlists; the SPEF
files differ in their ``*DATE`` line alone). Every check passed, and every
broken copy was caught. ``make handoff`` took 373 s, ``make handoff-check``
292 s and ``make handoff-check-bad`` 90 s, with a sign-off run of the top
sharing the machine. The model's input slack matched flat timing's at all
1,658 checks within the tolerance of Section 4, with the largest
difference 0.0004 ps for setup at SS and 0.0001 ps for hold at FF.

The figures of Sections 2 to 4 below come from the earlier final build of
the flow of commit 68f590c, on which sign-off passed at both levels, and
from the hand-off scripts as last changed in commit 41d816f; they were not
written out again for the release build.


1. Contents
===========

The hand-off holds the files listed below, with a manifest of their
checksums. Netlists are sign-off's, without fill and tap cells, and SPEF is
sign-off's extraction, the same file at every corner because ASAP7 has one
RC set.

======================================= ============ =================================================
File                                    Size (bytes) Content
======================================= ============ =================================================
``hcu/hcu.gds``                         129,504,064  unit, the four slices merged in
``hcu/hcu.lef``                         208,602      abstract, 252.720 x 210.600 um, 1,309 signal pins
``hcu/hcu.v``                           3,670,803    top netlist
``hcu/hcu_SS.lib``                      966,506      unit model at SS, func mode
``hcu/hcu_TT.lib``                      965,783      unit model at TT, func mode
``hcu/hcu_FF.lib``                      965,469      unit model at FF, func mode
``hcu/hcu_{SS,TT,FF}.spef``             89,178,687   top parasitics, each file
``hcu/hcu_func.sdc``                    607,841      func mode
``hcu/hcu_bist.sdc``                    607,841      bist mode
``hcu/hcu_shift.sdc``                   561,078      shift mode
``hcu/scan_chains.txt``                 198,454      top's chains in shift order
``hcu_slice/hcu_slice.lef``             37,144       abstract, 93.744 x 102.600 um, 217 signal pins
``hcu_slice/hcu_slice.v``               2,907,850    slice netlist
``hcu_slice/hcu_slice_SS.lib``          172,683      slice model at SS, func mode
``hcu_slice/hcu_slice_TT.lib``          172,425      slice model at TT, func mode
``hcu_slice/hcu_slice_FF.lib``          172,324      slice model at FF, func mode
``hcu_slice/hcu_slice_{SS,TT,FF}.spef`` 49,508,015   slice parasitics, each file
``hcu_slice/hcu_slice_func.sdc``        86,055       func mode
``hcu_slice/hcu_slice_bist.sdc``        86,003       bist mode
``hcu_slice/hcu_slice_shift.sdc``       86,029       shift mode
``hcu_slice/scan_chains.txt``           167,915      slice's chains in shift order
``manifest.txt``                                     SHA-256 of every file above
======================================= ============ =================================================

The top's func and bist SDC are the same, because the top's constraints
differ between the two modes only inside the slices.


2. How the views are written
============================

Each SDC is written by ``write_sdc`` from an OpenROAD session that holds the
signed-off database, the SPEF and all three corners, with the project's SDC
read in that mode. The port reference register is therefore chosen once for
the three corners, after the parasitics are read. The session records its
worst setup and hold slack at each corner for the read-back check.

The slice's models and both abstracts are written by the flow's own
``flow/scripts/abstract.tcl``, run in a staged folder whose build tree links
to sign-off's database and parasitics and whose SDC is the hand-off func SDC
without its ``set_driving_cell`` lines. The flow's script now also drops the
driving cells itself and reads the parasitics before the SDC, so it gives the
same result on either SDC. The unit's model is written by
``write_timing_model`` in ``sta`` from both levels' netlists and parasitics,
linked as flat timing links them, with the same SDC.

Two faults of the flow's own views were found on the earlier build.

* The top's SDC drives every input, ``clk`` included, with
  ``BUFx2_ASAP7_75t_R``, and ``set_drive 0`` does not remove a driving cell,
  so the flow's views counted the clock pin's driver into every arc. A trial
  on the slice showed the same effect (49 ps at SS) with the clock driven.
  This was the case up to the build of commit bdcea17 and is fixed in the
  flow. ``flow/scripts/abstract.tcl`` now writes the views of both levels
  (``build/hcu_slice/hcu_slice_*.lib`` and ``build/hcu/hcu_*.lib``) from a
  copy of the SDC without driving cells, by the same method as the hand-off.
* A model of ``hcu`` built on the slice models times every slice pin with an
  ideal edge and ideal input slew. Against flat timing, without derates,
  its inputs into the slices were off by up to 18 ps and ``scan_out[31]``
  by 37 ps. The unit's model is written from the flat netlists instead.
  The flow's own ``hcu`` views are still built on the slice models.

On the earlier build the arcs of ``lane_valid[3]`` at SS were 73 to 74 ps
apart between the flow's view and the hand-off model. On the final build they
are the same, as listed below in ps.

=================== =============== =============== ===============
Arc (rise, fall)    Flow's view,    Flow's view,    Hand-off model,
                    bdcea17         68f590c         68f590c
=================== =============== =============== ===============
setup               -248.1, -266.8  -121.2, -54.2   -121.2, -54.2
hold                +368.9, +329.4  +162.4, +179.9  +162.4, +179.9
=================== =============== =============== ===============

Over all inputs at SS, the flow's final view and the hand-off model agree to
0.01 ps at every input but the 48 slice scan inputs (``scan_in[59:12]``).
These differ by -7.0 to +23.9 ps for setup and -22.9 to +7.6 ps for hold,
because the flow's view times them on the slice models. The flow's view also
has arcs at ``scan_en``, which it leaves free, and its earliest clock path at
SS is 178.2 ps against the hand-off model's 339.2 ps. Its latest clock paths
and its TT and FF clock paths are the same as the hand-off model's.


3. Checks
=========

Each check of ``make handoff-check`` is listed below with its tool, what
fails it, and its result and time in the run of this record.

=================== =========== ================================================ ============
Check               Tool        Fails on                                         Result
=================== =========== ================================================ ============
``lef``             OpenROAD    macro missing or not a block, a port of the      pass, 2 s
                                netlist without a pin or with another
                                direction, a pin without a shape, no supply pin
``liberty_*``       sta and     a read error, a corner with another nominal      pass, 1 to 5 s
                    OpenROAD    voltage, pins unlike the netlist's ports, an
                                input without setup and hold arcs or an output
                                without a clock arc (held, unread and
                                hold-false ports aside)
``spef_*``          sta         a driver that a corner's SPEF leaves without     pass, 25 and
                                parasitics (unread inputs aside)                 46 s
``sdc_*``           sta         a warning or error while the SDC is read on the  pass, 62 to
                                netlist, or a worst slack at any corner unlike   88 s
                                the writing session's by more than 0.01 ps
``slack``           sta         the ``hcu`` model's input slack unlike flat      pass, 102 s
                                timing's by more than the tolerance (Section 4)
``gds``             KLayout     other top cells, a die area unlike the LEF's,    pass, 12 s
                                slice instances unlike the netlist's count, a
                                slice without cells or wires, an empty cell
                                other than the SRAM
=================== =========== ================================================ ============

The SDC read back gave the writing session's slack at every corner. The
worst figures were as follows (ps).

=========== ====== ========== ========== ==========
Level       Mode   Setup, SS  Hold, SS   Hold, FF
=========== ====== ========== ========== ==========
hcu_slice   func   +7.92      +12.16     +4.08
hcu_slice   bist   +7.92      +12.16     +4.08
hcu_slice   shift  +5,411.20  +12.16     +4.08
hcu         func   +6.35      +24.41     +8.00
hcu         bist   +6.35      +24.41     +8.00
hcu         shift  +4,881.02  +28.59     +6.29
=========== ====== ========== ========== ==========

The slice's figures are those of its sign-off (setup +7.9 ps at SS, hold
+4.1 ps at FF). The top's session times the slices by the hand-off slice
models, so its figures are not sign-off's, which gave setup +10.0 ps at SS and
hold +7.8 ps at FF in func on the same build.

``make handoff`` took 419 s, ``make handoff-check`` 353 s and
``make handoff-check-bad`` 104 s, with at most three tools running at once
and a layout build of eight threads sharing the machine.


4. Model against flat timing
============================

4.1 Method
----------

``scripts/handoff/port_slack.tcl`` times the unit flat (both netlists, the
top's SPEF and each slice's under its instance) and times one instance of
the ``hcu`` model in a wrapper, both at SS and at FF. Both read the hand-off
func SDC without driving cells and with port delays counted from the clock
at the ``clk`` pin, since the reference register does not exist in the
model. The input slack is therefore short by the clock insertion delay of
the capturing register, and hold slack is negative. Setup is compared at SS
and hold at FF, at the 829 inputs that have a path, with ``rst_n`` (a
maximum delay that ignores latency) and the held ``test_mode`` and
``scan_en`` left out. ``write_timing_model`` leaves the SDC's derates out of
its checks, so the comparison is made without derates on both sides.

4.2 Tolerance
-------------

The model is written from the same netlists, parasitics and constraints as
the flat session, so the two differ by arithmetic alone. Each slack is a sum
of at most about 100 arc delays (the longest port path in flat timing's
reports has 50 cells, each with its wire), with partial sums below 2,000 ps.
OpenSTA adds them in single precision, which rounds each addition by at most
2,000 ps x 2^-24 = 0.00012 ps, or 0.012 ps over a sum. The model's check
value is one such sum and the flat slack another, and Liberty holds the
value to 0.00001 ps, so the two may differ by 2 x 0.012 + 0.00001 = 0.024 ps.
The tolerance is 0.025 ps.

4.3 Result
----------

All 1,658 checks were within the tolerance. The largest difference was
0.0004 ps for setup at SS and 0.0001 ps for hold at FF, against 0.0005 ps and
0.0001 ps on the earlier build. The ports with the least slack are listed
below (ps), with flat timing's slack under the SDC's derates beside it.

================= ============ ============ ============ ==========
Setup at SS       Flat, OCV    Flat         Model        Difference
================= ============ ============ ============ ==========
``lane_bin[41]``  +410.21      +454.63      +454.63      +0.0001
``lane_bin[77]``  +410.87      +455.23      +455.23      +0.0001
``lane_bin[130]`` +411.03      +455.28      +455.28      0.0000
``lane_bin[187]`` +411.32      +455.58      +455.58      +0.0001
``rdo_ready``     +421.69      +457.26      +457.26      0.0000
================= ============ ============ ============ ==========

================= ============ ============ ============ ==========
Hold at FF        Flat, OCV    Flat         Model        Difference
================= ============ ============ ============ ==========
``lane_bin[182]`` -205.16      -186.26      -186.26      0.0000
``lane_bin[98]``  -205.11      -186.20      -186.20      0.0000
``lane_bin[122]`` -204.91      -185.95      -185.95      0.0000
``lane_bin[14]``  -204.63      -185.73      -185.73      0.0000
``lane_bin[62]``  -203.94      -184.97      -184.97      0.0000
================= ============ ============ ============ ==========

These slacks count the port delays from the ``clk`` pin (Section 4.1), so they
move with the clock tree of each build and are not comparable with the earlier
build's.

4.4 What the model leaves out
-----------------------------

The model's input checks carry no on-chip variation. Against flat timing
with the 5% derates, they are optimistic by 20.8 to 44.4 ps for setup at SS
(worst ``lane_bin[41]``), 22.6 to 34.2 ps for hold at SS, 12.1 to 26.2 ps for
setup at FF and 14.4 to 22.2 ps for hold at FF, over the 829 inputs with a
path. The output arcs were measured but not judged. Their setup slack, with
the derates applied to the model's arcs, is 0.2 to 10.7 ps better than flat
timing's at SS (0.2 to 12.4 ps at FF), the largest at the west edge
(``reg_rdata``), and the cause was not established. Each output has one arc,
the late one, so the model's output hold slack is up to 194 ps too good at SS
(``reg_rdata``) and is meaningless. These limits
are stated in the *Chindwin-HCU integration notes*, Section 1.

On the release build's check (flow of commit 2bbd035), the slack files of
``build/handoff/check/slack`` were read by a short script outside the
project, over the 856 inputs listed there other than ``rst_n``,
``test_mode`` and ``scan_en`` (not narrowed to the 829 with a path): the
model was optimistic by 20.0 to 43.1 ps for setup at SS (worst
``lane_valid[12]``), 21.4 to 34.6 ps for hold at SS, 11.7 to 23.3 ps for
setup at FF and 13.7 to 22.5 ps for hold at FF, and the outputs' setup
slack with the derates on the model's arcs was 0.2 to 10.9 ps better than
flat timing's at SS (0.2 to 11.9 ps at FF), the largest at
``scan_out[22]``.


5. Bad cases
============

``scripts/handoff/make_bad.tcl`` writes one broken copy for each check into
``build/handoff_bad/views``, and each case passes only when its check fails
with the line listed below.

====================== =================================== ==========================================================
Case                   Broken copy                         Verdict line
====================== =================================== ==========================================================
``liberty_truncated``  ``hcu_slice_SS.lib`` cut in half    ``hcu_slice_SS.lib line 2040, syntax error``
``lef_pin_removed``    ``hcu.lef`` without                 ``FAIL hcu.lef: port lane_bin[49] of the netlist has no pin``
                       ``lane_bin[49]``
``model_arc_shifted``  ``hcu_SS.lib``, setup of            ``FAIL setup lane_bin[49]: model 663.253 ps, flat 664.253
                       ``lane_bin[49]`` 1 ps later         ps, difference -1.000 ps``
``sdc_missing_pin``    slice func SDC with its reference   ``FAIL hcu_slice_func.sdc: Warning 363: ... pin
                       pin renamed                         'missing_reg/CLK' not found.``
``spef_net_removed``   ``hcu_slice_SS.spef`` without its   ``FAIL SS: 1 nets without parasitics from
                       first net                           hcu_slice_SS.spef, output4157/Y first``
``gds_slice_empty``    ``hcu.gds`` with ``hcu_slice``      ``FAIL hcu_slice has no die area shape``
                       emptied
====================== =================================== ==========================================================

Every case failed as it must on the final views. The broken model is
compared with the flat slack of the last ``make handoff-check``.


6. Not checked
==============

The LEF abstracts were read into OpenROAD only, since ``sta`` reads no LEF.
The hand-off GDS is a copy of the file that sign-off checked by DRC and LVS,
and was not checked by them again. The slice model, the unit's TT model and
the output arcs were not compared with flat timing, and the models hold func
mode only, so bist and shift are timed on the netlists. The SDC files name
their reference register from three corners at once, while sign-off chooses
one at each corner, so their slack may differ from sign-off's by the spread
between those registers. Figures that pass through the SRAMs rest on their
typical-only view and are estimates.
