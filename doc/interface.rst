=====================================
Chindwin-HCU interface specification
=====================================

The histogram and atomic counter unit (HCU) keeps 4,096 saturating 32-bit bins.
Shader lanes add to them on a 16-lane link, a register command streams every bin
out on a 64-bit readout link and clears it, and the raster output color bus passes
through the unit with a fixed latency of two cycles. Everything seen at the ports
and in the registers is specified here, fully enough to build a checking testbench.

All ports are synchronous to the rising edge of ``clk`` (850 MHz, period 1.176 ns).
A cycle is the interval between two rising edges. A transfer on a link happens in
the cycle in which its qualifying signals are sampled high at the edge that ends it.


1. Ports
========

1.1 Top-level ports
-------------------

The unit ``hcu`` has the following ports.

=================== ====== ======= ===================================================
Port                Dir    Width   Function
=================== ====== ======= ===================================================
``clk``             in     1       clock
``rst_n``           in     1       asynchronous reset, active low
``lane_valid``      in     16      lane i carries an update when bit i is high
``lane_bin``        in     192     bin of lane i in bits 12i+11 to 12i
``lane_inc``        in     256     increment of lane i in bits 16i+15 to 16i
``lane_ready``      out    1       the unit accepts a beat in this cycle
``color_in_valid``  in     1       color bus beat valid
``color_in_data``   in     288     color bus data
``color_out_valid`` out    1       ``color_in_valid`` delayed by two cycles
``color_out_data``  out    288     ``color_in_data`` delayed by two cycles
``rdo_valid``       out    1       readout beat valid
``rdo_data``        out    64      readout beat
``rdo_last``        out    1       last beat of a readout
``rdo_ready``       in     1       the receiver takes the beat
``reg_req``         in     1       register request
``reg_write``       in     1       1 for a write, 0 for a read
``reg_addr``        in     8       register address
``reg_wdata``       in     32      write data
``reg_ack``         out    1       request completed, for one cycle
``reg_rdata``       out    32      read data, valid while ``reg_ack`` is high
``test_mode``       in     1       test mode, 0 in operation
``scan_en``         in     1       scan shift enable, 0 in operation
``scan_in``         in     60      scan chain inputs
``scan_out``        out    60      scan chain outputs
=================== ====== ======= ===================================================

In operation ``test_mode`` and ``scan_en`` are held at 0. ``scan_out`` has no
defined value in operation.

1.2 Bin mapping
---------------

A bin number ``b`` (12 bits) is mapped to storage as follows. The pair index
``k = b[11:1]`` names a 64-bit word that holds bins ``2k`` and ``2k+1``, and
``b[0]`` selects the half. The slice that owns pair ``k`` is

``s = k[1:0] ^ k[3:2] ^ k[5:4] ^ k[7:6] ^ k[9:8] ^ {1'b0, k[10]}``

and its local word is ``j = k[10:2]``, in bank ``j[1:0]`` and row ``j[8:2]``.
The slice receives the 10-bit local index ``{j, b[0]}``. The four slices are
numbered as follows.

===== ===============
``s`` Instance
===== ===============
0     ``u_slice_nw``
1     ``u_slice_ne``
2     ``u_slice_sw``
3     ``u_slice_se``
===== ===============


2. Lane link
============

A beat is accepted in a cycle in which ``lane_valid`` is non-zero and
``lane_ready`` is high. A beat that is not accepted may change or be withdrawn.
Lanes whose valid bit is low carry nothing. Each valid lane adds its increment
to its bin. The sum saturates at 2^32 - 1, so a bin that has reached the
maximum keeps it. An increment of zero is a valid update that changes no bin.

``lane_ready`` is driven from a register. It does not depend on ``lane_valid``
in the same cycle. It is low

* while ``rst_n`` is low, and from the release of ``rst_n`` until the clear after
  reset is complete (Section 7),
* from the cycle after a flush or BIST command is acknowledged until that command
  is complete (Sections 5 and 6),
* while the unit's beat buffers are full.

Lanes of one beat, or of different beats, that name the same bin are all counted.
Their order is free, because saturating addition of non-negative increments gives
the same result in any order.

The unit sustains 16 updates per cycle when the lanes of every beat are spread
evenly over the slices (four lanes for each slice) and the hit fraction of
Section 4.3 is at least 0.75 (a retired entry misses). It sustains at least
6 updates per cycle for uniformly random bins, with a beat offered in every
cycle and all 16 lanes valid.


3. Readout link
===============

A beat is transferred in a cycle in which ``rdo_valid`` and ``rdo_ready`` are
both high. While ``rdo_valid`` is high and ``rdo_ready`` is low, ``rdo_valid``,
``rdo_data`` and ``rdo_last`` hold their values. ``rdo_valid`` can be low between
beats at any time. ``rdo_valid`` is low outside a flush.

A flush streams 2,048 beats, beat ``k`` for ``k`` = 0 to 2,047 in increasing
order. Beat ``k`` carries bin ``2k`` in bits 31 to 0 and bin ``2k+1`` in bits 63
to 32. ``rdo_last`` is high with beat 2,047 and low with every other beat.
Every bin is zero after it has been read out.


4. Register port
================

4.1 Protocol
------------

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``,
and holds all four until ``reg_ack`` has been high for one cycle. The port is
idle when no request is being served.

* A request is taken in the first cycle in which ``reg_req`` is high, the port is
  idle and the unit is out of reset and its clear after reset is complete.
* ``reg_ack`` is high for exactly one cycle, two cycles after the cycle in which
  the request was taken. A read returns ``reg_rdata`` in that cycle.
  ``reg_rdata`` is zero whenever ``reg_ack`` is low, and for a write.
* ``reg_req`` high in the cycle after the acknowledge cycle is a new request.
  A host that has no further request must lower ``reg_req`` in that cycle.
  Back-to-back requests are therefore served every three cycles.
* A write takes effect in the acknowledge cycle. A read taken after the
  acknowledge cycle of a write returns the written state.
* A read returns the state of the cycle after the cycle in which it was taken.

4.2 Register map
----------------

The registers are 32 bits wide and are addressed by ``reg_addr``. An address that
is not listed reads zero, and a write to it is acknowledged and has no effect. A
write to a read-only register has no effect.

======== ================= ======= ==============================================
Address  Name              Access  Content
======== ================= ======= ==============================================
0x00     ``ID``            RO      0x4843_5501
0x01     ``CONTROL``       WO      commands, reads zero
0x02     ``STATUS``        RO/W1C  state and sticky flags
0x03     ``BIST_FAIL``     RO      bit ``4s + bank``: that macro failed the last BIST
0x08     ``ACCEPTED``      RO      accepted updates
0x09     ``HITS``          RO      combined items that hit a resident cache entry
0x0A     ``MISSES``        RO      combined items that allocated a cache entry
0x0B     ``EVICTIONS``     RO      cache entries written back to the bins
0x0C     ``STALLS``        RO      cycles with ``lane_valid`` non-zero and ``lane_ready`` low
======== ================= ======= ==============================================

The ``CONTROL`` bits are commands. A bit written as 1 acts once, in the
acknowledge cycle of the write.

=== ==================== ========================================================
Bit Name                 Action
=== ==================== ========================================================
0   ``FLUSH``            flush the caches and stream every bin out, clearing it
1   ``BIST_START``       drain the unit and run the memory BIST
2   ``CLEAR_COUNTERS``   set the five event counters to zero
=== ==================== ========================================================

The ``STATUS`` bits are listed below. Writing 1 to a sticky bit clears it. If a
sticky bit is set and cleared in the same cycle, it is set. Write data bits
that no table names (bits 3 to 31 of ``CONTROL``, bits 0, 3 and 6 to 31 of
``STATUS``) are ignored.

=== ==================== ======== ================================================
Bit Name                 Kind     Meaning
=== ==================== ======== ================================================
0   ``BUSY``             state    a flush or a BIST is running
1   ``FLUSH_DONE``       sticky   the last flush is complete; cleared by a new flush
2   ``BIST_DONE``        sticky   the last BIST is complete; cleared by a new BIST
3   ``BIST_FAIL``        state    any bit of ``BIST_FAIL`` is set
4   ``FLUSH_IGNORED``    sticky   a flush command was ignored
5   ``BIST_IGNORED``     sticky   a BIST start was ignored
=== ==================== ======== ================================================

4.3 Event counters
------------------

The five counters are 32 bits wide and wrap. They are zero after reset and after
``CLEAR_COUNTERS``. ``ACCEPTED`` adds the number of valid lanes of every accepted
beat. An item is the sum of the lanes of one group of up to four lanes, delivered
to a slice in one cycle, that name the same bin. ``HITS`` and ``MISSES`` count
items, and ``EVICTIONS`` counts cache entries written into the bins, including
those of a flush or a BIST start. ``STALLS`` counts the cycles of the clear
after reset with ``lane_valid`` non-zero, from the first cycle after release.
An event is included in a read taken eight or more cycles after the event.
When the counters were zeroed with the caches empty (after reset, or after a
flush with no update accepted since), ``MISSES`` equals ``EVICTIONS`` once a
later flush is complete, and ``HITS + MISSES`` lies between ``ACCEPTED / 4``
and ``ACCEPTED``. The hit fraction of a workload is
``HITS / (HITS + MISSES)``.


5. Flush
========

A write with ``CONTROL.FLUSH`` set starts a flush if no flush and no BIST is
running in its acknowledge cycle. Let the write be acknowledged in cycle ``A``.

* Every update accepted up to and including cycle ``A`` is counted in the
  readout. ``lane_ready`` is low from cycle ``A + 1``.
* ``STATUS.BUSY`` is set and ``STATUS.FLUSH_DONE`` is cleared in cycle ``A``.
* The unit streams the 2,048 beats of Section 3 and clears every bin.
* Let the beat with ``rdo_last`` be transferred in cycle ``F``. The flush runs
  up to and including cycle ``F + 1``, in which ``STATUS.BUSY`` is cleared and
  ``STATUS.FLUSH_DONE`` is set. ``lane_ready`` is high again no later than
  cycle ``F + 2``. Updates accepted after the flush add to the cleared bins.

The readout waits for ``rdo_ready`` without limit. The lane link stays closed
until the last beat has been transferred.


6. Memory BIST
==============

A write with ``CONTROL.BIST_START`` set starts a BIST if no flush and no BIST is
running in its acknowledge cycle. Let the write be acknowledged in cycle ``A``.

* ``lane_ready`` is low from cycle ``A + 1``. ``STATUS.BUSY`` is set and
  ``STATUS.BIST_DONE`` is cleared in cycle ``A``. ``BIST_FAIL`` reads zero
  from cycle ``A + 1`` until cycle ``D``.
* The unit drains every accepted update into the bins and then runs March C- on
  all 16 macros together. The march overwrites every bin, so every count held
  before or accepted up to cycle ``A`` is discarded.
* Let the BIST complete in cycle ``D``, the last cycle in which it runs. In
  that cycle ``BIST_FAIL`` holds one bit for each macro that miscompared,
  ``STATUS.BUSY`` is cleared and ``STATUS.BIST_DONE`` is set. ``lane_ready``
  is high again no later than cycle ``D + 1``. Every bin is zero.
* ``D - A`` is at most 3,000 cycles on an idle unit. The testbench reports it as
  ``FIGURE bist_cycles``.

The march is March C- with solid backgrounds, ``{⇕(w0); ⇑(r0,w1); ⇑(r1,w0);
⇓(r0,w1); ⇓(r1,w0); ⇕(r0)}``, on all 128 words of each macro, with every bit of
the word written. In the four read-write elements each address is written before
the next address is read.


7. Reset
========

``clk`` is the unit's only clock, so a reset of that domain resets the whole
unit. ``rst_n`` is asserted asynchronously and released synchronously inside the
unit. It must be held low for at least 8 cycles with ``clk`` running.
``clk`` may stop while ``rst_n`` is low, if it runs for at least 8 cycles
before the release.

* While ``rst_n`` is low, ``lane_ready``, ``rdo_valid`` and ``reg_ack`` are low,
  and no transfer is accepted on any port. A readout in progress ends without
  its remaining beats, and a register request is dropped.
* All state is reset except the color bus stations. The counters, ``STATUS`` and
  ``BIST_FAIL`` are zero.
* After ``rst_n`` is released the unit writes zero to every bin. This takes at
  most 200 cycles. Until it is complete, ``lane_ready`` and ``reg_ack`` stay low.
  A register request held from the first cycle after release is acknowledged
  in the first cycle in which ``lane_ready`` is high, and a read returns the
  state after the clear (``STATUS`` and ``BIST_FAIL`` zero). A lane beat held
  from that cycle is accepted in the first cycle with ``lane_ready`` high and
  is counted.
* After the clear every bin is zero, whatever the macros held before, and
  whatever counts were in flight when reset was asserted.
* A flush or a BIST that a reset cuts short is abandoned and does not resume.
  ``rdo_valid`` stays low until the next flush, which streams all 2,048 beats
  from beat 0. ``STATUS.FLUSH_DONE`` and ``STATUS.BIST_DONE`` read zero after
  the reset, and so does ``BIST_FAIL``, also for a macro that miscompared
  before the reset.

The color bus stations have no reset. The bus keeps its two-cycle latency through
a reset, and a beat presented while ``rst_n`` is low appears at ``color_out``
two cycles later.


8. Color bus
============

``color_out_valid`` in cycle ``t + 2`` equals ``color_in_valid`` in cycle ``t``.
When ``color_in_valid`` is high in cycle ``t``, ``color_out_data`` in cycle
``t + 2`` equals ``color_in_data`` in cycle ``t``. When it is low,
``color_out_data`` has no defined value. The bus has no backpressure. The
stations hold no state that outlives two cycles, so ``color_out_valid`` is known
two cycles after ``color_in_valid`` is first driven.


9. Requests that meet
=====================

The outcome of every case in which requests can meet on one address or resource
is listed below.

=========================================== ========================================================
Case                                        Outcome
=========================================== ========================================================
Lanes of one beat name one bin              all counted, order free (Section 2)
Both bins of one word updated in            both counted exactly; the unit orders its own
consecutive cycles                          read-modify-write of a word, and nothing is visible
A lane beat in the acknowledge cycle of     the beat is accepted if ``lane_ready`` is high and is
a flush                                     counted in that flush
A lane beat in the cycle after the          not accepted, ``lane_ready`` is low
acknowledge of a flush or BIST start
BIST start during traffic                   the counts are discarded, every bin is zero afterwards
BIST start while a flush runs               ignored, ``BIST_IGNORED`` is set, the flush goes on
Flush while a BIST runs                     ignored, ``FLUSH_IGNORED`` is set, the BIST goes on
Flush while a flush runs                    ignored, ``FLUSH_IGNORED`` is set
BIST start while a BIST runs                ignored, ``BIST_IGNORED`` is set
Flush or BIST start acknowledged in cycle   ignored, its ``FLUSH_IGNORED`` or ``BIST_IGNORED``
``F + 1`` of a flush or ``D`` of a BIST     flag is set (Sections 5 and 6)
Flush and BIST start in one write           the flush runs, the BIST start is ignored and sets
                                            ``BIST_IGNORED``
Register requests back to back              ``reg_req`` high in the cycle after ``reg_ack`` is a
                                            new request (Section 4.1)
Sticky bit set and cleared in one cycle     it is set
Counter event and ``CLEAR_COUNTERS``        events of the eight cycles before the acknowledge may
                                            or may not be counted, and events from the
                                            acknowledge cycle on are counted
Reset in mid-traffic                        every bin is zero after the clear, counters and flags
                                            are zero, a readout in progress is abandoned
Reset during a flush                        the readout is abandoned, ``FLUSH_DONE`` reads zero and
                                            the next flush streams all 2,048 beats (Section 7)
Reset during a BIST                         the BIST is abandoned, ``BIST_DONE`` and ``BIST_FAIL``
                                            read zero, every bin is zero after the clear (Section 7)
Access in the first cycle after reset       lanes are not accepted and a register request waits
                                            until the clear is complete
Color beat during reset                     passed through with its two-cycle latency
=========================================== ========================================================


10. Slice partition ports
=========================

Each slice ``hcu_slice`` is a hardened partition. Its ports are listed for
integration. Every input is registered inside the slice, and every output is
driven from a register, so each crossing of the partition edge has a register on
both sides.

=============== ====== ====== ====================================================
Port            Dir    Width  Function
=============== ====== ====== ====================================================
``clk``         in     1      clock
``rst_n``       in     1      synchronous reset, active low, from the spine
``upd_valid``   in     4      update group, any subset of the four lanes valid
``upd_index``   in     40     local index of lane g in bits 10g+9 to 10g
``upd_inc``     in     64     increment of lane g in bits 16g+15 to 16g
``upd_credit``  out    1      one group slot of the input queue freed
``cmd_valid``   in     1      command, for one cycle
``cmd_bist``    in     1      with ``cmd_valid``: 0 flush, 1 BIST
``cmd_done``    out    1      for one cycle: clear after reset, flush or BIST complete
``bist_fail``   out    4      one bit a bank, valid from the BIST's ``cmd_done``
``evt_hit``     out    3      items that hit, in this cycle
``evt_miss``    out    3      items that allocated an entry, in this cycle
``evt_evict``   out    2      entries written back, in this cycle
``rdo_valid``   out    1      readout word valid, for one cycle a word
``rdo_data``    out    64     readout word
``rdo_credit``  in     1      the spine removed one word of this slice
``scan_en``     in     1      scan shift enable
``scan_in``     in     12     scan chain inputs
``scan_out``    out    12     scan chain outputs
=============== ====== ====== ====================================================

The slice obeys these rules.

* The input queue holds 7 groups. The spine keeps a credit count for each slice,
  7 after reset, spends one for every group it sends with ``upd_valid``
  non-zero, and regains one for every cycle with ``upd_credit`` high. The slice
  raises ``upd_credit`` once for every group that leaves its queue.
* The spine sends ``cmd_valid`` only after the last group that belongs to the
  command has left its pin register, through a register stage of the same
  depth, so the command reaches the slice behind that group. It sends
  ``cmd_valid`` only while the slice runs no command, and sends no group to a
  slice between its ``cmd_valid`` and its ``cmd_done``.
* After a flush command the slice merges every group received before it, writes
  every cache entry back, and then sends its 512 words in increasing ``j``, each
  read and cleared, one word in a cycle with ``rdo_valid`` high. The slice holds
  a readout credit count, 4 after reset, sends a word only with a credit, and
  regains one for every cycle with ``rdo_credit`` high. ``cmd_done`` follows the
  last word.
* After a BIST command the slice drains as for a flush, without readout, runs the
  march on its four macros, and raises ``cmd_done`` with ``bist_fail`` valid.
  ``bist_fail`` then holds until the next BIST command.
* After reset the slice writes zero to every word of its four macros, and then
  raises ``cmd_done`` once.
* ``upd_credit``, ``cmd_done`` and ``rdo_valid`` are low from the fourth cycle
  in which the slice's ``rst_n`` is low until it rises.
