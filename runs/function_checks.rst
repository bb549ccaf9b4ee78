==================================================
Run record: testbench, coverage and mutants on RTL
==================================================

The function checks of ``signoff`` ran on the RTL of both levels:
``signoff run signoff/hcu.toml --only lock,design,bench,mutants,coverage`` and
the same for ``signoff/hcu_slice.toml``, whose bench is the top's, with the
slice tested where it stands. The slice's coverage and mutants also take the
slice's own bench (see Slice bench below).

Bench
=====

The first sign-off bench run, while the RTL and the bench were still being
written, passed 10 of its 12 items. The ``flush`` run found MISSES unequal to
EVICTIONS, the ``bist`` run a wrong readout word, and the random rate was 5.06
updates a cycle against 6. Once both were complete every run passed, also from random and all-ones start
states (``+verilator+rand+reset+2`` and ``+1``), which the gate-level runs will
use. The figures of the runs are listed below.

================================== ============= ==========
Figure                             Goal          RTL
================================== ============= ==========
``bench_hot_updates_per_cycle``    at least 16   16.000
``bench_random_updates_per_cycle`` at least 6    7.624
``bench_bist_cycles``              at most 3,000 1,294
================================== ============= ==========

The RTL first held assertions on its own invariants (credits, queue bounds,
forwarding). They fired on random start state at the first clock edges, before
the registered resets had acted, because every enable of theirs is itself a
register. The gate-level runs simulate a hardened block as its RTL, from random
starts, so the assertions were taken out. The readout checks of the ``collide``
run and the pipeline model cover the forwarding rules that they stated.

Coverage
========

Both levels pass 90% of lines and branches. At the top 651 of 654 lines
(99.5%) and 211 of 214 branches (98.6%) are covered. The misses are the
test-mode bypass of the reset synchronizer (the bench holds ``test_mode`` low),
an unreachable ``default`` of the slice's control state machine, and the last
slot of the slice's input queue, which the credit loop keeps from filling.

Mutants
=======

The first draw left survivors at both levels although the bars were met. Two
rounds of tests followed. The draw is fixed by the RTL, which has not changed,
so every column below is the same 30 and 20 mutants.

============== ======= ================ ================ ================
Level          Draw    First            First round      Second round
============== ======= ================ ================ ================
``hcu``        all     26 of 30 (86.7%) 30 of 30 (100%)  30 of 30 (100%)
``hcu``        control 18 of 20 (90%)   18 of 20 (90%)   19 of 20 (95%)
``hcu_slice``  all     26 of 30 (86.7%) 29 of 30 (96.7%) 30 of 30 (100%)
``hcu_slice``  control 19 of 20 (95%)   20 of 20 (100%)  20 of 20 (100%)
============== ======= ================ ================ ================

The first round added these tests:

* A downward coupling fault in the macro model (a 0-to-1 write to row 38 sets a
  bit of row 37), found only by a descending March C- element, in a new run
  ``bist_coupling_down`` on ``u_slice_nw.u_bank_3``. It catches the march
  address mutants, which skip rows in the descending elements, and a stuck read
  enable of that slice's march.
* The ``registers`` run drives MISSES past 70,000 before a flush, which catches
  a wrong byte-full flag of the counter adders through MISSES = EVICTIONS.
* A beat in the acknowledge cycle of a flush and of a BIST start, with every
  cache empty, which catches a drain that ends while the combine register still
  holds a group.
* Sixteen retire rounds in the ``flush`` run, one for each cache entry, which
  catch a retire test that reads the wrong carry-save bit.

Writing these tests also showed that the bench's lane driver dropped the last
beat of every scripted sequence, without failing any run, because the model
counts only accepted beats. That is fixed.

The second round answered the three survivors that the first round left. Two
got a test, and both tests run in ``collide`` (and ``collide,seed=2``), since
the bench already has its twelve runs.

* Reserve walk. The slice mutant left ``leave_count[1]`` stuck at 1 in the
  eviction supply, so a quiet cache stopped evicting with 4 entries free in
  place of 6. The specification had said only that evictions start when fewer
  than the reserve are free. Its Section 3.4 now gives the trigger exactly (free
  entries with those leaving, against the reserve plus every item of the
  merging group) and the victim order, and the reference model has a cache
  model of one slice built from it. The walk sends 54 single items to every
  slice, each into a quiet cache, in bank 0 and then in banks 1 and 2, with hits
  on the youngest and oldest entry at the reserve. HITS, MISSES and EVICTIONS
  must equal the model's sums exactly. The mutant reads 104 hits where the
  model gives 72.
* Credit bursts. With a credit return ignored while a slice's count is zero,
  the loop is seven cycles and the spare seventh credit is gone. Each slice in
  turn gets a burst of ten beats whose 16 lanes all name it. A group of four
  lanes on one bin is one item, and three groups of four new bins in the third
  beat make the merge stage hold for exactly one cycle after the loop has
  filled. Section 2.2 of the specification says that this hold costs the
  crossbar nothing, so from the fourth beat on the lane link must accept one
  beat every four cycles. The mutant accepts beat 7 five cycles after beat 6,
  on whichever slice it is placed.

Both tests pass on the RTL, and each was also run against a hand-made copy of
its mutant, for every slice in the case of the credit return. The figures of
the runs are unchanged.

The survivor left, and why no test catches it:

* ``hcu_lane_intake.sv``, ``beat_move`` stuck at 0 in ``port_full_next``. The
  term can change ``lane_ready`` only in a cycle in which a held beat moves
  into a slot while ``lane_ready`` is low, the lanes are open and the other
  slot stays busy. With the lanes open in the cycle before, ``lane_ready`` low
  means that no slot was predicted free, and the prediction is exact, so no beat
  moves. With the lanes closed in the cycle before, a flush, a BIST or the clear
  after reset has begun, and it keeps them closed for at least 128 cycles and
  ends with the port register empty. An instrumented copy of the bench ran all
  twelve runs and counted 8 cycles in which a held beat moved with
  ``lane_ready`` low (3 in each ``flush`` run and 2 in ``bist``), every one
  with the lanes closed by a command.

The sign-off runs that gave the second round's column, on the bench of this
record, are ``signoff run signoff/hcu.toml --only bench,coverage,mutants`` and
the same for ``signoff/hcu_slice.toml``. Their lines for the three mutants are
these.

.. code-block:: text

   103,control,caught,"test=collide,seed=2","rtl/hcu_crossbar.sv:45: u_crossbar.credit_return[3] stuck at 0 ..."
   108,control,survived,,"rtl/hcu_lane_intake.sv:134: u_crossbar.beat_move stuck at 0 in '!beat_move' ..."
   12,all,caught,test=collide,"rtl/hcu_slice_cache.sv:373: u_front.u_cache.leave_count[1] stuck at 1 ..."

The record before this round spoke of four survivors and listed three. The
same sign-off runs on the earlier bench show exactly those three, two at the
top (numbers 103 and 108) and one in the slice (number 12).

Slice bench
===========

A one-line fault in ``hcu_slice_input.sv`` passed every run of both levels:
the write enable of the input queue's last slot inverted, so that slot takes
the port register in every cycle except the one in which a group is written
to it. A copy of the top's bench with a monitor in each slice's queue (not
committed) ran all twelve runs. No queue ever held more than six groups, and
no merge hold lasted more than three cycles. With the spine's six-cycle
credit loop the seventh slot fills only behind a longer hold, so the fault
changed no output in any of those runs.

The slice therefore has a bench of its own, ``tb/hcu_slice_tb.sv``, which
drives ``hcu_slice`` at its ports by the rules of the *Chindwin-HCU interface
specification*, Section 10. Its sender spends a credit in the cycle after
``upd_credit`` returns it, which closes the loop in three cycles. It checks
every readout word against reference counts, that hits and misses add up to
the items sent, that evictions equal misses after each flush, that every
credit comes back, and that ``cmd_done`` rises once a command. The queue's
content follows from the ports, because the slice registers a group at its
port and writes the queue one edge later, and raises ``upd_credit`` in the
cycle after the group leaves. A ``queue_full`` run fails unless the queue
held seven groups. An instrumented copy compared this figure with the
queue's valid bits in every cycle of the four runs and found no difference
in 21,720 cycles.

=============================== ================= =========================
Run                             Deepest queue     Cycles with seven groups
=============================== ================= =========================
``test=queue_full``             7                 401
``test=queue_full,seed=2``      7                 395
``test=random,seed=1``          4                 0
``test=random,seed=2``          5                 0
=============================== ================= =========================

``queue_full`` sends groups of four new indices of one bank, which leave the
cache one a cycle, so the merge stage holds for three cycles in four.
``random`` mixes lane masks, repeated indices within a group, a few hot
indices and credits spent after random delays, in two rounds with a flush
after each.

``make slice-bench`` runs the bench at ``CACHE_ENTRIES`` 16 and 32, the
second from a copy that sets the parameter, since a sign-off bench may not
override one. ``make slice-bench-bad`` patches the fault into a copy of the
RTL (``tests/cases/slice_queue_bad``), and both ``queue_full`` runs must fail
at both depths. They do:

.. code-block:: text

   CACHE_ENTRIES=16  queue_full           failed, as it must: BENCH FAIL: word 0 read 0000b0ac0000da57, expected 0002d5570002294d (cycle 1188)
   CACHE_ENTRIES=16  queue_full_seed2     failed, as it must: BENCH FAIL: word 2 read 000189c000023729, expected 0004172f0003d3cc (cycle 1191)
   CACHE_ENTRIES=32  queue_full           failed, as it must: BENCH FAIL: word 0 read 0000b0ac0000da57, expected 0002d5570002294d (cycle 1199)
   CACHE_ENTRIES=32  queue_full_seed2     failed, as it must: BENCH FAIL: word 2 read 000247740001fcfd, expected 0004172f0003d3cc (cycle 1202)

The ``random`` runs pass on the faulty copy, because their queue never
fills. On the good RTL all eight runs pass, and at 32 entries the
``queue_full`` runs also reach seven groups (388 and 386 cycles).

``signoff/hcu_slice.toml`` names the bench under ``[[extra_bench]]``, so it
counts for the slice's coverage and mutants. ``signoff run
signoff/hcu_slice.toml --only lock,design,bench,coverage,mutants`` on the RTL
of commit 44ce80e with this bench passed. Coverage rose to 399 of 400 lines
and 121 of 122 branches, the one miss being the unreachable ``default`` of
the control state machine. By the top's bench alone, which is what binds at
a release, it stays at 99.2% of lines and 98.4% of branches. The mutants stay
at 30 of 30 and 20 of 20, since the fixed draw holds no mutant of the last
slot's write.

The bench ran on RTL only, and not on the netlists. The sign-off bench
check runs the top's bench alone.

Not run
=======

Gate-level simulation, equivalence and the checks that need a routed database
were not run.
