==========================================
Run record: four-state reset simulation
==========================================

The whole unit (``hcu`` with its four slices, from ``rtl/files.f``) was
simulated on RTL in Icarus Verilog 13.0 with ``-g2012``, which parses the
SystemVerilog directly, so no conversion was needed. The testbench is
``tests/reset/hcu_reset_tb.sv``, run by ``make reset-sim``. Every flop starts
at X, because Icarus is a four-state simulator and has no random start. The
macro model of the bench draws random words at start-up and on a read that
meets a write, which stand for X in a two-state simulator. The simulation
compiles a copy of it, made by ``tests/reset/sram_unknown.sed``, in which
those values are X, as in the macro after power-up. The copy must hold no
random source, or the target fails. No ``+sram_fault`` plusarg is given, so
every macro is fault-free. The clock gate is the bench's behavioural cell.


1. Stimulus
===========

The clock runs at 1.176 ns from time zero to the end. Inputs change on the
falling edge and are sampled 3/8 of a period later, just before the rising
edge that ends the cycle. The inputs are held at the idle values below except
where the sequence drives them.

=================== ==============================================================
Input               Value
=================== ==============================================================
``lane_valid``      0, except four beats after the clear
``rdo_ready``       1, except low one cycle in five during the flush
``reg_req``         0, except the accesses of the sequence
``test_mode``       0
``scan_en``         0
``scan_in``         0
``color_in_valid``  known pseudo-random pattern from time zero, high in about 3 of 4 cycles
``color_in_data``   known pattern, changed every cycle
=================== ==============================================================

The sequence runs as follows.

* ``rst_n`` is high for the first 4 cycles with the whole unit unknown, is
  asserted between edges in cycle 4 and is released between edges after 10
  cycles low, so cycle 14 is the first with ``rst_n`` high.
* A read of ``ID`` is raised in cycle 14 and held until it is acknowledged.
* After the clear ``STATUS``, ``BIST_FAIL`` and ``ACCEPTED`` are read, four
  beats of 16 lanes are sent (lanes 0 and 1 name one bin), and ``ACCEPTED``
  is read again.
* A flush is written and its 2,048 beats are compared with the bins that the
  testbench expects. ``STATUS`` is read after it, and 100 idle cycles close
  the run.


2. Checks
=========

The control outputs are taken from the port table of the *Chindwin-HCU
interface specification*, Section 1.1. ``rdo_data`` and ``color_out_data``
are data buses qualified by a valid, so they may be X while their valid is low.
``scan_out`` has no defined value in operation and is not checked. The rules
checked in every cycle are listed below.

=================== ============================= ============================================================
Output              Cycles                        Rule
=================== ============================= ============================================================
``lane_ready``      while ``rst_n`` is low        0
``rdo_valid``       while ``rst_n`` is low        0
``reg_ack``         while ``rst_n`` is low        0
``reg_rdata``       while ``rst_n`` is low        0
``lane_ready``      from release to the end       0 or 1
``rdo_valid``       from release to the end       0 or 1
``rdo_last``        from release to the end       0 or 1
``reg_ack``         from release to the end       0 or 1
``reg_rdata``       from release to the end       no bit X or Z, and zero while ``reg_ack`` is low
``rdo_data``        with ``rdo_valid`` high       no bit X or Z, equal to the expected beat
``color_out_valid`` from cycle 2 to the end       0 or 1, equal to ``color_in_valid`` two cycles earlier
``color_out_data``  with ``color_out_valid`` high no bit X or Z, equal to ``color_in_data`` two cycles earlier
=================== ============================= ============================================================

The testbench also checks that every word of the 16 macros is X before reset
and zero when ``lane_ready`` first rises, that ``lane_ready`` rises within 200
cycles of release, and the register values read.


3. Results
==========

The run passed. Its summary is reproduced below::

    reset asserted in cycle 4, released in cycle 14
    lane_ready high in cycle 154, first reg_ack in cycle 154
    output           from   cycles  unknown  first unknown
    lane_ready       14     2864    0        -
    rdo_valid        14     2864    0        -
    rdo_last         14     2864    0        -
    reg_ack          14     2864    0        -
    reg_rdata        14     2864    0        -
    color_out_valid  2      2876    0        -
    rdo_data         211    2560    0        -
    color_out_data   2      2146    0        -
    readout beats 2048, errors 0
    RESET SIM PASS

The figures of the run are given in the following table.

============================================= =============== ==========
Item                                          Limit           Result
============================================= =============== ==========
control outputs unknown after release         0 cycles        0 cycles
cycles checked after release                                  2,864
clear after reset, release to ``lane_ready``  at most 200     140 cycles
held ``ID`` read acknowledged                 after the clear cycle 154
macro words zero after the clear              2,048           2,048
readout beats compared                        2,048           2,048
run time of ``make reset-sim``                                12 to 19 s
============================================= =============== ==========

No control output was unknown in any cycle, also while the clear after reset
ran. The three gated outputs were low in every cycle with ``rst_n`` low.


4. Bad case
===========

``make reset-sim-bad`` applies ``tests/cases/reset_bad/hcu_sequencer.patch``
to a copy of the sequencer in the build folder, which removes the reset of
its state register, and runs the same testbench on it. The target passes
only when the verdict names ``lane_ready`` as unknown. It did, in 2 s::

    RESET SIM FAIL lane_ready unknown in 199 of 201 cycles, first in cycle 16
    RESET SIM FAIL reg_ack unknown in 199 of 201 cycles, first in cycle 16
    RESET SIM FAIL reg_rdata unknown in 199 of 201 cycles, first in cycle 16
    RESET SIM FAIL

The outputs are known in cycles 14 and 15 because the synchronizer still
gates them. The run stops when ``lane_ready`` has not risen 200 cycles after
release. The comparisons were also seen to fail on three changes that were
not kept: a bench that expects every bin zero (beat mismatches), the random
macro model (2,048 words known before reset), and a clear that writes
nothing (no word zero after the clear, ``rdo_data`` unknown in all 2,560
checked cycles). A compile error, a crash or the 120 s time-out leaves no
``RESET SIM PASS`` line, and both targets then fail.


5. Not checked
==============

* RTL simulation is X-optimistic. An ``if`` or ``case`` on an unknown
  condition takes one branch, and the macro model neither reads nor writes
  while its enable is unknown. An X on such a condition would not be seen
  here. A four-state simulation of the netlist was not run.
* Icarus warns that 68 ``always_comb`` blocks with constant part-selects are
  made sensitive to the whole vector. This costs evaluations and does not
  change results.
* Only one reset from power-up was simulated, with ``test_mode`` low. A reset
  in mid-traffic, a reset during a flush or BIST, the test-mode bypass of the
  synchronizer and the scan shift are not part of this run. The bench's
  ``reset`` run covers a reset in mid-traffic in two states.
* ``scan_out`` was not checked.
