=================================
Run record: scan shift simulation
=================================

The scan chains that the flow stitches at placement were shifted through in a
zero-delay gate simulation of the slice alone and of the whole unit, with
``scan_en`` and ``test_mode`` high, ``rst_n`` high and the clock at 100 MHz
(10 ns). Every chain passed at both levels. The slice ran on the netlist of its
final stage, with clock tree and hold buffers. The top had not been taken past
placement, so the unit ran on a netlist written from the top's placed database
(``make scan-netlists-placed``), around the slice's final netlist.


1. Method
=========

``make scan-sim-slice`` and ``make scan-sim-unit`` build the testbench
``tests/scan/scan_tb.sv`` around a level's netlist with Icarus. The chain
tables and the flop probes are generated from the level's ``scan_chains.txt``
by ``tests/scan/scan_bench.py``, which also fails when a scan flop of the
netlist is on no chain or a listed flop is missing. At the top, ports 0 to 11
carry the top's own chains and ports 12 to 59 the slice chains, 12 for each of
``u_slice_nw``, ``u_slice_ne``, ``u_slice_sw`` and ``u_slice_se`` in that
order, each read from the slice's chain file. The cell models are generated
from the function, ``ff`` and clock gate attributes of the kit's TT Liberty
files by ``tests/scan/cell_models.py``. Taps, fillers and decaps are empty
modules, and the SRAMs use the bench's model ``tb/fakeregfile_128x64.sv``.

Each chain gets a stream of its own, which opens with 0011 0101 and goes on
with random bits, so a chain that reaches the wrong port fails as well. The
stream is 64 bits longer than the longest chain of the level. Inputs change
and outputs are strobed on the falling edge. Two checks are made in every
cycle once a chain is full:

- ``scan_out`` must carry the bit driven LENGTH shifts earlier, inverted when
  the chain's PARITY is 1.
- The QN pin of every flop must match its position and parity in the chain
  file. This finds two flops that trade places, which a flush alone passes.

The simulation is four-state, so an unknown value at a strobe counts as an
error.


2. Results
==========

The runs on correct netlists are listed below. Build and run times are
wall-clock times of one thread.

========= ====== ======= ====== ============= ============= ====== ===== =====
Level     Chains Longest Cycles Top netlist   Slice netlist Result Build Run
========= ====== ======= ====== ============= ============= ====== ===== =====
hcu_slice 12     328     392                  final         pass   7 s   24 s
hcu_slice 12     328     392                  placed        pass   5 s   24 s
hcu       60     372     436    placed        final         pass   39 s  184 s
hcu       60     372     436    placed        placed        pass   67 s  163 s
hcu       60     372     436    final         final         pass   38 s  163 s
hcu       60     372     436    final (3d)    final         pass   19 s  103 s
========= ====== ======= ====== ============= ============= ====== ===== =====

The fifth row is the final top of the second pass (flow of commit 928221d)
with the signed-off slice. In the same run the broken slice netlist failed
two of its 12 chains, as it must. The last row is the signed-off top of the
third pass (flow of commit bdcea17, ``make scan-sim-unit`` on a new machine,
whence the shorter times), with the same slice; ``make scan-sim-bad`` failed
two of 12 chains again, as it must.

The chain generator found the flops of each level as follows::

    scan_bench: hcu: 4463 scan flops on 12 chains, 2 other flops (u_reset_sync.sync_stage[0]_reg, u_reset_sync.sync_stage[1]_reg)
    scan_bench: hcu_slice: 3928 scan flops on 12 chains, 0 other flops

The two synchronizer flops are the only flops off the chains, as the
*Chindwin-HCU specification*, Section 7.1, requires. Every ``scan_out`` and
every flop matched in every strobe. The slice's chains hold 327 or 328 flops
and the top's 371 or 372, each with the parity that its chain file states. In
the slice's final netlist 251 of the 3,928 scan inputs are driven through a
buffer, against the 12 ``scan_in`` port buffers at placement, and the chains
shift through them.


3. Broken chains
================

``make scan-sim-bad`` applies the faults of ``tests/cases/scan_broken`` to a
copy of the slice netlist and passes only when the testbench fails on exactly
the expected chains. Its result on the final netlist is listed below. The
placed netlist gave the same counts.

===== ======================================================== ============== =========== =======
Chain Fault                                                    scan_out wrong flops wrong Verdict
===== ======================================================== ============== =========== =======
3     SI of position 100 held low                              31 of 66       20,940      FAIL
7     positions 40 and 41 swapped, length and parity unchanged 0              347         FAIL
===== ======================================================== ============== =========== =======

Each chain is reported with the nearest wrong flop to its ``scan_in``, which
is the site of the fault::

    3     hcu_slice  scan_in[3]    scan_out[3]      327      1       31    20940 FAIL   100 u_front.u_cache.resolve_sum_q[18]_reg
    7     hcu_slice  scan_in[7]    scan_out[7]      327      1        0      347 FAIL   40 u_front.u_input.slot_data_q[104]_reg

A unit run on the placed netlists with ``u_slice_ne`` listed before
``u_slice_nw`` failed the 24 chains of those two slices on their flops while
every ``scan_out`` passed. The flop probes, and not the ports, show which slice
a chain runs through.


4. Simulator
============

Verilator built and ran the slice (80 s to build, under a second to run), but
its build of the whole unit, with the flop probes then written as continuous
assignments, was stopped by the ten-minute limit during C++ compilation.
Icarus builds the unit in about a minute and runs at about 0.4 s a cycle, so it
is the default and the pattern is kept at the longest chain plus 64 bits.
``SCAN_SIM=verilator`` selects Verilator.


5. Not checked
==============

- The top's final netlist, which does not exist yet. ``make scan-sim-unit``
  reads ``build/hcu/6_final.v`` and fails until it does.
- Shift timing. The simulation has no delays, so setup and hold of the scan
  paths at 10 ns are left to the sign-off of mode ``shift``.
- Capture, the functional value of any flop, reset through ``rst_n`` and the
  SRAMs, which are off the chains.
