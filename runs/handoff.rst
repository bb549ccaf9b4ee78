================================
Run record: hand-off views
================================

``make handoff`` wrote the views of both levels into ``build/handoff`` from
the databases, netlists and parasitics that sign-off exported
(``build/signoff/<level>/layout`` and ``parasitics``) and from the top's GDS.
``make handoff-check`` read every view back, and ``make handoff-check-bad``
ran each check on a broken copy. The figures below are development figures.
They come from the build of the flow of commit bdcea17 (both levels signed
off) and the hand-off scripts of commit 6400eec. The final views will be
written from a rebuilt layout by the same targets.


1. Contents
===========

The hand-off holds the files listed below, with a manifest of their
checksums. Netlists are sign-off's, without fill and tap cells, and SPEF is
sign-off's extraction, the same file at every corner because ASAP7 has one
RC set.

======================================= ============ =================================================
File                                    Size (bytes) Content
======================================= ============ =================================================
``hcu/hcu.gds``                         134,129,276  unit, the four slices merged in
``hcu/hcu.lef``                         209,020      abstract, 257.904 x 214.920 um, 1,309 signal pins
``hcu/hcu.v``                           3,791,428    top netlist
``hcu/hcu_SS.lib``                      967,674      unit model at SS, func mode
``hcu/hcu_TT.lib``                      966,495      unit model at TT, func mode
``hcu/hcu_FF.lib``                      965,954      unit model at FF, func mode
``hcu/hcu_{SS,TT,FF}.spef``             91,266,060   top parasitics, each file
``hcu/hcu_func.sdc``                    560,789      func mode
``hcu/hcu_bist.sdc``                    560,789      bist mode
``hcu/hcu_shift.sdc``                   582,006      shift mode
``hcu_slice/hcu_slice.lef``             37,215       abstract, 95.040 x 104.760 um, 217 signal pins
``hcu_slice/hcu_slice.v``               2,915,330    slice netlist
``hcu_slice/hcu_slice_SS.lib``          172,895      slice model at SS, func mode
``hcu_slice/hcu_slice_TT.lib``          172,656      slice model at TT, func mode
``hcu_slice/hcu_slice_FF.lib``          172,526      slice model at FF, func mode
``hcu_slice/hcu_slice_{SS,TT,FF}.spef`` 50,814,851   slice parasitics, each file
``hcu_slice/hcu_slice_func.sdc``        88,647       func mode
``hcu_slice/hcu_slice_bist.sdc``        88,595       bist mode
``hcu_slice/hcu_slice_shift.sdc``       88,621       shift mode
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
without its ``set_driving_cell`` lines. The unit's model is written by
``write_timing_model`` in ``sta`` from both levels' netlists and parasitics,
linked as flat timing links them, with the same SDC.

Two faults of the flow's own views were found on the way.

* The top's SDC drives every input, ``clk`` included, with
  ``BUFx2_ASAP7_75t_R``, and ``set_drive 0`` does not remove a driving cell,
  so the flow's ``hcu`` views count the clock pin's driver into every arc.
  A trial on the slice showed the same effect (49 ps at SS) with the clock
  driven. The hand-off SDC without driving cells fixes it.
* A model of ``hcu`` built on the slice models times every slice pin with an
  ideal edge and ideal input slew. Against flat timing, without derates,
  its inputs into the slices were off by up to 18 ps and ``scan_out[31]``
  by 37 ps. The unit's model is written from the flat netlists instead.

The setup and hold arcs of ``lane_valid[3]`` at SS are listed below, in ps,
for the flow's view and for the hand-off model.

=================== =============== ===============
Arc (rise, fall)    Flow's view     Hand-off model
=================== =============== ===============
setup               -248.1, -266.8  -174.9, -192.6
hold                +368.9, +329.4  +294.4, +253.5
=================== =============== ===============

Over all 829 inputs the hand-off model's setup arcs differ from the flow's
view by -50.5 to +77.1 ps, since the flow's view also drives the data pins
and leaves ``scan_en`` free.


3. Checks
=========

Each check of ``make handoff-check`` is listed below with its tool, what
fails it, and its result and time in the run of this record.

=================== =========== ================================================ ============
Check               Tool        Fails on                                         Result
=================== =========== ================================================ ============
``lef``             OpenROAD    macro missing or not a block, a port of the      pass, 1 s
                                netlist without a pin or with another
                                direction, a pin without a shape, no supply pin
``liberty_*``       sta and     a read error, a corner with another nominal      pass, 0 to 3 s
                    OpenROAD    voltage, pins unlike the netlist's ports, an
                                input without setup and hold arcs or an output
                                without a clock arc (held, unread and
                                hold-false ports aside)
``spef_*``          sta         a driver that a corner's SPEF leaves without     pass, 19 and
                                parasitics (unread inputs aside)                 31 s
``sdc_*``           sta         a warning or error while the SDC is read on the  pass, 40 to
                                netlist, or a worst slack at any corner unlike   56 s
                                the writing session's by more than 0.01 ps
``slack``           sta         the ``hcu`` model's input slack unlike flat      pass, 68 s
                                timing's by more than the tolerance (Section 4)
``gds``             KLayout     other top cells, a die area unlike the LEF's,    pass, 7 s
                                slice instances unlike the netlist's count, a
                                slice without cells or wires, an empty cell
                                other than the SRAM
=================== =========== ================================================ ============

The SDC read back gave the writing session's slack at every corner. The
worst figures were as follows (ps).

=========== ====== ========== ========== ==========
Level       Mode   Setup, SS  Hold, SS   Hold, FF
=========== ====== ========== ========== ==========
hcu_slice   func   +8.73      +13.13     +5.67
hcu_slice   bist   +8.73      +13.13     +5.67
hcu_slice   shift  +5,394.27  +13.13     +5.67
hcu         func   +4.97      +22.75     +5.36
hcu         bist   +4.97      +22.75     +5.36
hcu         shift  +4,913.37  +24.51     +8.24
=========== ====== ========== ========== ==========

The top's session times the slices by the hand-off slice models, so its
figures are not sign-off's, which stand in the sign-off records.

``make handoff`` took 281 s, ``make handoff-check`` 227 s and
``make handoff-check-bad`` 70 s, with at most three tools running at once.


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

The largest difference was 0.0005 ps for setup at SS and 0.0001 ps for hold
at FF. The ports with the least slack are listed below (ps), with flat
timing's slack under the SDC's derates beside it.

================= ============ ============ ============ ==========
Setup at SS       Flat, OCV    Flat         Model        Difference
================= ============ ============ ============ ==========
``rdo_ready``     +569.19      +605.64      +605.64      0.0000
``lane_bin[9]``   +584.91      +630.12      +630.12      -0.0004
``lane_bin[67]``  +606.95      +650.82      +650.82      -0.0001
``lane_bin[65]``  +610.79      +654.48      +654.48      +0.0002
``lane_bin[127]`` +615.14      +658.59      +658.59      0.0000
================= ============ ============ ============ ==========

================= ============ ============ ============ ==========
Hold at FF        Flat, OCV    Flat         Model        Difference
================= ============ ============ ============ ==========
``reg_addr[0]``   -260.22      -243.43      -243.43      0.0000
``reg_addr[6]``   -258.64      -241.92      -241.92      0.0000
``reg_wdata[1]``  -258.58      -241.75      -241.75      0.0000
``reg_addr[5]``   -256.59      -239.75      -239.75      0.0000
``reg_addr[4]``   -255.15      -238.25      -238.25      0.0000
================= ============ ============ ============ ==========

4.4 What the model leaves out
-----------------------------

The model's input checks carry no on-chip variation. Against flat timing
with the 5% derates, they are optimistic by 15.7 to 45.2 ps for setup at SS
(worst ``lane_bin[9]``), 24.3 to 37.2 ps for hold at SS, 9.9 to 26.0 ps for
setup at FF and 14.4 to 22.7 ps for hold at FF. The output arcs were
measured but not judged. Their setup slack, with the derates applied to the
model's arcs, is 0.2 to 14.8 ps better than flat timing's at SS, the largest
at the west edge (``scan_out``, ``reg_rdata``), and the cause was not
established. Each output has one arc, the late one, so the model's output
hold slack is up to 147 ps too good at SS and is meaningless. These limits
are stated in the *Chindwin-HCU integration notes*, Section 1.


5. Bad cases
============

``scripts/handoff/make_bad.tcl`` writes one broken copy for each check into
``build/handoff_bad/views``, and each case passes only when its check fails
with the line listed below.

====================== =================================== ==========================================================
Case                   Broken copy                         Verdict line
====================== =================================== ==========================================================
``liberty_truncated``  ``hcu_slice_SS.lib`` cut in half    ``hcu_slice_SS.lib line 2039, unterminated string constant``
``lef_pin_removed``    ``hcu.lef`` without                 ``FAIL hcu.lef: port lane_bin[49] of the netlist has no pin``
                       ``lane_bin[49]``
``model_arc_shifted``  ``hcu_SS.lib``, setup of            ``FAIL setup lane_bin[49]: model 847.277 ps, flat 848.277
                       ``lane_bin[49]`` 1 ps later         ps, difference -1.000 ps``
``sdc_missing_pin``    slice func SDC with its reference   ``FAIL hcu_slice_func.sdc: Warning 363: ... pin
                       pin renamed                         'missing_reg/CLK' not found.``
``spef_net_removed``   ``hcu_slice_SS.spef`` without its   ``FAIL SS: 1 nets without parasitics from
                       first net                           hcu_slice_SS.spef, output3731/Y first``
``gds_slice_empty``    ``hcu.gds`` with ``hcu_slice``      ``FAIL hcu_slice has no die area shape``
                       emptied
====================== =================================== ==========================================================

Every case failed as it must. The broken model is compared with the flat
slack of the last ``make handoff-check``.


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
