==========================================
Run record: tables of the hand-off notes
==========================================

The tables of the integration notes, the scan and BIST description, the port
budgets and the size section of the specification were made by the targets of
``scripts/reports.mk`` on a copy of the build of the flow of commit bdcea17,
both levels signed off::

    make spine-parts cell-kinds pin-sides dft-tables port-slack \
        REPORT_BUILD=<copy of that build> REPORT_DIR=build/reports_s5

``spine-parts`` synthesizes the RTL and reads no build. Each target ran on one
thread, ``port-slack`` as three sessions at a time.


1. Runs
=======

The runs and their times are listed below.

=============== ============================================ ======== =========
Target          Input                                        Time     Result
=============== ============================================ ======== =========
``spine-parts`` RTL of commit 3618736, yosys, hierarchy kept 23 s     21,002
                                                                      cells
``cell-kinds``  ``7_final.odb`` of both levels               < 10 s   24,466 and
                                                                      29,958
``pin-sides``   ``7_final.odb`` of both levels               < 10 s   1,309 and
                                                                      217 pins
``dft-tables``  both ``7_final.odb``, both chain lists       < 10 s   60 chains,
                                                                      16 macros
``port-slack``  sign-off's ``final.v`` and SPEF, 12 sessions 207 s    no port
                                                                      misses
=============== ============================================ ======== =========

The spine's parts add to 21,002 cells with 4,465 flops. The flow's flat
synthesis of the same RTL gives 20,816 cells with the same flops, because
flattening shares logic between the parts. The cell origins add to exactly the
placed counts that the target checks and sign-off report (29,958 and 24,466).


2. Checks of the scripts
========================

``cell-kinds`` stopped on its first run on the top::

    cell_kinds: 33 cells of no known origin, such as load_slew10993 load_slew11006 ...

and then on 27 ``slew_split_*`` buffers, both names of the flow's repair. Both
are counted as repair now. ``slice_port_table.py`` run on an empty folder
stopped with ``no report .../slice_SS_func.rpt``, and ``dft_tables.tcl`` given
the top's database as the slice's stopped with ``0 macros in the slice,
expected 4``. The macro coordinates of
``dft_tables.tcl``, which turns each slice's macros by the slice's placement in
the top, were compared with the instances of the SRAM cell in the top's GDS
(KLayout, by hand). All 16 boxes and orientations
agree, the mirrored ones as ``m90``.

The target checks were run again on the same build against the corrected plan
(*Run record: project checks of the targets*, Section 4). The unit's size
passes at 127,822 cells, and its bad case of 140,000 still fails.


3. Not checked
==============

- ``port-slack`` times SS and FF only, as flat timing does. TT was not run.
- The scan chain table follows the top's pins to the first flop or slice pin
  and takes each chain's length and parity from the chain lists. It does not
  follow the chains through the flops, which ``check_chains.tcl`` and the shift
  simulation do.
- The tables were not made again on a rebuilt layout. The macro coordinates,
  pin spans and slacks will move with one, and the documents name the build
  that they come from.
