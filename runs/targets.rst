==========================================
Run record: project checks of the targets
==========================================

The targets of the specification that the sign-off command does not measure
are checked by the scripts in ``scripts/targets/``. ``make targets`` runs them
on the built levels and writes one line per item to
``build/targets/targets.rpt``. The database stage of each level is a make
variable (``TARGETS_SLICE_STAGE``, ``TARGETS_TOP_STAGE``, both ``7_final`` by
default). ``make targets-bad`` runs every check on the crafted inputs in
``tests/cases/targets_bad/`` and passes only when each one fails on its own
item. Both run in ``make signoff``. The results of Sections 2 and 3 are those
of the release build, and their tables are written from its reports by
``make record-tables``, each naming the build and commit it was read from.


1. Items
========

Each item and the reading of its target are listed below. Cells are the placed
standard cells without fill, decap (both CORE SPACER in the kit's LEF) and taps,
as in sign-off's ``placed_cells``. Figures are read from the database, since the
flow's stage report counts fill as cells on the final database.

=========================== ========================== ==================================================
Item                        Target                     Reading
=========================== ========================== ==================================================
``hcu_slice:utilization``   53%                        cells, taps and macros over the core, routed,
                                                       rounding to 53% (52.5 to 53.5)
``LEVEL:slvt_share``        at most 35% of cells       SLVT cells (``*_SL``) over cells, at each level
``LEVEL:hold_buffer_share`` under 10% of cell area     area of the ``hold<N>`` instances over cell area
``LEVEL:scan_chains``       at most 400 flops, inside  the stitched chain list, every link traced back
                            one partition or the top   from its SI pin in the database
``hcu:channel_SIDE``        at most 12 um              gap between the north and south slices of a side
``unit:placed_cells``       the specification's plan   top cells plus each slice copy's cells, within
                            of 122,000 cells and 16    10% (109,800 to 134,200), and exactly 16 SRAMs;
                            SRAMs as placed            the requirements' 107,000 printed beside it
``unit:ir_drop``            at most 3% per rail        slice drop plus top drop from sign-off's reports
=========================== ========================== ==================================================

Hold buffers are told apart by name. ``repair_timing -hold`` names every buffer
it inserts ``hold<N>``, at the tree stage and in the final ECO.

The chain check reads the chain list that stitching writes
(``build/LEVEL/scan_chains.txt``) and follows each flop's SI pin back through
buffers to the previous flop's QN or to the chain's ``scan_in`` port, and each
``scan_out`` port back to the last flop. Every scan flop of the level must be on
a listed chain. At the top it also follows each slice's ``scan_in`` pins back
to a top input and each remaining ``scan_out`` port back to the same slice's
output of the same index, so a slice chain runs through one slice alone.

The channel widths are measured by ``scripts/check_floorplan.tcl``, whose other
items are not judged here. The IR item adds each level's worst rail, which
bounds every rail's drop from the top's supply pins to a cell inside a slice.
Each level's drop against its own share (1% and 2%) is sign-off's ``ir`` check.

The unit's count was first judged against the requirements' estimate. Since
the specification's size was corrected from the spine's synthesized parts
(*Chindwin-HCU specification*, Section 1), ``check_unit.tcl`` judges it
against the plan and prints the requirements' estimate beside it. The 10%
band is the project's reading of "about".


2. Results
==========

The report of ``make targets`` on the release build is listed below, one
line per item as the checks print it.

.. include:: tables/targets_report.rst

The figures that the checks read from the databases are compared below with
those of sign-off's reports on the same build. The placed cells are those
that the unit's item adds, and the cell area is the one that the hold-buffer
item prints. The IR item reads sign-off's own figures.

.. include:: tables/targets_signoff.rst

The figures of each level before and after its last stage, the Vt swaps and
the routed ECO (``6_final`` and ``7_final``), are listed below. They come from
``scripts/targets/check_level.tcl`` on each database.

.. include:: tables/target_stages.rst


3. Bad inputs
=============

Each crafted input and the failure that ``make targets-bad`` requires of it are
listed below. The cell cases put one SRAM and ten or eleven cells in a core
sized so that only the named item misses.

============================================ ==========================================================
Input                                        Required failure
============================================ ==========================================================
``utilization.def``                          ``hcu_slice:utilization`` at 68.9%
``slvt.def``                                 ``hcu_slice:slvt_share`` at 40.0%
``hold_buffers.def``                         ``hcu_slice:hold_buffer_share`` at 38.46%
``chain_length.def``, ``chain_length.txt``   ``hcu_slice:scan_chains``, a chain of 401 flops
``chain_order.def``, ``chain_order.txt``     ``hcu_slice:scan_chains``, a link that the netlist lacks
``channel.def``                              ``hcu:channel_west`` over 12 um
``unit_slice.figures``, ``unit_top.figures`` ``unit:placed_cells`` at 140,000 cells
``ir_high_slice.json``, ``ir_high_top.json`` ``unit:ir_drop`` at 3.20%
``ir_missing_slice.json``                    ``unit:ir_drop`` not measured, the ``ir`` check did not run
============================================ ==========================================================

A case passes only when its check exits non-zero and prints the line of its
own item, so a crash or a miss on another item does not count. The cases of
the release build's ``make targets-bad`` are listed below with the line that
each check printed.

.. include:: tables/targets_bad.rst


4. Not checked
==============

The channel case reads the slice abstract from ``build/hcu_slice/hcu_slice.lef``,
so ``targets-bad`` needs the slice's abstract built. ``make targets`` on a level
whose final stage has not run prints that level's items and the unit's count
as not measured and fails. A chain list written by a placement still in
progress, against the database of an earlier one, fails ``LEVEL:scan_chains``
with links that the database lacks. Sign-off's own figures of size and IR
drop are compared with the checks' in Section 2 and are not judged here.
