================================
Run record: hand-off views
================================

``make handoff`` writes the views of both levels from the databases,
netlists and parasitics that sign-off exported (``signoff/<level>/layout``
and ``parasitics`` of a build) and from the top's GDS. ``make
handoff-check`` reads every view back, and ``make handoff-check-bad`` runs
each check on a broken copy. For this record the three ran on the exports
of the rebuild of release 1.0 (commit 70d2d02, whose flow is that of commit
2bbd035), written by ``make signoff THREADS=8`` from an empty build folder,
into a hand-off folder of their own. They took 447 s, 322 s and 74 s, each
held to two cores while the build's own sign-off steps shared the machine.
Every check passed, and every broken copy was caught. The rebuild gave the
release build's placed cells, clock arrivals and sign-off slack again, and
the model's limits of Section 4.4 are those measured on the release build.

The tables below are written by ``make doc-tables``
(``scripts/doc_tables.py``) from one build and the hand-off made from it,
and each names both. The generator writes nothing when an input is missing
or when the hand-off's netlists and GDS are not those of the build.


1. Contents
===========

The hand-off holds the files listed below, with a manifest of their
checksums. Netlists are sign-off's, without fill and tap cells, and SPEF is
sign-off's extraction, the same file at every corner because ASAP7 has one
RC set.

.. include:: tables/handoff_contents.rst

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
without its ``set_driving_cell`` lines. The flow's script also drops the
driving cells itself and reads the parasitics before the SDC, so it gives the
same result on either SDC. The unit's model is written by
``write_timing_model`` in ``sta`` from both levels' netlists and parasitics,
linked as flat timing links them, with the same SDC.

Two faults of the flow's own views were found on the build of commit bdcea17.

* The top's SDC drives every input, ``clk`` included, with
  ``BUFx2_ASAP7_75t_R``, and ``set_drive 0`` does not remove a driving cell,
  so the flow's views counted the clock pin's driver into every arc. The
  arcs of ``lane_valid[3]`` at SS lay 73 to 74 ps apart between the flow's
  view and the hand-off model. ``flow/scripts/abstract.tcl`` now writes the
  views of both levels (``build/hcu_slice/hcu_slice_*.lib`` and
  ``build/hcu/hcu_*.lib``) from a copy of the SDC without driving cells, by
  the same method as the hand-off.
* A model of ``hcu`` built on the slice models times every slice pin with an
  ideal edge and ideal input slew. Against flat timing without derates, its
  inputs into the slices were off by up to 18 ps and ``scan_out[31]`` by
  37 ps. The unit's model is written from the flat netlists instead. The
  flow's own ``hcu`` views are still built on the slice models.

The flow's view at SS is compared with the hand-off model below, arc by arc,
at every input that has a setup or hold arc in either. The inputs whose arcs
differ are grouped by bus.

.. include:: tables/handoff_views.rst

The slice scan inputs differ because the flow's view times them on the
slice models. It also leaves ``scan_en`` free, so it has arcs there. The
earliest and latest clock paths of the two views are listed below, in ps.

.. include:: tables/handoff_clock_paths.rst

The two views agree on the earliest path at every corner. The flow's view
gives a latest path shorter than its earliest, and the cause was not
established. The chip's timing must use the hand-off model.


3. Checks
=========

The checks of ``make handoff-check`` are described below with their tools
and what fails them.

=================== =========== ================================================
Check               Tool        Fails on
=================== =========== ================================================
``lef``             OpenROAD    macro missing or not a block, a port of the
                                netlist without a pin or with another
                                direction, a pin without a shape, no supply pin
``liberty_*``       sta and     a read error, a corner with another nominal
                    OpenROAD    voltage, pins unlike the netlist's ports, an
                                input without setup and hold arcs or an output
                                without a clock arc (held, unread and
                                hold-false ports aside)
``spef_*``          sta         a driver that a corner's SPEF leaves without
                                parasitics (unread inputs aside)
``sdc_*``           sta         a warning or error while the SDC is read on the
                                netlist, or a worst slack at any corner unlike
                                the writing session's by more than 0.01 ps
``slack``           sta         the ``hcu`` model's input slack unlike flat
                                timing's by more than the tolerance (Section 4)
``gds``             KLayout     other top cells, a die area unlike the LEF's,
                                slice instances unlike the netlist's count, a
                                slice without cells or wires, an empty cell
                                other than the SRAM
=================== =========== ================================================

Each item's result and time in the run of this record are listed below.

.. include:: tables/handoff_checks.rst

The SDC read back gave the writing session's slack at every corner. The
worst figures are listed below in ps, beside sign-off's own figures of the
same level and mode.

.. include:: tables/handoff_sdc.rst

The slice's figures in func and bist are those of its sign-off. The top's
session times the slices by the hand-off slice models, so its figures are
not sign-off's.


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
and hold at FF, at every input that has a path, with ``rst_n`` (a maximum
delay that ignores latency) and the held ``test_mode`` and ``scan_en`` left
out. ``write_timing_model`` leaves the SDC's derates out of its checks, so
the comparison is made without derates on both sides.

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

The ports with the least slack are listed below (ps), with flat timing's
slack under the SDC's derates beside it.

.. include:: tables/handoff_slack_setup.rst

.. include:: tables/handoff_slack_hold.rst

These slacks count the port delays from the ``clk`` pin (Section 4.1), so
they move with the clock tree of each build.

4.4 What the model leaves out
-----------------------------

The model's input checks carry no on-chip variation. The table below gives
its slack less flat timing's at every port with a path, both with the SDC's
derates, at SS and FF. A positive figure is optimism of the model.

.. include:: ../doc/tables/integration_model_limits.rst

The output arcs are measured but not judged. Each output has one arc, the
late one, so the model's output hold slack is meaningless, and the cause of
the output setup differences was not established. These limits are stated
in the *Chindwin-HCU integration notes*, Section 1.


5. Bad cases
============

``scripts/handoff/make_bad.tcl`` writes one broken copy for each check into
the folder of ``make handoff-check-bad``, as listed below.

====================== ==========================================================
Case                   Broken copy
====================== ==========================================================
``liberty_truncated``  ``hcu_slice_SS.lib`` cut in half
``lef_pin_removed``    ``hcu.lef`` without ``lane_bin[49]``
``model_arc_shifted``  ``hcu_SS.lib``, setup of ``lane_bin[49]`` 1 ps later
``sdc_missing_pin``    slice func SDC with its reference pin renamed
``spef_net_removed``   ``hcu_slice_SS.spef`` without its first net
``gds_slice_empty``    ``hcu.gds`` with ``hcu_slice`` emptied
====================== ==========================================================

Each case passes only when its check fails with the line listed below. The
broken model is compared with the flat slack of the last ``make
handoff-check``.

.. include:: tables/handoff_bad.rst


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
