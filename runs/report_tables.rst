==========================================
Run record: tables of the hand-off notes
==========================================

The tables of the integration notes, the scan and BIST description, the port
budgets and the size section of the specification were made again by the
targets of ``scripts/reports.mk`` on the final build of the flow of commit
68f590c, on which sign-off passed at both levels::

    make spine-parts cell-kinds pin-sides dft-tables port-slack

``spine-parts`` synthesizes the RTL and reads no build. Each target ran on one
thread, ``port-slack`` as three sessions at a time, with a layout build of
eight threads sharing the machine.


1. Runs
=======

The runs and their times are listed below.

=============== ============================================ ======== =========
Target          Input                                        Time     Result
=============== ============================================ ======== =========
``spine-parts`` RTL of commit 3618736, yosys, hierarchy kept 25 s     21,002
                                                                      cells
``cell-kinds``  ``7_final.odb`` of both levels               6 s      24,297 and
                                                                      28,311
``pin-sides``   ``7_final.odb`` of both levels               3 s      1,309 and
                                                                      217 pins
``dft-tables``  both ``7_final.odb``, both chain lists       3 s      60 chains,
                                                                      16 macros
``port-slack``  sign-off's ``final.v`` and SPEF, 12 sessions 255 s    no port
                                                                      misses
=============== ============================================ ======== =========

The spine's parts add to 21,002 cells with 4,465 flops, as before, because the
RTL has not changed. The flow's flat synthesis of the same RTL gives 20,816
cells with the same flops, because flattening shares logic between the parts.

The cell origins of the final databases are listed below, against those of
the build of the flow of commit bdcea17.

============= ============ ============ ============ ============
Origin        Slice,       Slice,       Top,         Top,
              bdcea17      68f590c      bdcea17      68f590c
============= ============ ============ ============ ============
synthesized   n/r          20,214       n/r          19,415
port          n/r          215          n/r          1,241
repair        n/r          1,607        n/r          4,129
clock         n/r          599          n/r          640
hold          n/r          1,662        n/r          2,886
total         24,466       24,297       29,958       28,311
============= ============ ============ ============ ============

The split by origin of the earlier build is not kept in this record. The
slice's total equals the placed count of its sign-off (24,297). The top's
sign-off reports 28,314 placed cells, 3 more than the script counts, and the
cause of the difference was not established. The die of the final top is
252.72 x 210.60 um and that of the slice 93.744 x 102.600 um, against
257.904 x 214.920 um and 95.040 x 104.760 um on the earlier build, so the pin
spans and macro coordinates of the documents changed with it.


2. Port slack script
====================

The first ``port-slack`` run on the final build (216 s) showed hold misses at
six of the slice's output ports when the slice was timed alone at FF::

    # slice FF func
    cmd_done     output      1      497.1       -0.4
    evt_evict    output      2      497.2       -8.6
    rdo_data     output     64      489.7      -10.7
    rdo_valid    output      1      503.1       -6.4

The slice's sign-off passed on the same netlist and parasitics with hold
+4.1 ps at FF. ``scripts/slice_port_slack.tcl`` read the SDC before the
parasitics. The slice's SDC picks its port reference register from the clock
arrivals when it is read (``at_mean_arrival``), and on unannotated wires it
picked a register about 20 ps away from the one that sign-off picks on
extracted wires, which moved every port's setup and hold slack by that amount.
The script now reads the parasitics before the SDC in both views, as sign-off
and the flow's routed sessions do, and the rerun (255 s) meets every budget.
The worst slack of a few slice ports at FF in func, alone, is listed below
before and after the change (ps).

============== ============= ============= ============ ============
Port           Setup, before Setup, after  Hold, before Hold, after
============== ============= ============= ============ ============
``rdo_data``   +489.7        +465.6        -10.7        +9.9
``evt_evict``  +497.2        +473.1        -8.6         +12.0
``cmd_done``   +497.1        +473.0        -0.4         +20.2
``upd_index``  +433.3        +457.4        +30.0        +9.4
``scan_in``    +251.0        +275.1        +28.8        +8.3
============== ============= ============= ============ ============

In the flat unit only the scan ports moved, by up to 12 ps at SS, because
every other slice crossing runs from register to register and has no port
delay. ``scripts/flat_design.tcl``, which ``make flat-timing`` uses, still reads
the SDC before the parasitics, so its port figures may differ from sign-off's
in the same way. It was not changed or run again here.


3. Checks of the scripts
========================

On the earlier build ``cell-kinds`` stopped on its first run on the top::

    cell_kinds: 33 cells of no known origin, such as load_slew10993 load_slew11006 ...

and then on 27 ``slew_split_*`` buffers, both names of the flow's repair. Both
are counted as repair now, and the final databases hold no cell of unknown
origin. ``slice_port_table.py`` run on an empty folder stopped with ``no
report .../slice_SS_func.rpt``, and ``dft_tables.tcl`` given the top's
database as the slice's stopped with ``0 macros in the slice, expected 4``.
The macro coordinates of ``dft_tables.tcl``, which turns each slice's macros
by the slice's placement in the top, were compared with the instances of the
SRAM cell in the top's GDS (KLayout, by hand) on the earlier build. All 16
boxes and orientations agreed, the mirrored ones as ``m90``. That comparison
was not repeated on the final GDS.


4. Not checked
==============

- ``port-slack`` times SS and FF only, as flat timing does. TT was not run.
- The scan chain table follows the top's pins to the first flop or slice pin
  and takes each chain's length and parity from the chain lists. It does not
  follow the chains through the flops, which ``check_chains.tcl`` and the shift
  simulation do.
- The target checks (``make targets``) ran on the final build after these
  tables (runs/targets.rst, Section 5), and the size section of the
  specification now gives the counts of Section 1.
