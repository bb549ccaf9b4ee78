==========================================
Run record: four-state reset simulation
==========================================

The whole unit was simulated in Icarus Verilog 13.0 with ``-g2012``, four-state,
on RTL (``hcu`` with its four slices, from ``rtl/files.f``) and on the final
netlists of both levels, the top's netlist with its four copies of the slice's
netlist. The netlist runs were made again on the final netlists of the flow of
commit 2bbd035, the release build's (runs/release.rst, Section 8; ``make
reset-sim-netlist`` 409 s and ``make reset-sim-netlist-bad`` 33 s, in a
worktree of that commit on sign-off exports equal to the release build's to
the byte), and gave the same cycles and counts as the earlier netlists of
commits bdcea17 and 68f590c. The RTL
runs (``make reset-sim`` and ``make reset-sim-bad``) passed again as steps of
the release build's ``make signoff``. The same testbench ``tests/reset/hcu_reset_tb.sv`` runs in both,
with ``NETLIST`` defined for the netlists. ``make reset-sim`` runs the RTL and
``make reset-sim-netlist`` the netlists, which it reads from
``build/signoff/hcu/layout/final.v`` and
``build/signoff/hcu_slice/layout/final.v`` unless ``FINAL_TOP_NETLIST`` and
``FINAL_SLICE_NETLIST`` name others. No control output was unknown after
reset in any run.

The testbench was then extended with a reset during a BIST and one during a
flush with the readout streaming, each followed by a register read and a lane
beat held from the first cycle after release, and with a second bad case. The
extended testbench passed on the RTL of commit 70d2d02 (``make reset-sim`` 20
to 23 s and ``make reset-sim-bad`` 6 s, against 14 s and 2 s for the
testbench before, one core each, on a machine shared with layout runs). The
netlist figures below come from the testbench before the extension, which
stopped after reset 2. Those of the extended testbench on the release build's
netlists have their own column in Section 3, to be filled from that run.

Every flop starts at X. The macro model of the bench draws random words at
start-up and on a read that meets a write, which stand for X in a two-state
simulator. The simulation compiles a copy of it, made by
``tests/reset/sram_unknown.sed``, in which those values are X, as in the macro
after power-up. The copy must hold no random source, or the target fails.
Every run is given ``+sram_fault=u_slice_ne.u_bank_1 +sram_fault_kind=coupling``.
That fault sets bit 45 of row 38 when a write raises bit 45 of row 37. The
march finds it in its second element, and the bench's counts never reach that
bit (bit 13 of an odd bin), so it shows only in the reset during a BIST. On
RTL the clock gate is the bench's behavioural cell. On the netlists the cells
are the zero-delay models that ``tests/scan/cell_models.py`` writes from the
kit's TT Liberty files for the scan shift simulation, clock gates included.


1. Stimulus
===========

The clock runs at 1.176 ns from time zero until the shift, and at 10 ns in the
shift. Inputs change on the falling edge and are sampled 3/8 of a period
later, just before the rising edge that ends the cycle. The inputs are held at
the idle values below except where the sequence drives them.

=================== ==============================================================
Input               Value
=================== ==============================================================
``lane_valid``      0, except the beats of the sequence and the lanes driven through
                    the resets
``rdo_ready``       1, except low one cycle in five during each flush, and 1 through
                    the reset that cuts a flush
``reg_req``         0, except the accesses of the sequence
``test_mode``       0 until the shift, then 1
``scan_en``         0 until the shift, then 1
``scan_in``         0 until the shift, then a known pattern
``color_in_valid``  known pseudo-random pattern from time zero, high in about 3 of 4 cycles
``color_in_data``   known pattern, changed every cycle
=================== ==============================================================

The sequence runs as follows.

#. ``rst_n`` is high for the first 4 cycles with the whole unit unknown, is
   asserted between edges in cycle 4 and is released between edges after 10
   cycles low, so cycle 14 is the first with ``rst_n`` high. A read of ``ID``
   is raised in cycle 14 and held until it is acknowledged.
#. After the clear ``STATUS``, ``BIST_FAIL`` and ``ACCEPTED`` are read, four
   beats of 16 lanes are sent (lanes 0 and 1 name one bin), and ``ACCEPTED``
   is read again. A flush is written and its 2,048 beats are compared with the
   bins that the testbench expects.
#. A fresh beat of 16 lanes is then driven in every cycle. After 48 cycles
   ``rst_n`` is asserted again, with the lanes still driven, and released
   after 10 cycles. From the first cycle after release a read of ``ID`` and a
   lane beat are held until they are taken.
#. After the clear ``STATUS`` is read, four more beats are sent, ``ACCEPTED``
   must count the five beats since the reset, and a second flush is compared
   with the bins of those five beats alone.
#. A BIST start is written, and a fresh lane beat is driven in every cycle
   from the cycle after its acknowledge. ``STATUS`` and ``BIST_FAIL`` are read
   in the 12 cycles before the reset. ``rst_n`` is asserted 500 cycles after
   the acknowledge, in the march's third element, after the second element
   has made the collar of ``u_slice_ne.u_bank_1`` flag the fault. 1,184 of
   the 2,048 macro words then hold ones. From the first cycle after release a
   read of ``BIST_FAIL`` and a lane beat are held until they are taken. After
   the clear ``STATUS`` and ``ACCEPTED`` are read.
#. Four beats are sent, a flush is written, and a fresh lane beat is driven
   in every cycle from the cycle after its acknowledge. ``rst_n`` is asserted
   in the cycle after the 320th readout beat was taken, with ``rdo_valid``
   high in the cycle before and 63 macro words still holding counts. From
   the first cycle after release a read of ``STATUS`` and a lane beat are held
   until they are taken. After the clear ``BIST_FAIL`` and ``ACCEPTED`` are
   read.
#. Four more beats are sent, ``ACCEPTED`` must count the five beats since the
   reset, and a last flush is compared with the bins of those five beats.
   It is the first flush after the one cut short.
#. After 20 idle cycles ``test_mode`` and ``scan_en`` rise and 464 cycles are
   shifted.

With ``+shift_after_clear`` the shift follows step 2's register reads
directly. ``make reset-sim-netlist`` runs the netlists both ways, side by side.
With ``+reset_case=bist`` or ``+reset_case=flush`` the run goes from step 2's
register reads to step 5 or step 6 alone, and then on to steps 7 and 8. The
bad cases use it (Section 5).


2. Checks
=========

The control outputs are taken from the port table of the *Chindwin-HCU
interface specification*, Section 1.1. ``rdo_data`` and ``color_out_data``
are data buses qualified by a valid, so they may be X while their valid is low.
Functional outputs have no defined value in shift and are not checked there.
The rules checked in every cycle are listed below.

=================== ============================= ============================================================
Output              Cycles                        Rule
=================== ============================= ============================================================
``lane_ready``      while ``rst_n`` is low        0
``rdo_valid``       while ``rst_n`` is low        0
``reg_ack``         while ``rst_n`` is low        0
``reg_rdata``       while ``rst_n`` is low        0
``lane_ready``      from release to the shift     0 or 1
``rdo_valid``       from release to the shift     0 or 1
``rdo_last``        from release to the shift     0 or 1
``reg_ack``         from release to the shift     0 or 1
``reg_rdata``       from release to the shift     no bit X or Z, and zero while ``reg_ack`` is low
``rdo_data``        with ``rdo_valid`` high       no bit X or Z, equal to the expected beat
``color_out_valid`` from cycle 2 to the shift     0 or 1, equal to ``color_in_valid`` two cycles earlier
``color_out_data``  with ``color_out_valid`` high no bit X or Z, equal to ``color_in_data`` two cycles earlier
``scan_out``        shift cycles 401 to 464       no bit X or Z
``lane_ready``      from the cycle after a        0
                    command's acknowledge to its
                    reset (steps 5 and 6)
``rdo_valid``       from release to the shift,    0
                    outside a flush
``reg_ack``         first one after each release  every macro word zero, so the clear is complete
=================== ============================= ============================================================

A flush lasts, for the ``rdo_valid`` rule, from the write of its command to
its last beat, and a reset ends it.

A chain holds at most 400 flops, so from shift cycle 401 every bit at
``scan_out`` was shifted in from ``scan_in``. The first 400 cycles unload the
state that the shift began with. Their unknown bits are counted and named, and
are not judged, because the flops of the data path have no reset. The
testbench also checks that every word of the 16 macros is X before reset and
zero when ``lane_ready`` first rises after each reset, that ``lane_ready``
rises within 200 cycles of each release, and the register values read.

The register reads of steps 5 and 6 are listed below with the values that the
*Chindwin-HCU interface specification* gives for them (Sections 4.3, 6 and 7).
Each read held from release is also held while the clear runs, so it checks
that a read in the first cycle after reset waits for the clear and then
returns the state after it.

========= ======================== ================================ ========================
Step      Register                 Read                             Value
========= ======================== ================================ ========================
5 (BIST)  ``STATUS``               12 cycles before the reset       ``BUSY``, ``FLUSH_DONE``
5         ``BIST_FAIL``            8 cycles before the reset        0
5         ``BIST_FAIL``            held from release                0
5         ``STATUS``               after the clear                  0
5         ``ACCEPTED``             after the held beat              16
6 (flush) ``STATUS``               held from release                0
6         ``BIST_FAIL``            after the clear                  0
6         ``ACCEPTED``             after the held beat              16
7         ``ACCEPTED``             after four more beats            80
========= ======================== ================================ ========================

``FLUSH_DONE`` is set in step 5 by the flush of step 4, which a BIST start
does not clear. The testbench also checks that each case reached the state
it is meant to cut: ``rdo_valid`` high in the cycle before ``rst_n`` fell in
step 6, and on RTL at least one collar fail bit set when ``rst_n`` fell in
step 5. The collar bits are not read on the netlists, whose flop names the
testbench does not rely on, and the case there rests on the same cycles.
Each of these rules fails the run with a ``RESET SIM FAIL`` line that names
it (``ack_before_clear``, ``register_after_reset``, ``lane_ready_in_command``,
``rdo_valid_outside_flush``, ``case_not_reached``).


3. Results
==========

The extended testbench passed on the RTL of commit 70d2d02. Its summary is
reproduced below::

    reset  asserted  released  lane_ready high  first reg_ack  words zero      case
    1      4         14        154              154            2048            power-up
    2      2826      2836      2976             2976           2048            traffic
    3      6095      6105      6245             6245           2048            BIST
    4      6706      6716      6856             6856           2048            flush
    reset 3 cut a BIST 500 cycles after its acknowledge, collar fail bits set 1, 864 macro words zero
    reset 4 cut a flush after 320 readout beats, rdo_valid 1 in the cycle before, 1985 macro words zero
    output           from   cycles  unknown  first unknown
    lane_ready       14     9493    0        -
    rdo_valid        14     9493    0        -
    rdo_last         14     9493    0        -
    reg_ack          14     9493    0        -
    reg_rdata        14     9493    0        -
    color_out_valid  2      9505    0        -
    rdo_data         211    8079    0        -
    color_out_data   2      7120    0        -
    scan_out         9907   64      0        -
    scan unload: 0 unknown bits on 0 of 60 scan_out ports in the first 400 shift cycles
    traffic beats accepted before the second reset 27
    readout beats 2048, errors 0
    RESET SIM PASS

The netlist runs on the final netlists of the release build's flow used the
testbench before the extension, which ran steps 1 to 4 and the shift. All of
them passed, and the summary of the main netlist run is reproduced below::

    reset  asserted  released  lane_ready high  first reg_ack
    1      4         14        154              154
    2      2826      2836      2976             2976
    output           from   cycles  unknown  first unknown
    lane_ready       14     5599    0        -
    rdo_valid        14     5599    0        -
    rdo_last         14     5599    0        -
    reg_ack          14     5599    0        -
    reg_rdata        14     5599    0        -
    color_out_valid  2      5611    0        -
    rdo_data         211    5119    0        -
    color_out_data   2      4212    0        -
    scan_out         6013   64      0        -
    scan unload: 3208 unknown bits on 40 of 60 scan_out ports in the first 400 shift cycles
    traffic beats accepted before the second reset 27
    readout beats 2048, errors 0
    RESET SIM PASS

The RTL run of that testbench gave the same cycles and counts except the
unload, which is empty because the RTL ties ``scan_out`` low. The extended
testbench asserts and releases resets 1 and 2 in the same cycles. The figures
of the runs are given in the following table, where both netlist columns in
the middle come from the testbench before the extension. The last column is
kept for the extended testbench on the release build's netlists and is to be
filled from that run.

================================================= =========== ========== =========== =============== ==============
Item                                              Limit       RTL        Netlists,   Netlists, shift Netlists,
                                                                         two resets  after clear     four resets
================================================= =========== ========== =========== =============== ==============
control outputs unknown after release             0 cycles    0          0           0               (to be filled)
cycles checked after release                                  9,493      5,599       150             (to be filled)
clear, release to ``lane_ready``, reset 1         at most 200 140        140         140             (to be filled)
clear, release to ``lane_ready``, reset 2         at most 200 140        140         n/r             (to be filled)
clear, release to ``lane_ready``, reset 3 (BIST)  at most 200 140        n/r         n/r             (to be filled)
clear, release to ``lane_ready``, reset 4 (flush) at most 200 140        n/r         n/r             (to be filled)
macro words zero after each clear                 2,048       2,048      2,048       2,048           (to be filled)
macro words zero at each first ``reg_ack``        2,048       2,048      not checked not checked     (to be filled)
readout beats compared                                        6,464      4,096       n/r             (to be filled)
named rule violations (Section 2)                 0           0          not checked not checked     (to be filled)
``scan_out`` unknown from shift cycle 401         0           0          0           0               (to be filled)
flops unknown at the start of the shift                       n/r        3,208       13,529          (to be filled)
run time, one core                                            20 to 23 s 487 s       193 s           (to be filled)
================================================= =========== ========== =========== =============== ==============

``make reset-sim-netlist`` took 8.1 minutes on two cores on the final
netlists, with a layout build of eight threads sharing the machine, against
4.7 to 6.6 minutes on the netlists of commit bdcea17. The held register read
was acknowledged in the cycle in which ``lane_ready`` rose after each reset.
The three gated outputs were low in every cycle with ``rst_n`` low, also in
the mid-traffic reset, which came while 27 of the 48 driven beats had been
accepted.

In the reset during a BIST, ``BIST_FAIL`` and ``STATUS`` read zero after the
clear although the collar of ``u_slice_ne.u_bank_1`` had flagged its fault
before ``rst_n`` fell. All 2,048 macro words were zero after the clear, 1,184
of them having held the march's ones, and the 320 beats that the next flush
sent before its own reset carried the counts of the five beats since the
clear alone. In the reset during a flush, ``rdo_valid`` was low in every
cycle with ``rst_n`` low and stayed low until the last flush was written, and
that flush streamed all 2,048 beats from beat 0 with the counts of its five
beats alone. No lane beat was accepted between either command's acknowledge
and its reset. The readout beats compared are those of the three complete
flushes and the 320 of the flush cut short.


4. Gate-level X
===============

The figures of this section come from the netlist runs of the testbench
before the extension. On the netlists every ``if`` of the RTL has become
gates, so an unknown select or enable spreads X where RTL would take one
branch. The unload of the scan chains names the flops that held X when the
shift began. ``tests/reset/unload_flops.py`` maps each unknown unload bit to its flop by
the chain files of both levels and groups the flops by register. The largest
groups after the clear from power-up on the final netlists are listed below,
for the four slices together.

============= ========================================== ======= =====
Level         Register                                   Unknown Flops
============= ========================================== ======= =====
``hcu_slice`` ``u_front.u_input.slot_data_q``            2,736   2,736
``hcu_slice`` ``u_front.u_cache.entry_sum_q``            1,280   1,280
``hcu_slice`` ``u_front.u_cache.carry_in``               1,216   1,216
``hcu_slice`` ``read_word``                              1,024   1,024
``hcu_slice`` ``u_front.u_cache.entry_tag_q``            640     640
``hcu_slice`` ``u_pipe_*.word_c4`` and ``word_c5``       2,048   2,048
``hcu``       ``u_readout_merge`` arrival and queue data 1,280   1,280
``hcu_slice`` ``u_bank_*.fail``                          16      16
``hcu_slice`` ``u_control.run_bist``                     4       4
============= ========================================== ======= =====

In all, 13,529 of the 20,175 scan flops (67%) were unknown after the clear,
in 44 registers. Nearly all hold data behind a valid bit or an enable that is
reset. Two are control registers that are loaded before they are read, the
slice's command kind (``run_bist``) at every command and the collar fail bits
at every BIST start. The bank read registers
(``read_word``) load the macros' read ports in every cycle, and those ports
stay X after power-up until their first read, since the clear only writes.
This is the one path from the uninitialized macros into the flops. None of
it reached a control output, ``reg_rdata`` or a checked readout beat.

After the traffic, the mid-traffic reset and both flushes, 3,208 flops were
still unknown: the slots of the slices' input queues never written
(``slot_data_q``, 2,736), the combine stage's head registers (456) and the 16
collar fail bits, which no BIST has cleared yet. The macro words, X from
power-up, were all zero after both clears, and every one of the 4,096 readout
beats was known and correct.

The gate-level run showed no X that RTL hid. The clears, register reads and
flushes took the same cycles on both, and the netlist kept every control
output known from the first cycle after each release.


5. Bad cases
============

``make reset-sim-bad`` applies ``tests/cases/reset_bad/hcu_sequencer.patch``
to a copy of the sequencer in the build folder, which removes the reset of its
state register, and runs the RTL testbench on it. ``make
reset-sim-netlist-bad`` ties the asynchronous reset pins of both reset
synchronizer flops high in a copy of the top's netlist, with
``tests/reset/tie_pins.py`` and ``tests/cases/reset_bad/netlist_ties.txt``.
The synchronizer then releases two edges after power-up and the unit's
synchronous reset is never asserted. Each target passes only when the verdict
names ``lane_ready`` as unknown. Both did, the RTL case again with the
extended testbench::

    RESET SIM FAIL lane_ready unknown in 199 of 201 cycles, first in cycle 16
    RESET SIM FAIL reg_ack unknown in 199 of 201 cycles, first in cycle 16
    RESET SIM FAIL reg_rdata unknown in 199 of 201 cycles, first in cycle 16
    RESET SIM FAIL

and the netlist case in 36 s on the final netlists, where
``tests/reset/tie_pins.py`` tied the ``RESETN`` pins of
``u_reset_sync.sync_stage[0]_reg`` and ``u_reset_sync.sync_stage[1]_reg``
(net ``net10256``)::

    RESET SIM FAIL lane_ready unknown in 201 of 201 cycles, first in cycle 14
    RESET SIM FAIL rdo_valid unknown in 201 of 201 cycles, first in cycle 14
    RESET SIM FAIL rdo_last unknown in 201 of 201 cycles, first in cycle 14
    RESET SIM FAIL reg_ack unknown in 199 of 201 cycles, first in cycle 16
    RESET SIM FAIL reg_rdata unknown in 199 of 201 cycles, first in cycle 16
    RESET SIM FAIL

The outputs of the RTL case are known in cycles 14 and 15 because the
synchronizer still gates them. The runs stop when ``lane_ready`` has not risen
200 cycles after release.

Those two cases fail at the reset from power-up, so they cannot show that the
checks of steps 5 and 6 fail. ``make reset-sim-bad`` therefore also builds a
second copy of the sequencer with
``tests/cases/reset_bad/hcu_sequencer_hold.patch``, which holds the state
ahead of its reset while a flush waits for its last beat or a BIST waits for
the slices. Outside reset that hold changes nothing, and a copy run through
the whole sequence by hand passed resets 1 and 2 and failed at resets 3 and 4.
A reset during a command leaves the copy's sequencer in the command's state,
so the register port is open during the clear. After a flush it waits for a
last beat that the reset removed and the lane link never reopens, and after
a BIST it completes the cut BIST when the slices' clear ends and sets
``BIST_DONE``. The target runs the copy with ``+reset_case=flush`` and with
``+reset_case=bist`` and passes only when the first run names
``ack_before_clear`` and the second ``ack_before_clear`` and
``register_after_reset``. Both did, and the three bad runs took 6 s together::

    RESET SIM ERROR cycle 620: ack_before_clear: first reg_ack after release 2 with 1998 of 2048 macro words zero
    RESET SIM ERROR cycle 818: lane_ready low 200 cycles after release
    RESET SIM FAIL ack_before_clear 1 times, first in cycle 620

    RESET SIM ERROR cycle 678: ack_before_clear: first reg_ack after release 2 with 896 of 2048 macro words zero
    RESET SIM ERROR cycle 819: register_after_reset: register 0x02 reads 00000004 after the clear, expected 00000000
    RESET SIM FAIL ack_before_clear 1 times, first in cycle 678
    RESET SIM FAIL register_after_reset 1 times, first in cycle 819

In these runs reset 2 is the one during the command, because step 2 leads
straight to it. A compile error, a crash or a time-out (300 s on
RTL, 1,800 s on the netlists) leaves no ``RESET SIM PASS`` line, and every
target then fails.


6. Not checked
==============

* The netlist simulation has no delays. Reset removal and recovery are left to
  the sign-off's timing checks.
* The macro model neither reads nor writes while its enable is unknown, which
  is kinder than a real macro. A write enable that is X before reset would not
  corrupt a word in the simulation. The clear rewrites every word after reset,
  and the words were checked zero after it.
* The cell models come from the Liberty functions and are written as
  expressions, so an unknown mux select gives X even when both inputs agree.
  The kit's own Verilog models, which cover RVT cells only, were not used.
* A reset with ``test_mode`` high was not simulated. The testbench's
  ``reset`` run covers a reset in mid-traffic in two states on RTL.
* Each command was cut at one point, the BIST in the march's third element
  and the flush after readout beat 320. A reset during a command's drain,
  before the march or the readout starts, and one in the acknowledge cycle of
  a command were not simulated.
* The collar fail bits are read on RTL only. On the netlists the reset during
  a BIST follows the fault's miscompare by the same cycles, but the testbench
  does not confirm it there.
* The netlist figures of the extended testbench are not entered in this
  record (Section 3).
* Icarus warns that 68 ``always_comb`` blocks with constant part-selects are
  made sensitive to the whole vector on RTL. This costs evaluations and does
  not change results.
