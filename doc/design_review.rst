===========================
Chindwin-HCU design review
===========================

The plan of the unit was reviewed before design work by reviewers who had no
part in it and were given only the requirements and the plan. They worked
concrete cases through it and reported each fault with the case that shows it.
The first review gave cases R1 to R10. A second review of the plan gave cases S1
to S6, each of which also held for the plan. A third review, of the clock and
scan changes of release 1.1 (Section 3), gave cases U1 to U9. Every fix is now in the
*Chindwin-HCU specification* or the *Chindwin-HCU interface specification*.
Results of the runs named here are recorded in runs/.


1. Faults found
===============

The cases, their severity, the fix or the reason for none, and the test or run
that covers each are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Bins 200 and 201 share one word, row 6 of bank 1. An update of bin 201
       reads the row on the edge that writes bin 200's new word. Forwarding
       matched on row and half finds no match, the macro returns X, and bin 201
       is written as X + 7.
     - high
     - Hazards are matched on the row. Every operation carries the whole new
       word, and a later read of that row takes it in place of the SRAM data.
     - bench run ``collide``, both bins of one word at every spacing up to the
       pipeline depth, and the pipeline model
   * - R2
     - Forwarding had no limit in time. After a flush clears row 6, or after
       BIST, the first +1 to bin 200 picks up the old count of 5 and writes 6.
     - high
     - Forwarding reaches only operations still in the pipeline (c3 to c5),
       and the pipeline is empty after reset, after the readout clear and
       before BIST.
     - bench runs ``flush`` and ``bist``, each with an update of a cleared bin
       right after, and the pipeline model
   * - R3
     - With every write one cycle after its read, the first read of an element
       falls on the edge that writes the same address at the turn from up to
       down (address 127) and at the last turn (address 0). Every macro
       miscompares on a good model.
     - high
     - No read meets a write of its own address on one edge. The schedule of
       S3 writes every address before the next read, which removes the case.
     - bench runs ``bist`` and ``bist_fault`` on RTL; ``make bist-sim`` on the
       final netlists of both levels
   * - R4
     - BIST start left the lane link open. About 12,800 updates arrive during
       the march, their evictions reach macros held by the collars, and the
       bins are not zero afterwards.
     - high
     - BIST start closes the lane link and drains the spine, the queues, the
       caches and the pipelines before the collars switch. BIST discards every
       count, and the link reopens when BIST is done.
     - bench run ``bist`` started in mid-traffic, with a readout after it
   * - R5
     - A reset of the color stations loses the beats of the first cycles after
       reset and every beat during it, although the bus has no backpressure
       and a fixed latency of two cycles.
     - high
     - The stations, valid bits included, have no reset.
     - bench run ``reset``, with the color bus driven through the reset
   * - R6
     - A credit loop of about five cycles over a queue of 16 updates carries
       3.2 updates a slice each cycle, 12.8 for the unit against the 16
       required.
     - high
     - The queue holds four updates for every cycle of the loop plus one group.
       The loop is six cycles, and the queue holds 7 groups (28 updates).
     - bench run ``workload``, goal on ``bench_hot_updates_per_cycle``
   * - R7
     - Victims are chosen one cycle ahead. A cycle model of hot traffic gives
       10.7 updates a cycle with an eviction reserve of four entries and 12.8
       with five.
     - medium
     - The reserve is six entries, derived from the four entries a merge needs
       and the net two that a group can take while a victim choice is pending.
     - bench run ``workload``, repeated after ``CACHE_ENTRIES`` is set
   * - R8
     - ``rst_n`` had no budget. Its paths to the synchronizer's reset pins, and
       through the bypass in test mode, are unconstrained endpoints.
     - medium
     - In ``func`` and ``bist``, ``set_max_delay -ignore_clock_latency`` of one
       period with ``set_false_path -hold`` and a written reason. In ``shift``
       an input delay.
     - CI's flow check, and ``signoff run --early`` on both levels
   * - R9
     - An SRAM row along the edge away from the ports stacks 4 x 33.6 = 134 um
       in a slice 84 um tall. A 12 um bank channel with collars, two pipelines
       and hold padding would be about 77% full.
     - medium
     - The row lies along the north edge at the east end. A channel holds only
       the collars, the macro-side registers and hold padding, and its width
       comes from trial placement. Adders and forwarding sit south of the row.
     - trial placement and global-route trial of ``hcu_slice`` in runs/, with
       the layout picture and congestion map. The routing trial added a 5.4 um
       corridor over the SRAM row, after 396 overflows beside ``u_bank_0``
   * - R10
     - The cell ceiling of twice the estimate, with the size check's factor of
       1.5, lets a slice of 69,000 cells pass.
     - low
     - Not changed. The ceiling only catches a runaway synthesis. The size is
       held by ``CACHE_ENTRIES``, set from the first synthesis nearest 23,000
       placed cells, and by the outline goal added at RTL freeze.
     - cell counts of the first synthesis in runs/, which set 16 entries
   * - S1
     - The bins had no defined value after reset, and nothing cleared the
       SRAMs. A reset in mid-traffic left part of a count in the bins.
     - high
     - Every bin is written zero after every reset. The lane link and the
       register acknowledges wait until the clear is complete.
     - bench run ``reset``, with the macros starting from random contents
   * - S2
     - The collar select was held by case analysis in ``func`` and in
       ``bist``. Its switch to the macro pins was never timed at 850 MHz.
     - medium
     - Mode ``bist`` holds no value on the collar select, and both collar
       inputs and the select are timed.
     - the placed slice's report of the select's paths in ``bist`` in runs/
       (+0.427 ns); timing sign-off in mode ``bist`` once routed
   * - S3
     - The overlapped march reads address a + 1 on the edge that writes a. A
       0-to-1 coupling fault from row a into row a + 1 then escapes.
     - medium
     - In the four read-write elements each address is written before the next
       is read, two cycles an address, 1,294 cycles in the ``bist`` run.
     - bench runs ``bist_coupling`` (upward) and ``bist_coupling_down``
   * - S4
     - The test for four free entries was made before combine. A group could
       reach the merge with fewer free entries than its new items need, and a
       count would be lost.
     - high
     - The test is made at the merge stage, in the cycle the group merges, and
       holds the combine register and the queue when it fails.
     - bench run ``collide``, with four new bins in a group every cycle, and
       the pipeline model
   * - S5
     - It was not defined whether ``reg_req`` must fall between two requests.
     - low
     - ``reg_req`` high in the cycle after the acknowledge is a new request.
     - bench run ``registers``
   * - S6
     - One ``CONTROL`` write could set ``FLUSH`` and ``BIST_START`` together,
       with no defined outcome.
     - low
     - The flush runs, and the BIST start is ignored and sets ``BIST_IGNORED``.
     - bench run ``registers``

The pipeline model is described in the *Chindwin-HCU Murphi models*.


2. Cases found sound
====================

The reviewers also worked the following cases and found no fault. The slice hash
is one-to-one for each group of four consecutive pairs, and the readout takes one
word from each slice in every four beats. A group adds less than 2^18, so the
partial sums stay below 2^20. Caching deltas confines the eviction race to the
read-modify-write pipelines. A cycle model of the stated rules gave about 7.4
updates a cycle on uniformly random bins, or 6.5 when a second eviction is taken
only if the two oldest entries lie in different banks, against the 6 required.


3. Clock and scan changes of release 1.1
========================================

Release 1.1 feeds each SRAM's clock buffer from the tree level that brings
its clock pins to the slice registers' mean, and stitches the top's scan
chains again by clock leaf once the tree is built (*Chindwin-HCU
specification*, Sections 8 and 9). A reviewer given only the requirements
and the changed plan worked cases through both. The cases, their severity,
the response and the test or run that covers each are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - U1
     - The top places each slice by the midpoint of its timing model's
       earliest and latest clock sinks. With the SRAM pins at the mean, the
       latest sink becomes a register, so delay buffers sized for the old
       slice would leave the trunk off its aim.
     - medium
     - The trunk is balanced in every build against the views that the same
       build writes from the routed slice, so it follows the new slice. The
       midpoint still lies a few ps after the registers' mean, and the trunk
       is not balanced again on the routed top.
     - ``scripts/clock_spread.tcl`` on the release build's exports
   * - U2
     - Stitched again after the tree, each moved flop can change chain and
       position parity, so a scan description taken from placement is wrong.
     - medium
     - The tree stage writes the chain list again from the database it
       stitches, and that list travels with the hand-off. The stitch fails
       unless every flop is placed back on a chain.
     - ``make scan-sim-unit`` and the chain check of ``make targets`` on the
       final netlists
   * - U3
     - The finish stage can move a gate up one buffer, and a hop between
       branches padded for the tree's skew can then miss hold in shift.
     - medium
     - The finish stage repairs hold on the extracted wires after its gate
       balance, in the flow's mode, where ``scan_en`` is free and shift paths
       are timed. Sign-off then times func, bist and shift.
     - sign-off of the top on the release build
   * - U4
     - Ordered by leaf, a chain still crosses gated branches wherever leaves
       of different gates interleave, and the jumps add scan wire.
     - low
     - Ordering by gate first was not taken, because the readout entries'
       leaves interleave and the chains would cross the spine for each gate.
       Ordered by leaf, 522 of 4,451 hops change leaf, and the tree stage's
       hold cells on scan hops fell from about 890 to about 120.
     - tree-stage trials, runs/clock_tree.rst
   * - U5
     - The SRAM pins came 30 to 55 ps late, a spread of 25 ps, so one level
       up shifts them without narrowing them, and a higher tap adds load to
       the leaves below it.
     - low
     - The level is chosen for each macro, and the figure in the plan is the
       tree stage's estimate. No trim buffers are added. The routed figures
       at SS and FF are measured on every release build.
     - ``scripts/clock_spread.tcl`` on the release build's exports
   * - U6
     - Where a gate drives an SRAM's leaf, one level up would clock the SRAM
       from an ungated net.
     - low
     - The search walks up through buffers only and stops at a gate, so a
       macro never leaves its own branch. The slice has no clock gates.
     - the tree stage's log
   * - U7
     - The rule that no chain ends on a synchronizer flop would allow one in
       mid-chain.
     - low
     - The plan states that the two synchronizer flops are on no chain. The
       stitch takes scan flops only, and the synchronizers are plain flops.
     - sign-off's crossing check on the final databases
   * - U8
     - The lane register and color station A aim 25 ps ahead of the free
       registers, which at FF is less than the 35 ps of hold delay that an
       input needs, and launching early moves hold onto the paths after them.
     - low
     - Confirmed by a tree-stage trial. Aiming the lane register at the port
       reference, 11 ps earlier, left every input's hold cell in place and
       added 215 cells behind it, so the aims stay as in release 1.0. The
       inputs keep one delay cell each.
     - tree-stage trials, runs/clock_tree.rst
   * - U9
     - The slice's 25 test pins leave no room for ``test_mode``, which its
       clock gates would need.
     - none
     - Sound: the slice has no clock gates, so ``scan_en`` alone serves its
       scan flops.
     - synthesis of the slice

