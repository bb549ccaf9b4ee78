=======================================
Chindwin-HCU scan and BIST description
=======================================

The unit ``hcu`` is tested by full scan of its flops and by a memory BIST of
its 16 SRAMs. Scan uses mux-D flops (``SDFHx1`` to ``SDFHx3``), whose only
output is QN, stitched by the flow at placement into 60 chains. Twelve chains
are the spine's own and twelve belong to each of the four ``hcu_slice``
copies, and no chain leaves its partition. The SRAMs are off the chains. Each
has a collar and is tested by a March C- controller in its slice, started
through the register port. The ports and registers named here are specified
in the *Chindwin-HCU interface specification*, and the floorplan in the
*Chindwin-HCU specification*. The tables of results and of the chains and
macros are written from the release build by ``make record-tables`` and
``make bist-sim``, and each names the build and commit it was read from.


1. Test ports and modes
=======================

The test ports sit on the west edge on M6, north of ``clk``. They are listed
below.

=============== ====== ===== =========================================================
Port            Dir    Width Function
=============== ====== ===== =========================================================
``test_mode``   in     1     test mode, held at 0 in operation and BIST
``scan_en``     in     1     selects the scan input of every scan flop
``scan_in``     in     60    chain inputs
``scan_out``    out    60    chain outputs, undefined in operation
=============== ====== ===== =========================================================

The unit is signed off in three modes, with the test controls held as listed
below.

======== ========= ============= =========== ======================================
Mode     Clock     ``test_mode`` ``scan_en`` Use
======== ========= ============= =========== ======================================
func     850 MHz   0             0           operation
bist     850 MHz   0             0           memory BIST through the register port
shift    100 MHz   1             1           scan shift
======== ========= ============= =========== ======================================

Capture, with ``test_mode`` high and ``scan_en`` low, is not a signed-off
mode, so its timing is not given by the unit at any frequency.

``test_mode`` exists only in the spine. Its effects are listed below. The
slices have no clock gates and no ``test_mode`` pin, and ``scan_en`` alone
switches their flops.

===================================== ====================================== =====================================
Function                              ``test_mode`` low                      ``test_mode`` high
===================================== ====================================== =====================================
reset synchronizer (``u_reset_sync``) ``rst_n`` asserts at once and releases bypassed, ``rst_n`` passes straight
                                      after two ``clk`` edges                to the reset stages
gating of ``lane_ready``,             by the synchronizer output             by ``rst_n`` itself
``rdo_valid`` and ``reg_ack``
spine clock gates (``ICGx*``)         test enable follows ``scan_en``        test enable high, every gate open
===================================== ====================================== =====================================

The two synchronizer flops (``u_reset_sync.sync_stage[0]_reg`` and
``u_reset_sync.sync_stage[1]_reg``) are the only flops off the chains. They
have an asynchronous clear and no scan twin. The count of clock gates and of
flops off the chains is given for each partition in Section 2.


2. Scan chains
==============

The flow balances the chains of each partition. The partitions, their chains
and the flops outside them are listed below, against the limit of 400 flops
a chain. Other flops are flops without a scan twin.

.. include:: ../runs/tables/scan_partitions.rst

Every flop inverts, so a chain of odd length delivers its input inverted at
``scan_out``. The chains at the unit's pins are listed below. The own chain is
the chain's index inside its partition, where a slice's ``scan_in[c]`` pin
feeds its chain ``c``. Both tables are written by ``scripts/dft_tables.tcl``,
which follows every top pin through the spine's buffers and inverters to the
first flop or slice pin, and counts any inversion on the way.

.. include:: ../runs/tables/scan_chains.rst

The order of the flops in every chain is written by the flow to
``build/hcu/scan_chains.txt`` and ``build/hcu_slice/scan_chains.txt``, in
shift order from ``scan_in``, with the parity of each flop. ``make handoff``
copies both files. Names are the netlist's without Verilog escapes. The flops
are ordered along horizontal bands of the partition's core, so every chain
starts and ends near the west edge of its partition, which for a slice is its
spine edge.


3. Shift protocol
=================

Shift runs at 100 MHz (period 10 ns) with ``test_mode`` and ``scan_en`` high
and ``rst_n`` held high. The chains shift in parallel, so the longest chain of
Section 2 sets the number of shifts that fill them all. Each chain's
``scan_out`` then carries the bit that was driven at its ``scan_in`` LENGTH
shifts earlier, inverted where the table of Section 2 says so.

The shift budget gives the tester and the chip's scan routing 4,000 ps of the
period on each side of the unit. Every scan input and ``scan_en`` has a maximum
input delay of 4,000 ps and a minimum of 0, and every ``scan_out`` a maximum
output delay of 4,000 ps and a minimum of 0, counted from the unit's clock
reference (*Chindwin-HCU integration notes*, Section 4). The shift simulation,
which has no delays, drives the inputs and strobes the outputs on the falling
edge. Because ``test_mode`` bypasses the synchronizer, ``rst_n`` is then a
synchronous input on the same budget.

Note that the SRAM enables come from scan flops through the collars. The SRAMs
can therefore be written during shift, and their contents are lost. A reset
after a scan test writes every bin to zero (*Chindwin-HCU interface
specification*, Section 7).

The results behind this section are listed below. Setup and recovery are
read at SS and hold and removal at FF, each the worst over the mode's input,
output and internal paths. Flat timing gives the worst setup and hold slack
of the assembled unit.

.. include:: ../runs/tables/shift_results.rst


4. Memory BIST
==============

4.1 Collar and controller
-------------------------

Each SRAM has a collar with a 2:1 mux on every input but the clock, selected by
the march controller's ``select`` register in its slice. The comparator reads
the bank's read-data register, which the functional path reads too, and sets
that macro's sticky fail bit on a miscompare. The four controllers run the
16 macros at once.

The march is March C- with solid backgrounds over all 128 words and every bit
of each macro, with each address written before the next is read. Its
schedule is given in the *Chindwin-HCU specification*, Section 6.3. The first
element (w0) also runs alone after every reset, to clear the bins.

4.2 Register sequence
---------------------

BIST runs in mode bist at 850 MHz with ``test_mode`` and ``scan_en`` low,
through the register port. Each access is acknowledged two cycles after it is
taken, and a new one can follow in the next cycle. The sequence is listed
below.

==== ========================= ========= ============= ========================================
Step Access                    Register  Data          Condition
==== ========================= ========= ============= ========================================
1    write                     0x01      0x0000_0002   ``CONTROL.BIST_START``, no flush or BIST
                                                       running, acknowledged in cycle A
2    read, repeated            0x02                    until ``STATUS.BIST_DONE`` (bit 2) is 1
                                                       and ``STATUS.BUSY`` (bit 0) is 0
3    read                      0x03                    ``BIST_FAIL``, bit ``4s + bank`` set for
                                                       each macro that miscompared, bits 31 to
                                                       16 zero
==== ========================= ========= ============= ========================================

``STATUS.BIST_FAIL`` (bit 3) is set when any bit of ``BIST_FAIL`` is set. A
BIST start while a flush runs is ignored and sets ``STATUS.BIST_IGNORED``
(bit 5). The lane link is closed from cycle A + 1 until the BIST is done, every
count held before it is discarded, and every bin reads zero after it. After a
reset the register port takes no request until the clear is complete, at most
200 cycles after ``rst_n`` is released.

4.3 Cycle count
---------------

The BIST is counted from the acknowledge of the start (cycle A) to
``BIST_DONE`` (cycle D) on an idle unit, against the limit of 3,000 cycles.
The testbench's ``bist`` run measures ``D - A`` (``FIGURE bist_cycles``) and
fails above 3,000. The simulation of both levels' final netlists at once
(``make bist-sim``) counts to the acknowledge of the first ``STATUS`` read
that shows ``BIST_DONE``, 1 to 3 cycles after D, and also gives the cycle in
which ``lane_ready`` rises again. The counts are listed below. The sign-off
rows are the ``bist`` run of sign-off's bench on the RTL and of its
gate-level check on each level's synthesized and final netlist, with the
other level as RTL, from several start states.

.. include:: ../runs/tables/bist_cycles.rst

4.4 Fail bits and macro placement
---------------------------------

Bit ``4s + bank`` of ``BIST_FAIL`` belongs to bank ``bank`` of slice ``s``,
with the slices numbered 0 (``u_slice_nw``), 1 (``u_slice_ne``), 2
(``u_slice_sw``) and 3 (``u_slice_se``). Each macro and its place in the
unit's layout are listed below, in um from the die's lower left corner. The
orientation is the macro's in the unit, after its slice's own. A macro in R0
has its pins on its west edge on M4, and one in MY on its east edge. The
table is written by ``scripts/dft_tables.tcl`` from the slice's and the top's
final databases.

.. include:: ../runs/tables/bist_macros.rst

The testbench corrupts one named macro in its fault runs, and each run must
set that macro's bit alone. Its fault runs and the bits they must set are
listed below. They are runs of the bench that sign-off runs on the RTL and on
each level's netlists. ``make bist-sim`` puts a stuck-at fault in each of the
16 macros and both coupling kinds in a slice of each orientation into the
final netlists of both levels at once, and passes only when every run sets
the faulty macro's bit alone and the fault-free run sets none. Its result is
given in Section 4.3.

========================== =========================================== =======
Run                        Fault                                       Bit set
========================== =========================================== =======
``bist_fault``             bit 45 of row 37 stuck at 1 in              6
                           ``u_slice_ne.u_bank_2``
``bist_coupling``          a 0-to-1 write in row 37 sets bit 45 of     9
                           row 38 in ``u_slice_sw.u_bank_1``
``bist_coupling_down``     a 0-to-1 write in row 38 sets bit 45 of     3
                           row 37 in ``u_slice_nw.u_bank_3``
========================== =========================================== =======

4.5 Limits
----------

Solid backgrounds do not target coupling between bits of one word. The
functional inputs of the collar muxes are tested by scan and by the
function, not by the march. The SRAM has only a typical timing view, so the
timing of the march at 850 MHz on the SRAM paths is an estimate.
