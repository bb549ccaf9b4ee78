==========================================
Run record: project checks of the targets
==========================================

The targets of the specification that the sign-off command does not measure
are checked by the scripts in ``scripts/targets/``. ``make targets`` runs them
on the built levels and writes one line per item to
``build/targets/targets.rpt``. The database stage of each level is a make
variable (``TARGETS_SLICE_STAGE``, ``TARGETS_TOP_STAGE``, both ``6_final`` by
default). ``make targets-bad`` runs every check on the crafted inputs in
``tests/cases/targets_bad/`` and passes only when each one fails on its own
item. The top has no routed database yet, so its items ran on its placed
database and on its database after the clock tree.


1. Items
========

Each item and the reading of its target are listed below. Cells are the placed
standard cells without fill, decap (both CORE SPACER in the kit's LEF) and taps,
as in sign-off's ``placed_cells``. Figures are read from the database, since the
flow's stage report counts fill as cells on the final database (177,500 cells
and 97.5% utilization in ``6_final.rpt``).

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
                            SRAMs as placed            first judged against the requirements' 107,000
``unit:ir_drop``            at most 3% per rail        slice drop plus top drop from sign-off's reports
=========================== ========================== ==================================================

Hold buffers are told apart by name. ``repair_timing -hold`` names every buffer
it inserts ``hold<N>``, at the tree stage and in the final ECO. On the final
slice all 532 instances that the ECO added are such buffers, and no instance
of the routed database changed its master.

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


2. Results
==========

The report below is from ``make targets`` on both levels' final databases
(``7_final``, the signed-off top of the third pass, flow of commit bdcea17)
and both sign-off reports::

    FAIL hcu_slice:utilization        51.2%, target 53% (52.5 to 53.5)
    PASS hcu_slice:slvt_share         3.5% (864 of 24466 cells), at most 35% of cells
    PASS hcu_slice:hold_buffer_share  3.68% (1822 buffers, 132.8 of 3606.4 um2), under 10% of cell area
    PASS hcu_slice:scan_chains        12 chains, longest 328, at most 400, 3928 of 3928 scan flops linked as listed
    PASS hcu:slvt_share               5.7% (1711 of 29958 cells), at most 35% of cells
    PASS hcu:hold_buffer_share        7.58% (4469 buffers, 325.8 of 4299.9 um2), under 10% of cell area
    PASS hcu:scan_chains              12 chains, longest 372, at most 400, 4463 of 4463 scan flops linked as listed, 48 block chains closed
    PASS hcu:channel_west             5.40 um, at most 12 um
    PASS hcu:channel_east             5.40 um, at most 12 um
    FAIL unit:placed_cells            127822 cells (+19.5%, top 29958 + 4 x 24466), 16 SRAMs, about 107000 (96300 to 117700) and 16 SRAMs
    PASS unit:ir_drop                 2.23% (slice 0.55% of its 1%, top 1.68% of its 2%), at most 3% per rail

Sign-off's run on the same final slice gave ``placed_cells`` 24,466,
``cell_area_um2`` 3,606.4 and ``utilisation_pct`` 51.16, equal to the figures
above. The unit's static drop adds the two levels' worst rails, 0.55% in the
slice and 1.68% in the top, to 2.23% against 3%. The first pass's top gave
2.11% and a unit drop of 2.66%, with 29,748 cells and 4,276 hold buffers; the
second pass's top had 29,592 cells and 4,134 hold buffers (7.05%).

The figures of each level before and after its last stage are listed below.

=========================== ============== ============== ============== ==============
Figure                      Slice routed   Slice final    Top placed     Top final
=========================== ============== ============== ============== ==============
cells                       23,934         24,466         24,789         29,958
cell area (um2)             3,567.7        3,606.4        3,839.4        4,299.9
utilization                 50.7%          51.2%          n/a            n/a
SLVT share                  3.6%           3.5%           6.9%           5.7%
hold buffers                1,290          1,822          0              4,469
hold buffer share           2.64%          3.68%          0.00%          7.58%
longest chain               328            328            372            372
unit cells                  n/a            n/a            122,653        127,822
=========================== ============== ============== ============== ==============

The slice misses its utilization target by 1.8 points. Its core was sized for
15% growth over the synthesized cell area, and the cells grew 7% from placement
to the final database (3,367 to 3,606 um2); a trial slice sized for 10%
growth came out at 53.0%, but the top did not close on it
(``slice_utilization.rst``). The top's tree and finish stages added 4,469
hold buffers, which take 7.58% of its cell area. The unit's count of 127,822
lies 19.5% over the estimate, outside the band.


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
``channel.def``                              ``hcu:channel_west`` at 13.00 um
``unit_slice.figures``, ``unit_top.figures`` ``unit:placed_cells`` at 140,000 cells
``ir_high_slice.json``, ``ir_high_top.json`` ``unit:ir_drop`` at 3.20%
``ir_missing_slice.json``                    ``unit:ir_drop`` not measured, the ``ir`` check did not run
============================================ ==========================================================

All nine failed as required. With ``slvt.def`` given in place of
``utilization.def``, ``targets-bad`` itself failed (``the check failed for
another reason``). ``make targets`` on the default stages, where the top has no
final database yet, printed each of the top's items and the unit's count as not
measured and exited 1.


4. Size against the corrected plan
==================================

The specification's size was corrected from the spine's synthesized parts to
122,000 cells (*Chindwin-HCU specification*, Section 1), and
``check_unit.tcl`` now judges the unit against that plan and prints the
requirements' estimate beside it. ``make targets`` ran again on copies of the
final databases, chain lists and sign-off reports of the flow of commit
bdcea17 (``TARGETS_SLICE_STAGE=7_final TARGETS_TOP_STAGE=7_final``), and
``make targets-bad`` on the crafted inputs. The unit's line and the bad
case's were::

    PASS unit:placed_cells            127822 cells (+4.8%, top 29958 + 4 x 24466), 16 SRAMs, plan 122000 (109800 to 134200) and 16 SRAMs, requirements about 107000 (+19.5%)
    FAIL unit:placed_cells            140000 cells (+14.8%, top 20000 + 4 x 30000), 16 SRAMs, plan 122000 (109800 to 134200) and 16 SRAMs, requirements about 107000 (+30.8%)

Every other item gave the figure of Section 2, so ``make targets`` failed
only on ``hcu_slice:utilization`` (1 of 11 items). All nine bad cases failed
on their own items, as required.


5. Final build
==============

``make targets`` on the final build (top of the flow of commit 68f590c,
slice of commit 98cb850) passes every item, and ``make targets-bad`` reports
every bad case failing for its own reason::

    PASS hcu_slice:utilization        52.9%, target 53% (52.5 to 53.5)
    PASS hcu_slice:slvt_share         3.6% (864 of 24297 cells), at most 35% of cells
    PASS hcu_slice:hold_buffer_share  3.37% (1662 buffers, 121.2 of 3596.4 um2), under 10% of cell area
    PASS hcu_slice:scan_chains        12 chains, longest 328, at most 400, 3928 of 3928 scan flops linked as listed
    PASS hcu:slvt_share               6.0% (1702 of 28314 cells), at most 35% of cells
    PASS hcu:hold_buffer_share        6.92% (2887 buffers, 294.6 of 4258.9 um2), under 10% of cell area
    PASS hcu:scan_chains              12 chains, longest 372, at most 400, 4463 of 4463 scan flops linked as listed, 48 block chains closed
    PASS hcu:channel_west             5.40 um, at most 12 um
    PASS hcu:channel_east             5.40 um, at most 12 um
    PASS unit:placed_cells            125502 cells (+2.9%, top 28314 + 4 x 24297), 16 SRAMs, plan 122000 (109800 to 134200) and 16 SRAMs, requirements about 107000 (+17.3%)
    PASS unit:ir_drop                 1.90% (slice 0.37% of its 1%, top 1.53% of its 2%), at most 3% per rail

The slice reads 52.9% where its sign-off run of the flow of commit a705354
read 53.0%, since its cells came out 9.5 um2 smaller on the new finish
stage. The top's hold cells take 6.92% of its cell area.


6. Not checked
==============

An earlier run, before the top had a sign-off report and a routed database,
measured no IR item and ran the top's items after the clock tree. In one run the top's chain list had been written by a placement still in
progress while the database was the previous one, and ``hcu:scan_chains``
failed with 4,318 links that the database lacked. It passed on the finished
placement and tree. The channel case reads the slice abstract from
``build/hcu_slice/hcu_slice.lef``, so ``targets-bad`` needs the slice's abstract
built. The 10% band for the unit's cell count is the project's reading of
"about", first around the requirements' estimate and now around the plan. ``make targets`` took about one minute on one thread, most of it in
``check_floorplan.tcl`` on the top.
