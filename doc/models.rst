==========================
Chindwin-HCU Murphi models
==========================

A slice of the HCU merges updates into a coalescing cache of partial sums and
adds evicted sums into its SRAMs through one read-modify-write pipeline a bank.
Evictions in flight race new hits of the same bin, a flush must count exactly
the updates accepted before its command, and BIST must find every macro idle.
These rules are checked in two Murphi models, written before the RTL and run
with Rumur. The message model follows every message between the spine, the
cache, the pipelines and the SRAMs of one slice in any order. The pipeline
model follows the cache and one bank's pipeline cycle by cycle, with the
stalls and the forwarding of the *Chindwin-HCU specification* and nothing more.
Both run at the smallest size at which requests collide, and the pipeline
model's cache is the smallest in which the eviction reserve decides. ``make
model`` builds and runs them, together with the faulty variants of Section 5,
outside CI.


1. Message model
================

1.1 Contents
------------

The model (``model/hcu_messages.m``) holds the spine, the update link, the
cache, one pipeline a bank, the SRAMs with their collars and the readout path
of one slice. Every step of every part is a rule that can fire at any time, so
every order of arrival is explored. A reset can occur in any state and returns
the model to its start. The messages are listed below.

=============================== ==================== ========================================
Message                         From, to             Expected only when
=============================== ==================== ========================================
update group (1 or 2 bins)      spine, slice         the slice runs normally
flush or BIST command           spine, slice         the slice runs normally
eviction (bin and sum)          cache, pipeline      the bank has room (2 operations)
read, write                     pipeline, SRAM       the collars are off
clear after reset               collars, SRAM        the pipelines and the cache are empty
readout word                    slice, spine         a flush runs, in increasing word order
clear, flush or BIST done       slice, spine         the spine waits for that event
=============================== ==================== ========================================

A message that arrives in any other state stops the check with an error. The
cache merges a group only with two free entries, and an entry is retired at a
sum of 2. Any valid entry can be evicted at any time, which covers every
victim choice and every reserve. The SRAM answers reads and writes of a bank in
turn. An operation takes the newest word of an older operation of its row in
place of its read data, and an operation stays available for that until no
younger one of its row waits, which is the forwarding that the pipeline model
proves at cycle level. A flush reads the words in increasing word order, one
operation a word through the bank's pipeline, and holds a readout slot for each
word in flight. After reset, and at the end of BIST, the collars write zero to
every word.

1.2 Size
--------

The constants at the head of the model set the size below.

================================= =====================================
Item                              Size
================================= =====================================
banks, rows, halves               2, 2, 2 (4 words, 8 bins)
cache entries, group size         3, 2
update link (queue and registers) 2 messages
operations a bank                 2
readout slots                     2
counter maximum, retire sum       2, 2
updates accepted between clears   3
================================= =====================================

1.3 Checks
----------

The model checks the properties below.

* No count is lost or doubled. For every bin, the accepted total (saturated at
  the counter maximum) equals the SRAM value plus the counts still on the link,
  in the cache and in operations not yet written.
* When the drain ends, every SRAM value equals the accepted total, and each
  readout word carries exactly that value. The flush therefore counts exactly
  the updates accepted before its command.
* Readout words reach the spine in increasing word order, and done follows the
  last of them.
* No operation ever uses a stale or unknown (poison) word.
* At most one entry that can still match holds a bin.
* No state is stuck, and from every state the unit can return to normal
  operation with an open link (``liveness``), so flush and BIST always complete.
* Seven cover properties must be reached, among them a read that passed an
  older write of its row, a flush behind a group on the link, a BIST start
  with operations in flight and an update behind a readout clear of its row.

1.4 Left out
------------

The model has one slice, so the spine's readout merge across four slices is not
checked. Credits are replaced by the depth of the update link and of the
readout queue. Timing, the victim order and the reserve are left to the
pipeline model. The combine stage is not modelled, and the bins of a group are
distinct. Register reads, ignored commands, error bits,
event counters and BIST fail bits are left to the testbench. The march is one
step.


2. Pipeline model
=================

2.1 Contents
------------

The model (``model/hcu_pipeline.m``) is one rule a clock cycle. The rule
computes every register from the registered state of the cycle before, with
the environment's choice of the group offered, a command and the readout
port's ready. The cache holds entries of a bin, a valid bit, a retired bit and
a partial sum, ordered by an age matrix. A group of up to two distinct bins
loads the combine register, counts as accepted, and merges at the merge stage
only when at least two entries are free in that cycle. Each item adds to the
matching entry or takes a free one. An entry that reaches the retire sum stops
matching.

Evictions follow the reserve rule of the *Chindwin-HCU specification*,
Section 3.4. Victims are chosen in every cycle in which the free entries,
together with the entries leaving in that cycle, are fewer than the reserve
plus the items of the group merging in that cycle, and in every cycle of a
drain. Every item of the merging group counts, hit or miss. The candidates
are the valid entries that are not leaving, retired entries first and then
the least recently updated, in their order before the merge. The first victim
is the first candidate, and the second is the first candidate of another bank.
Both leave in the next cycle, and an entry that takes a hit in the cycle of
its choice leaves with the hit added. In the cycle in which it leaves an entry
no longer matches, and an item of its bin takes a new entry. The bank modelled
holds 4 bins, and one bin of another bank stands for the second eviction of a
cycle.

The specification sets the reserve to 6, the four free entries that a merge
needs plus two. The model scales the reserve to the group size plus two, 4 at
a group of two, the form of the RTL's parameter (``GROUP_LANES + 2``). Below
that bound a group can wait with one entry fewer than it needs while two
entries leave, and no victim is chosen behind them (Section 3.2). With 5
entries a quiet cache keeps one entry, so every term of the rule decides in
some state. Four covers (Section 2.3) show that each term does.

The pipeline stages are those of the specification, listed below.

===== ===============================================================
Stage Register loaded at the end of the stage
===== ===============================================================
c0    SRAM read address, the SRAM reads at this edge
c1    read data
c2    whole new word, from the read data or from c3, c4 or c5
c3    write address, data and mask, the SRAM writes at this edge
c4    row and word of the write just made
c5    row and word one cycle older
===== ===============================================================

A read of the row that is written on the same edge returns poison. Forwarding
in c2 takes the word of the youngest older operation of its row in c3, c4 or
c5. An update writes its half, a readout clear writes both halves.

After reset the SRAMs hold poison, and the collars write zero to every row
before the link opens. A command marker follows the last group through the
combine register, and the cache then drains two entries a cycle. A flush and a
BIST start drain alike, so the model takes the kind of command in the cycle in
which the drain ends, which explores every drain state once. For a flush, once
the cache and c0 to c3 are empty, each row is read, sent to the readout queue
and written zero in increasing order. The link reopens in the cycle after the
last readout operation is issued, the earliest that the unit allows. For BIST,
the model waits for c0 to c5 to be empty and zeroes every row in one step.

2.2 Size
--------

The constants at the head of the model set the size below.

================================= =====================================
Item                              Size
================================= =====================================
entries, group size, reserve      5, 2, 4
rows, halves of the bank          2, 2
bins of another bank              1
counter maximum, retire sum       2, 2
updates accepted between clears   5
readout queue                     1 word
forwarding window                 c3 to c5
================================= =====================================

2.3 Checks
----------

The model checks the properties below.

* No count is lost or doubled. For every bin of the bank, the accepted total
  (saturated) equals the word after every older operation (c3 or the SRAM)
  plus the counts in the combine register, the cache and c0 to c2. During the
  readout, an unread row must still hold its value at the drain. The other
  bank's bin is checked against the evictions that it received.
* No operation in c2 uses poison or a word other than the one left by every
  older operation. No poison is ever written to the SRAM.
* Readout words leave in increasing row order with the counts accepted before
  the flush. Counts accepted after the flush start from zero.
* Two evictions of one cycle never go to one bank, and a miss always finds a
  free entry.
* At most one entry that can still match holds a bin.
* A group that waits while entries leave, and that has enough entries once they
  are free, finds a victim chosen behind them whenever a candidate remains.
  Otherwise the stream of evictions stops for a cycle
  (``eviction stream broken while a group waits``).
* No state is stuck, and from every state the link can reopen with the
  combine register empty (``liveness``). The property is written as normal
  operation with no group held at the merge stage. Such a state reaches an
  open link with an empty combine register within a drain at most, and far
  fewer states are then left to the proof.
* Thirteen cover properties must be reached, among them a read that returns
  poison and is replaced, forwarding from c5, both halves of one word in
  flight, a merge that waits for free entries, two evictions in one cycle, a
  hit racing a leaving entry, a retired entry beside a new entry of its bin
  and a saturated counter. Four of them reach the terms of the reserve rule: a
  quiet cache that keeps an entry, leaving entries that hold back a victim,
  the items of a merging group that alone start an eviction, and a group that
  waits behind leaving entries.

2.4 Left out
------------

The model leaves out the items below. Each is checked elsewhere or does not
change the order of reads and writes of a row.

* The bank is one of four, and one bin of another bank stands for the rest.
* The readout queue holds one word, so two readout operations are never in
  the pipeline together. They name different rows and cannot forward to each
  other. A run with a queue of two words, made outside ``make model`` with the
  same commands on a copy of the model, found no error in 2,316,136 states
  (273 s).
* The input queue, the combine stage and the credits are replaced by the
  environment's offer into the combine register. The items of a group are
  distinct bins, taken in increasing order, so of two entries written in one
  cycle the entry of the lower bin is the older.
* The command reaches the merge stage behind the last group, and the drain
  starts after every accepted group has merged. In the RTL the drain starts
  when the command reaches the slice, and the groups still in its input queue
  merge during the drain, with victims chosen in every cycle.
* A leaving entry enters c0 in the cycle after it leaves. The RTL passes it
  through two more registers (the carry resolve and the eviction output)
  before c0.
* Items add 1, and the widths, the retire sum of 2^19 and the counter maximum
  of 2^32 - 1 are scaled down to the sizes of Section 2.2. An entry retires
  exactly at the retire sum, where the RTL's carry-save test can retire a sum
  anywhere from 2^19 up to 3 x 2^18.
* A quiet cache keeps one entry (``ENTRIES`` less the reserve), against 2 to 26
  at full size (*Chindwin-HCU specification*, Section 3.4).
* The clear after reset and the march are one step each.


3. Results
==========

3.1 Runs
--------

The figures below were measured with ``make model`` on the model files of this
revision, whose RTL is that of commit 70d2d02, with Debian's Rumur 2025.02.02, two
verifier threads and ``cc -O2 -mcx16`` (gcc 12.4), on a machine shared with a
place-and-route run (load about 14 on 15 cores). Each time includes the
liveness proof, which Rumur makes in one thread after the search and which
takes about 55 s of the pipeline model's time. The whole target took 3 minutes
5 seconds, the C compilation of its ten verifiers included.

========================= ============ ============ ========== ======= ========
Model                     State (bits) States       Rules      Time    Result
========================= ============ ============ ========== ======= ========
``hcu_messages``          233          346,523      1,527,848  21 s    no error
``hcu_pipeline``          299          1,417,998    4,381,270  139 s   no error
========================= ============ ============ ========== ======= ========

Every faulty variant of Section 5 stops on its own error within 2 seconds. With
two threads the first error found, its state count and its trace can change
from run to run. The tables of Section 5 follow the shortest traces, which a
run of each variant with one thread finds.

3.2 Eviction reserve
--------------------

The reserve was varied in the pipeline model with every other constant as in
Section 2.2. Reserves 1, 3 and 4 are run by ``make model``. Reserves 0, 2 and 5
were run with the same rumur and cc commands on a copy of the model with
``RESERVE`` changed. The results are listed below, with the states explored up
to the first error.

======= ======================================================= =========
Reserve Result                                                  States
======= ======================================================= =========
0       deadlock, evictions never start                         522
1       deadlock, a group waits with one entry free             2,653
2       eviction stream broken while a group waits              713
3       eviction stream broken while a group waits              6,911
4       no error                                                1,417,998
5       no error, two covers of the reserve rule not reached    2,916,531
======= ======================================================= =========

A group waits for as many free entries as the group size, even when every item
hits. With a reserve below the group size the cache can stop with fewer free
entries than a group needs and no victim chosen. A waiting group sees at most
one entry fewer than the group size free and two entries leaving. With a
reserve below the group size plus two these reach the reserve, no victim is
chosen behind the leaving entries, and the evictions pause for a cycle while
the group waits. The smallest reserve that passes is therefore the group size
plus two, 4 in the model and 6 at full size, the reserve of the specification.
The specification derives its 6 from the four entries of the free-entry test
and a net loss of two entries in the cycle in which the choice acts late. That
derivation gives 2 at a group of two, which the model rejects, so the bound
above is the one that scales. A reserve of 5, equal to the entries, evicts
whenever a candidate exists, so the leaving entries and the merging items never
decide. On the RTL a reserve one short lowers the rate on random bins by a
fifth (Section 5.8).

3.3 Forwarding window
---------------------

The last stage searched by forwarding was varied as listed below.

=========== ==================================================== ==========
Window      Result                                               Variant
=========== ==================================================== ==========
c3 to c5    no error                                             model
c3, c4      poison used, operations three cycles apart           Section 5.1
c3          stale word used, operations two cycles apart         Section 5.2
=========== ==================================================== ==========


4. Decisions
============

The models fixed the rules below, which the specification and the RTL must
keep.

==== ============================================================================
#    Decision
==== ============================================================================
D1   The free-entry test is made at the merge stage on the registered count of
     invalid entries. Entries leaving in that cycle are not free yet.
D2   The reserve is at least the group size plus two (6 at full size). Below the
     group size the cache can stop, because a group of hits also waits for
     four free entries. Below the group size plus two a waiting group can find
     no victim chosen behind the two entries leaving.
D3   The victim choice skips the entries chosen in the cycle before, which are
     still valid while they leave.
D4   An entry chosen for eviction still matches in the cycle of its choice, and
     that cycle's add leaves with it. In the cycle in which it leaves it does not
     match, and an item of its bin takes a new entry.
D5   The second victim of a cycle is the first in priority order among the
     entries of the other banks.
D6   Victims are chosen during a drain and whenever the free and leaving
     entries are fewer than the reserve plus the items of the merging group,
     hits included. A retired entry then goes ahead of the least recently
     updated entries. A retired entry is not evicted on its own, as in the RTL,
     and waits without matching.
D7   Forwarding covers c3 to c5 on the row, youngest first, with the whole word.
     An update writes its half with the mask, a readout clear both halves.
D8   The readout clear is an operation of the bank pipeline and forwards like an
     update. An update that follows it on the same row starts from zero.
D9   The flush readout starts when the cache is empty and c0 to c3 are empty. An
     operation is issued only with a readout slot held for its word, because the
     pipeline cannot stall.
D10  The command reaches the slice behind the last group of its flush. It passes
     as many register stages as the update path, and the slice merges every
     group received before it.
D11  The collars switch to BIST only when the cache and c0 to c5 of every bank
     are empty.
D12  The clear after reset runs through the collars while the cache and the
     pipelines are empty, and the spine sends no group or command until the
     slice reports it done.
D13  Readout words enter the readout queue in increasing word order. The counts
     do not depend on an empty pipeline when the link reopens after a flush,
     because a readout clear forwards its zero word like an update.
==== ============================================================================

The models themselves rest on these choices. An update counts as accepted when
it enters the link (message model) or the combine register (pipeline model).
Each model bounds the updates accepted between two clears, which keeps the
state space finite and small. Counts saturate at 2, which is reached by three
updates of one bin.


5. Counterexamples
==================

Each variant below changes one constant of a model, and the variant of
Section 5.4 also allows 6 updates between clears. ``make model`` runs it and
requires its error, so the check is seen to fail on every run. Each case is
also a directed test for the testbench (run ``collide``, ``flush`` or
``bist``). The tables use the pipeline model's bins, where bin ``b`` lies in row
``b / 2``, half ``b % 2`` of the bank, and bin 4 is in another bank.

The bench tests drive the ports alone, so the eviction spacing of Sections 5.1
and 5.2 and the race of Section 5.5 were confirmed with a probe of the cache
in runs outside the bench.
Each test was also run once on a copy of the RTL with the fault of its section
put in by hand, with the results listed below.

======= ============================================== ======================================
Section Fault in the copy of the RTL                   Result of the bench test
======= ============================================== ======================================
5.1     forwarding from c3 and c4 only                 readout wrong after the 3-cycle drain
5.2     forwarding from c3 only                        readout wrong after the 2-cycle drain
5.3     eviction reserve of 3, below the group size    group of hits never merges
5.4     merge gate always open                         the next flush never ends
5.5     a leaving entry still matches                  readout wrong after the sequence
5.6     command sent before the spine is empty         readout lacks the beat
5.7     march started with the pipelines busy          passes (Section 5.7)
5.7     command sent before the spine is empty         bins not zero after BIST
5.8     eviction reserve of 5, one short               ``HITS`` wrong after the reserve walk
======= ============================================== ======================================

5.1 Forwarding window ending at c4
----------------------------------

With ``FORWARD_LAST`` at 4 (``pipeline_window_c4``), operation A (row 0,
half 0, +2 from an entry that took a hit in the cycle of its choice) and
operation C (row 0, half 1, +2 from a retired entry) enter c0 three cycles
apart. The cycles are listed below.

===== ===== ===== ===== ===== ===== ===== ========================================
Cycle c0    c1    c2    c3    c4    c5    Event
===== ===== ===== ===== ===== ===== ===== ========================================
0     A                                   A reads row 0
1           A
2                 A                       A makes {2, 0}
3     C                 A                 row 0 written and read, C gets X
4           C                 A
5                 C                 A     C must take {2, 0} from c5
===== ===== ===== ===== ===== ===== ===== ========================================

A window that ends at c4 uses X and the check stops with ``poison read used``.
The fix is the window of c3 to c5, with which C writes {2, 2}.

The bench test is in run ``collide``. A drain evicts the entries of one bank
one a cycle, retired entries first and then the least recently updated, and
serves two banks side by side. With the caches empty, every slice is given
half 0 of a word, two fillers of other rows of its bank and then half 1. A
second bank of the slice is given a bin that retires after three items of
0x3FFFC, two fillers and a new item of that bin, which takes a second entry. A
flush then sends both halves of the word, and both entries of the one bin,
into their bank's pipeline three cycles apart, and the readout is checked
against the reference model.

5.2 Forwarding window ending at c3
----------------------------------

With ``FORWARD_LAST`` at 3 (``pipeline_window_c3``), A (row 0, half 0, +2)
enters c0 in cycle 0 and C (row 0, half 1, +2) in cycle 2. C's read at the end
of cycle 2 precedes A's write at the end of cycle 3 and returns the old word
{0, 0}. In cycle 4 A is in c4, outside the window, and C's whole word becomes
{0, 2}, without A's add. C writes only half 1, but a later operation of row 0
that takes C's word writes half 0 back without A's add, and an operation on A's
own bin at this distance overwrites it at once. The check stops with
``stale word used``. The fix is the same window. The bench test is that of
Section 5.1 with one filler in each bank, in the same run, so the operations
enter the pipeline two cycles apart.

5.3 Reserve below the group size
--------------------------------

With ``RESERVE`` at 1 (``pipeline_reserve_1``), the cycles below lead to a
stop.

=========== ============================ ====================================
Cycle       Combine register             Cache at the start of the cycle
=========== ============================ ====================================
0           {0, 1} loaded                5 free
1           {0, 1} merges, {2, 3} loaded 5 free
2           {2, 3} merges, {0} loaded    3 free, not below 1 + 2
3 and on    {0} waits                    1 free, none leaving, not below 1
=========== ============================ ====================================

The group of one hit waits for two free entries, and no victim is chosen
because one free entry is not below the reserve. Rumur reports ``deadlock``. The fix is
a reserve of at least the group size, and Section 5.8 raises the bound by two
(D2). The bench test, in run
``collide``, sends six groups of four new bins of bank 0 to every slice after
a flush and reads ``EVICTIONS`` until it stops changing. The entries of one
bank leave one a cycle, so the free count stops at the reserve exactly. The
test then repeats the last group, four hits in every slice, and sends a group
of four new bins. Thirty cycles after each group, ``HITS`` and then ``MISSES``
must have grown by exactly 16, so both groups merged and were counted.

5.4 Free-entry test before the merge stage
------------------------------------------

With ``TEST_AT_COMBINE`` set and 6 updates allowed
(``pipeline_test_at_combine``), a group is loaded into the combine register
only when the registered count shows two free entries, and merges in the next
cycle without a test. With 5 updates the evictions keep up and no count is
lost. The cycles are listed below.

===== ============================ ====================================
Cycle Combine register             Cache at the start of the cycle
===== ============================ ====================================
0     {0, 1} loaded                5 free
1     {0, 1} merges, {2, 3} loaded 5 free, test passes
2     {2, 3} merges, {0, 4} loaded 3 free, test passes, bin 0 chosen
3     {0, 4} merges                1 free, bin 0 leaving
===== ============================ ====================================

The item of bin 0 no longer matches the leaving entry and takes the only free
one, and the item of bin 4 finds none. The check stops with ``count lost, no
free entry``. The fix is the test at the
merge stage (D1). The bench test, in run ``collide``, sends two groups of four
new bins of bank 0 to every slice after a flush. ``MISSES`` and ``EVICTIONS``
then show that every cache holds exactly eight entries. Five groups follow
back to back, the first two and the last two of new bins of bank 0, and the
readout of the flush after them is checked against the reference model.

5.5 Hit on a leaving entry
--------------------------

With ``LEAVER_MATCHES`` set (``pipeline_leaver_matches``), an entry still
matches in the cycle in which it leaves. The cycles are listed below.

===== ============================ ============================================
Cycle Combine register             Cache at the start of the cycle
===== ============================ ============================================
0     {0, 1} loaded                5 free
1     {0, 1} merges, {1, 2} loaded 5 free
2     {1, 2} merges, {0} loaded    3 free, below 4 + 2, bin 0 chosen
3     {0} merges                   2 free, bin 0 leaves with its sum of 1
===== ============================ ============================================

The add of cycle 3 lands in the leaving entry and is freed with it. The check
stops with ``invariant "counts match" failed``. The fix is D4, with which the
item takes a new entry. The bench test is the third of the five groups of
Section 5.4, which repeats the bins of the second group at the same lanes. It
waits for free entries while the entries of bank 0 leave one a cycle in age
order, and that order makes it merge in the cycle in which the entry of its
first bin leaves. The probe showed the merge in that cycle in every slice for
both seeds of the run. No port shows the cycle, so the test is best effort,
and a change of the victim order or of the merge gate can move the race.

5.6 Command ahead of a group
----------------------------

With ``MARKER_IN_BAND`` cleared (``messages_command_out_of_band``), the flush
command travels apart from the update link. The spine accepts a group of bins
0 and 2 and then acknowledges a flush. The command reaches the slice first, the
slice starts its drain, and the group arrives after it. The check stops with
``group arrives outside normal operation``, or with ``drained count wrong``
when the readout starts first. In the RTL the group would merge
after the drain and miss the readout. The fix is D10. The bench test is in run
``flush``, for both seeds. After an idle flush, the only beat before the next
flush, one new bin for every slice, is accepted in its acknowledge cycle. The
only beat before the flush after that, two bins of one bank for every slice,
is accepted in the cycle before the acknowledge. Every update accepted up to
the acknowledge must be in the readout.

5.7 Collars switched before the pipelines drain
-----------------------------------------------

With ``BIST_WAITS_PIPE`` cleared (``messages_bist_early``), the collars switch
as soon as the cache is empty. The spine accepts a group of bins 0 and 1 and
acknowledges a BIST start. The slice merges the group, takes the command and
evicts both entries into the pipeline of bank 0. The collars switch with both
operations still in that pipeline, and the march ends before they write. The
bins are then not zero after BIST, or an operation reaches a macro held by its
collar. The check stops with ``invariant "counts match" failed`` or with a
functional read or write during BIST. The fix is D11. The bench test is in run
``bist``. The only beat since the last flush, both bins of one word for every
slice, is accepted in the cycle before the acknowledge of a BIST start, and a
flush after the BIST reads every bin out, which must be zero. The same is done
before it with one new bin for every slice in the acknowledge cycle.

The fault of this section cannot be seen at the ports of the RTL. The collars
take the macros away from the pipelines, so late operations neither read nor
write a macro, and the first march element writes every word. A march started
with the pipelines busy therefore still leaves every bin zero and passes the
test. The test fails when the command overtakes its group, as in Section 5.6.


5.8 Reserve one short
---------------------

With ``RESERVE`` at 3 (``pipeline_reserve_3``), the group size plus one, the
cycles below lead to a pause in the evictions.

===== ============================ ============================================
Cycle Combine register             Cache at the start of the cycle
===== ============================ ============================================
0     {0, 4} loaded                5 free
1     {0, 4} merges, {1, 2} loaded 5 free, not below 3 + 2
2     {1, 2} merges, {0} loaded    3 free, below 3 + 2, bins 0 and 4 chosen
3     {0} waits                    1 free and 2 leaving, not below 3
===== ============================ ============================================

In cycle 3 the group waits for two free entries. Bins 1 and 2 are resident, but
the free entry and the two leaving ones reach the reserve, so no victim is
chosen behind bins 0 and 4. The check stops with ``eviction stream broken
while a group waits``. The group merges in cycle 4, and the next victim leaves
a cycle later than with a reserve of 4, which chooses bin 1 in cycle 3. The
fix is a reserve of at least the group size plus two (D2).

The bench test is the reserve walk in run ``collide``, whose cache model keeps
the reserve of 6 and predicts ``HITS``, ``MISSES`` and ``EVICTIONS`` exactly.
The bench of commit 70d2d02 (Verilator 5.046) was run on a copy of its RTL with
the reserve at 5, the results of which are listed below.

================ ======================================= =====================================
Run              RTL, reserve 6                          copy, reserve 5
================ ======================================= =====================================
``collide``      pass                                    fails, ``HITS`` reads 0x4C, not 0x48
``random``       7.560 updates a cycle                   6.064 updates a cycle
``workload``     16.000 updates a cycle                  16.000 updates a cycle
================ ======================================= =====================================

Each figure is from one run with the default seed. Random bins nearly always
miss, so their rate is set by the evictions, and the pauses of this section
cost a fifth of it. The rate of the hot traffic of run ``workload`` does not
change.


6. Running the models
=====================

``make model`` translates each model and variant with ``rumur --threads 2
--pack-state off --deadlock-detection stuttering`` into ``build/model/``,
compiles it with ``cc -O2 -mcx16 ... -lpthread`` and runs it under ``timeout
300``. Rumur comes from Debian's package ``rumur``. A model
passes with ``No error found``, which requires every cover to be reached and the
liveness proof to succeed. A variant passes only when it stops on the error
given in Section 5. A missing tool, a crash or a run longer than five minutes
fails the target. Each run's output stays in ``build/model/NAME.log``, with
the error trace at its end. The fields of empty entries, stages and slots are
undefined in both models, and the pipeline model clears the age bits of a
leaving entry, so that states that differ only in them compare equal.
