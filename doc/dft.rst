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
*Chindwin-HCU specification*. Figures are from the final build of the flow
of commit 68f590c, on which both levels are signed off, unless another run is
named.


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
21 spine clock gates (``ICGx2``)      test enable follows ``scan_en``        test enable high, every gate open
===================================== ====================================== =====================================

The two synchronizer flops (``u_reset_sync.sync_stage[0]_reg`` and
``u_reset_sync.sync_stage[1]_reg``) are the only flops off the chains. They
have an asynchronous clear and no scan twin.


2. Scan chains
==============

The unit holds 20,175 scan flops, 4,463 in the spine and 3,928 in each slice.
The chains of a partition are balanced, so the spine's hold 371 or 372 flops
and a slice's 327 or 328, against the limit of 400. Every flop inverts, so a
chain of odd length delivers its input inverted at ``scan_out``. The chains
at the unit's pins are listed below. The own chain is the chain's index
inside its partition, where a slice's ``scan_in[c]`` pin feeds its chain
``c``. The table is written by ``make dft-tables`` (``scripts/dft_tables.tcl``),
which follows every top pin through the spine's buffers and inverters to the
first flop or slice pin, and counts any inversion on the way.

=============== ================ ============== ========= ====== ========
Scan input      Scan output      Partition      Own chain Length Inverted
=============== ================ ============== ========= ====== ========
``scan_in[0]``  ``scan_out[0]``  ``hcu``        0         371    yes
``scan_in[1]``  ``scan_out[1]``  ``hcu``        1         372    no
``scan_in[2]``  ``scan_out[2]``  ``hcu``        2         372    no
``scan_in[3]``  ``scan_out[3]``  ``hcu``        3         372    no
``scan_in[4]``  ``scan_out[4]``  ``hcu``        4         372    no
``scan_in[5]``  ``scan_out[5]``  ``hcu``        5         372    no
``scan_in[6]``  ``scan_out[6]``  ``hcu``        6         372    no
``scan_in[7]``  ``scan_out[7]``  ``hcu``        7         372    no
``scan_in[8]``  ``scan_out[8]``  ``hcu``        8         372    no
``scan_in[9]``  ``scan_out[9]``  ``hcu``        9         372    no
``scan_in[10]`` ``scan_out[10]`` ``hcu``        10        372    no
``scan_in[11]`` ``scan_out[11]`` ``hcu``        11        372    no
``scan_in[12]`` ``scan_out[12]`` ``u_slice_nw`` 0         327    yes
``scan_in[13]`` ``scan_out[13]`` ``u_slice_nw`` 1         327    yes
``scan_in[14]`` ``scan_out[14]`` ``u_slice_nw`` 2         328    no
``scan_in[15]`` ``scan_out[15]`` ``u_slice_nw`` 3         327    yes
``scan_in[16]`` ``scan_out[16]`` ``u_slice_nw`` 4         327    yes
``scan_in[17]`` ``scan_out[17]`` ``u_slice_nw`` 5         328    no
``scan_in[18]`` ``scan_out[18]`` ``u_slice_nw`` 6         327    yes
``scan_in[19]`` ``scan_out[19]`` ``u_slice_nw`` 7         327    yes
``scan_in[20]`` ``scan_out[20]`` ``u_slice_nw`` 8         328    no
``scan_in[21]`` ``scan_out[21]`` ``u_slice_nw`` 9         327    yes
``scan_in[22]`` ``scan_out[22]`` ``u_slice_nw`` 10        327    yes
``scan_in[23]`` ``scan_out[23]`` ``u_slice_nw`` 11        328    no
``scan_in[24]`` ``scan_out[24]`` ``u_slice_ne`` 0         327    yes
``scan_in[25]`` ``scan_out[25]`` ``u_slice_ne`` 1         327    yes
``scan_in[26]`` ``scan_out[26]`` ``u_slice_ne`` 2         328    no
``scan_in[27]`` ``scan_out[27]`` ``u_slice_ne`` 3         327    yes
``scan_in[28]`` ``scan_out[28]`` ``u_slice_ne`` 4         327    yes
``scan_in[29]`` ``scan_out[29]`` ``u_slice_ne`` 5         328    no
``scan_in[30]`` ``scan_out[30]`` ``u_slice_ne`` 6         327    yes
``scan_in[31]`` ``scan_out[31]`` ``u_slice_ne`` 7         327    yes
``scan_in[32]`` ``scan_out[32]`` ``u_slice_ne`` 8         328    no
``scan_in[33]`` ``scan_out[33]`` ``u_slice_ne`` 9         327    yes
``scan_in[34]`` ``scan_out[34]`` ``u_slice_ne`` 10        327    yes
``scan_in[35]`` ``scan_out[35]`` ``u_slice_ne`` 11        328    no
``scan_in[36]`` ``scan_out[36]`` ``u_slice_sw`` 0         327    yes
``scan_in[37]`` ``scan_out[37]`` ``u_slice_sw`` 1         327    yes
``scan_in[38]`` ``scan_out[38]`` ``u_slice_sw`` 2         328    no
``scan_in[39]`` ``scan_out[39]`` ``u_slice_sw`` 3         327    yes
``scan_in[40]`` ``scan_out[40]`` ``u_slice_sw`` 4         327    yes
``scan_in[41]`` ``scan_out[41]`` ``u_slice_sw`` 5         328    no
``scan_in[42]`` ``scan_out[42]`` ``u_slice_sw`` 6         327    yes
``scan_in[43]`` ``scan_out[43]`` ``u_slice_sw`` 7         327    yes
``scan_in[44]`` ``scan_out[44]`` ``u_slice_sw`` 8         328    no
``scan_in[45]`` ``scan_out[45]`` ``u_slice_sw`` 9         327    yes
``scan_in[46]`` ``scan_out[46]`` ``u_slice_sw`` 10        327    yes
``scan_in[47]`` ``scan_out[47]`` ``u_slice_sw`` 11        328    no
``scan_in[48]`` ``scan_out[48]`` ``u_slice_se`` 0         327    yes
``scan_in[49]`` ``scan_out[49]`` ``u_slice_se`` 1         327    yes
``scan_in[50]`` ``scan_out[50]`` ``u_slice_se`` 2         328    no
``scan_in[51]`` ``scan_out[51]`` ``u_slice_se`` 3         327    yes
``scan_in[52]`` ``scan_out[52]`` ``u_slice_se`` 4         327    yes
``scan_in[53]`` ``scan_out[53]`` ``u_slice_se`` 5         328    no
``scan_in[54]`` ``scan_out[54]`` ``u_slice_se`` 6         327    yes
``scan_in[55]`` ``scan_out[55]`` ``u_slice_se`` 7         327    yes
``scan_in[56]`` ``scan_out[56]`` ``u_slice_se`` 8         328    no
``scan_in[57]`` ``scan_out[57]`` ``u_slice_se`` 9         327    yes
``scan_in[58]`` ``scan_out[58]`` ``u_slice_se`` 10        327    yes
``scan_in[59]`` ``scan_out[59]`` ``u_slice_se`` 11        328    no
=============== ================ ============== ========= ====== ========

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
and ``rst_n`` held high. The chains shift in parallel, and 372 shifts fill the
longest. Each chain's ``scan_out`` then carries the bit that was driven at its
``scan_in`` LENGTH shifts earlier, inverted where the table above says so.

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

The results behind this section are listed below.

=============================================== =========================================
Check                                           Result
=============================================== =========================================
sign-off of ``hcu`` in mode shift               pass, setup +4,881 ps at SS, hold +5.8 ps
                                                at FF
sign-off of ``hcu_slice`` in mode shift         pass, setup +5,411 ps at SS, hold +4.1 ps
                                                at FF
shift simulation of all 60 chains, zero delay   pass on the final top of commit bdcea17
                                                with its slice, not run again on the
                                                final build
flat timing of the unit in mode shift           pass, setup +4,881 ps at SS, hold +4.1 ps
                                                at FF, on the final build
=============================================== =========================================

The flat figures come from the last flat timing run, on the balanced clock
tree. On the earlier build of commit bdcea17, before the tree was balanced,
flat timing missed hold in shift at input ports (``color_in_valid`` and the
removal check of ``rst_n``), by up to 11.7 ps at SS and 1.8 ps at FF.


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

From the acknowledge of the start (cycle A) to ``BIST_DONE`` (cycle D) the
BIST takes 1,294 cycles on an idle unit, against the limit of 3,000. The
testbench's ``bist`` run measures this figure (``FIGURE bist_cycles``) and
fails above 3,000. It gave 1,294 on the RTL and in the gate-level runs of
both sign-offs, each on its level's synthesized and final netlist with the
other level as RTL. The unit was also simulated with both levels' final
netlists at once (``make bist-sim``, flow of commit 68f590c). There
``lane_ready`` rose again 1,294 cycles after the start was acknowledged, and
the read of ``BIST_DONE`` came 1,296 cycles after the start write.

4.4 Fail bits and macro placement
---------------------------------

Bit ``4s + bank`` of ``BIST_FAIL`` belongs to bank ``bank`` of slice ``s``,
with the slices numbered 0 (``u_slice_nw``), 1 (``u_slice_ne``), 2
(``u_slice_sw``) and 3 (``u_slice_se``). Each macro and its place in the
unit's layout are listed below, in um from the die's lower left corner
(252.720 x 210.600 um). The orientation is the macro's in the unit, after its
slice's own. A macro in R0 has its pins on its west edge on M4, and one in MY
on its east edge. The table is written by ``make dft-tables`` from the slice's
and the top's final databases.

=== =============================== =========== ================== ==================
Bit Macro                           Orientation x (um)             y (um)
=== =============================== =========== ================== ==================
0   ``u_slice_nw.u_bank_0.u_macro`` R0          46.690 to 55.050   171.600 to 205.200
1   ``u_slice_nw.u_bank_1.u_macro`` MY          27.530 to 35.890   171.600 to 205.200
2   ``u_slice_nw.u_bank_2.u_macro`` R0          19.170 to 27.530   171.600 to 205.200
3   ``u_slice_nw.u_bank_3.u_macro`` MY          0.010 to 8.370     171.600 to 205.200
4   ``u_slice_ne.u_bank_0.u_macro`` MY          197.670 to 206.030 171.600 to 205.200
5   ``u_slice_ne.u_bank_1.u_macro`` R0          216.830 to 225.190 171.600 to 205.200
6   ``u_slice_ne.u_bank_2.u_macro`` MY          225.190 to 233.550 171.600 to 205.200
7   ``u_slice_ne.u_bank_3.u_macro`` R0          244.350 to 252.710 171.600 to 205.200
8   ``u_slice_sw.u_bank_0.u_macro`` R0          46.690 to 55.050   63.600 to 97.200
9   ``u_slice_sw.u_bank_1.u_macro`` MY          27.530 to 35.890   63.600 to 97.200
10  ``u_slice_sw.u_bank_2.u_macro`` R0          19.170 to 27.530   63.600 to 97.200
11  ``u_slice_sw.u_bank_3.u_macro`` MY          0.010 to 8.370     63.600 to 97.200
12  ``u_slice_se.u_bank_0.u_macro`` MY          197.670 to 206.030 63.600 to 97.200
13  ``u_slice_se.u_bank_1.u_macro`` R0          216.830 to 225.190 63.600 to 97.200
14  ``u_slice_se.u_bank_2.u_macro`` MY          225.190 to 233.550 63.600 to 97.200
15  ``u_slice_se.u_bank_3.u_macro`` R0          244.350 to 252.710 63.600 to 97.200
=== =============================== =========== ================== ==================

The testbench corrupts one named macro in its fault runs, and each run must
set that macro's bit alone. The faults and the bits they set are listed below.
Each run passed on the RTL and in the gate-level runs of both sign-offs. On
the final netlists of both levels at once, a stuck-at fault in each of the
16 macros and the two coupling kinds in a slice of each orientation set the
faulty macro's bit alone, and the fault-free run set none (``make
bist-sim``, 21 of 21 runs passed).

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
