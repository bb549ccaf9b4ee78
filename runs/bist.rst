=============================================
Run record: memory BIST on the final netlists
=============================================

The march of all 16 macros is simulated on the sign-off netlists of both
levels, the top's netlist with its four copies of the slice's netlist, in
Icarus Verilog 13.0 without delays. ``make bist-sim`` runs it once without a
fault and once for each corrupted macro of its runs file, and passes only
when every run flags its own macro alone, the fault-free run flags none, and
each march ends within the limit of 3,000 cycles. The results of Sections 2 and 3 are those
of the release build. Their tables name the build, its commit and the
netlists they were read from, with each netlist's sha256.

``make bist-sim`` reads ``build/signoff/hcu/layout/final.v`` and
``build/signoff/hcu_slice/layout/final.v``, or the netlists that
``FINAL_TOP_NETLIST`` and ``FINAL_SLICE_NETLIST`` name, with the top's DEF
beside its netlist. The tables name the commit that ``BUILD_COMMIT`` gives,
or the checkout's own where it is not set. The working files go to
``BIST_DIR`` (``build/bist_sim``).


1. Method
=========

1.1 Testbench
-------------

The testbench ``tests/bist/hcu_bist_tb.sv`` reaches the unit through its ports
alone. It holds ``rst_n`` low for 10 cycles, holds a read of ``ID`` until the
clear after reset is complete, writes ``CONTROL.BIST_START``, reads ``STATUS``
back to back until ``BIST_DONE`` is set and then reads ``BIST_FAIL``. The run
fails when ``BIST_FAIL`` or ``STATUS`` holds an unknown bit, a bit above 15 of
``BIST_FAIL`` is set, ``STATUS.BIST_FAIL`` differs from the OR of the fail
bits, ``BUSY`` is still set, or the unit has not finished in 4,000 cycles.

The cycle count runs from the cycle of ``reg_ack`` of the start write to the
cycle of ``reg_ack`` of the first ``STATUS`` read that shows ``BIST_DONE``. A
read returns the state of the cycle after it is taken and the reads are three
cycles apart, so the count is 1 to 3 cycles above ``D - A`` of the
*Chindwin-HCU interface specification*, Section 6. The testbench also counts
the cycles from the same acknowledge to the rise of ``lane_ready``, which the
testbench's ``bist`` run measures on RTL.

The cell models are those of the scan shift simulation, written from the
function and state attributes of the kit's TT Liberty files by
``tests/scan/cell_models.py`` into the build folder. The macros are the
project's model ``tb/fakeregfile_128x64.sv``, which starts every word at a
random value.

1.2 Faults
----------

A fault is put into one macro model by the plusargs ``+sram_fault=INSTANCE``
and ``+sram_fault_kind=KIND``, and the design is not changed. The model prints
the full instance path of the macro it corrupts, which the check compares with
the run's macro. The fault kinds act on bit 45 of row 37 as follows.

=================== ============================================================
Kind                Effect
=================== ============================================================
``stuck``           the bit reads 1 whatever is written
``coupling``        a write that takes the bit from 0 to 1 in row 37 sets it in row 38
``coupling_down``   a write that takes the bit from 0 to 1 in row 38 sets it in row 37
=================== ============================================================

A downward coupling fault is found only by a descending element, and an upward
one only by an ascending element, so each proves one direction of the march.

1.3 Runs and verdict
--------------------

The runs and their expected ``BIST_FAIL`` are listed in
``tests/cases/bist/runs.txt``. The expected bit of a macro is ``4s + bank``,
with ``s`` the slice number of the *Chindwin-HCU interface specification*,
Section 1.2. The slices' orientations are read from the top's DEF beside its
netlist. ``u_slice_ne`` and ``u_slice_se`` are placed ``N`` (R0), and
``u_slice_nw`` and ``u_slice_sw`` ``FN`` (MY). Each coupling kind runs in one
macro of each orientation, and the check fails if a runs file leaves one out.

``tests/bist/bist_runs.py`` runs the simulations ``BIST_JOBS`` at a time (3
unless set) and passes a run only when the simulator exits 0 with the
testbench's clean verdict, exactly one fault was injected and in the named
macro, ``BIST_FAIL`` equals the expected value and the cycle count is at most
3,000. A flag in the wrong
macro, no flag at all or an extra flag is a mismatch and exits 1. A crash, a
time-out of 900 s, a missing figure or a fault in the wrong instance exits 2.
Either fails ``make bist-sim``. The script writes the table of Section 2
(``runs/tables/bist_runs.rst``) whenever every run could be judged, failing
rows included. When a run could not be judged it leaves the table as it was
and says so.


2. Results
==========

The runs on the release build's netlists are listed below. The two cycle
counts run from the acknowledge of the start write, to the acknowledge of the
first ``STATUS`` read that shows ``BIST_DONE`` (done read) and to the rise of
``lane_ready``. The march does not depend on the data read, so every run
should give the same counts.

.. include:: tables/bist_runs.rst


3. Bad case
===========

``make bist-sim-bad`` runs the check with ``tests/cases/bist_bad/runs.txt``,
whose two expectations are wrong on purpose. The stuck-at fault in
``u_slice_se.u_bank_0`` is expected at bit 8, the bit of the mirrored slice's
macro, and the fault-free run is expected to flag bit 6. The target passes only
when the check exits 1 with one mismatch for every run, and only then writes
the check's lines (``runs/tables/bist_bad.rst``). On the release build's
netlists it gave the following.

.. include:: tables/bist_bad.rst

The fault runs of Section 2 are the bad inputs of the march itself. Each one
would fail the check if its macro went unflagged or another bit were set.


4. Not checked
==============

* The simulation has no delays. Timing of mode ``bist`` is left to the
  sign-off of both levels and to flat timing.
* One fault site (row 37, bit 45) and three kinds of fault were injected.
  Stuck-at 0, transition, address decoder and read disturb faults are not in
  the macro model, and the coupling faults ran in 4 of the 16 macros.
* BIST was started on an idle unit only. A start in mid-traffic, and the bins
  reading zero after BIST, are covered by the testbench's ``bist`` run on RTL
  and not on the netlists.
* The kit's own Verilog cell models were not used. They cover RVT cells only,
  and drive their internal nets from timing checks.
* The first attempt with a fault crashed Icarus 13, which fails on a cast of a
  byte to a string in the macro model's instance match. The model now copies
  characters with ``substr``. The Verilator testbench's ``bist``,
  ``bist_fault``, ``bist_coupling`` and ``bist_coupling_down`` runs passed
  again with the changed model.
