==========================
Chindwin-HCU specification
==========================

The histogram and atomic counter unit (HCU) counts atomic adds from the shader
lanes into 4,096 saturating 32-bit bins. It is built in ASAP7 and runs at
850 MHz (period 1.176 ns). The top level ``hcu`` holds a spine of its own logic
and four copies of the hardened partition ``hcu_slice``. The spine registers the
lanes, hashes every bin to a slice and sends each slice up to four updates a
cycle through a 16-to-4 crossbar. A slice combines the updates of one group that
name the same bin, merges them into a coalescing cache of partial sums, and adds
evicted sums into its four 128x64 SRAMs (``fakeregfile_128x64``) through one
read-modify-write pipeline a bank. The spine also holds the register file, the
readout merge and the two stations of the color bus.

What is seen at the ports and in the registers is specified in the
*Chindwin-HCU interface specification*. Port budgets and constraints are given
in the *Chindwin-HCU port budgets*, and the Murphi models of the cache and its
pipeline in the *Chindwin-HCU Murphi models*. Where a figure depends on
synthesis or placement, the estimate is given with the final figure beside it.
Figures that rest on the SRAM's typical-only timing view are estimates.


1. Partitions and sizes
=======================

The unit is built from the partitions below. Cell counts are standard cells
without fill, decap and taps. The requirements estimate about 23,000 cells a
slice and 15,000 in the spine, 107,000 in all. The slice comes within 7% of its
estimate at the planned cache depth, but the spine synthesizes at 20,816 cells, so its
planned size is derived again from its parts in Sections 1.1 and 1.2. The
plan column is the size against which the placed unit is checked, within 10%.
Final counts are those of the routed databases, as sign-off counts them.

.. include:: tables/plan_partitions.rst

1.1 Spine parts
---------------

The spine's parts at synthesis are listed below, counted with the hierarchy
kept (``scripts/spine_parts.tcl``). The flow synthesizes the spine flat,
which shares some logic between the parts and gives 20,816 cells with the
same 4,465 flops.

.. include:: tables/plan_spine_parts.rst

The crossbar is most of the spine. Each of its 16 group positions (four lanes
for each of four slices) picks one of the 32 lanes held in the two beat
buffers, with a 10-bit local index and a 16-bit increment. That is
16 x 32 x 26 = 13,312 two-input selections, which synthesis maps mostly into
3,473 ``OA222`` and 1,790 ``OA22`` cells. The first estimate of 15,000 cells
counted the spine's flops (Section 9) but not this selection logic.

1.2 Growth to the routed database
---------------------------------

Between synthesis and the routed database each level loses the synthesis
buffers and gains port buffers, repair buffers, its clock tree and hold
padding. The cells of the final databases are listed below by origin
(``scripts/cell_kinds.tcl``), with their growth from synthesis.

.. include:: tables/plan_cell_kinds.rst

The spine's ports take 1,241 buffers. The lane, color and readout buses run
the full height of the 210.6 um column, and repair buffers them along it.
Hold padding sits mostly ahead of the readout buffers, the lane register, the
crossbar and color station A, whose data come from the slices' outputs or
from input ports and whose clocks come later than the free registers'
(Section 8).

The plan takes the spine at its synthesized 20,816 cells with the growth of
44% that the build of commit bdcea17 gave (29,958 cells), about 30,000 cells,
and the slice at the requirements' 23,000, which its final count exceeds by
5.6%. The unit is then 30,000 + 4 x 23,000 = 122,000 cells. The spine's figure is a correction from measured growth and not an
estimate made ahead of the layout.

The cache depth ``CACHE_ENTRIES`` moves the slice size most. It starts at 16
and may be set from 8 to 32. It is set to 16 from the first
synthesis, as the value whose slice comes nearest 23,000 placed cells. The
sustained rate follows the cache depth and is measured again after it is set.


2. Update path
==============

2.1 Spine
---------

The lane inputs are registered at the south edge, and the spine computes the
slice of each lane. The lane register takes the beat of every cycle in which
``lane_ready`` is high and holds it ahead of two beat buffers, each of which
keeps one beat with a mask of the lanes not yet delivered. A beat accepted in
cycle t enters a buffer in the first cycle from t + 1 in which one is empty,
and its lanes can be picked from the next cycle on. In every cycle the
crossbar picks, for each slice, up to four pending lanes of that slice, oldest
beat first and then by lane number, and sends them as one group.
``lane_ready`` is driven from a register. While the link is open,
``lane_ready`` is high in a cycle in which a beat buffer is empty, and in a
cycle in which the lane register is empty and ``lane_ready`` was low in the
cycle before. It is low otherwise.
A register stage sits next to the update pins of each slice, and the crossbar
decision and the slice edge fall in different cycles.

2.2 Credit loop and input queue depth
-------------------------------------

Flow control towards a slice uses credits, and no ready signal crosses the
crossbar in one cycle. A credit stands for one group slot of the slice's input
queue. The queue stores whole groups and is read one group a cycle. A group
with one valid lane uses a whole slot, and credits count groups, not updates.

A credit spent by a crossbar decision returns to the spine along the six
stages below. Each row is one cycle and names the register loaded at its end.

===== ================================================ ===========================
Cycle Work                                             Register loaded
===== ================================================ ===========================
1     crossbar decides to send a group, counter spent  select register
2     group mux                                        spine pin register
3     group crosses the slice edge                     slice port register
4     queue write                                      queue entry
5     queue read                                       slice credit register
6     credit crosses the slice edge                    spine credit register
===== ================================================ ===========================

A decision in cycle 7 can spend the credit straight from the spine credit
register, and the counter adds it at the end of that cycle, so the loop is six
cycles. Without that bypass a credit returned to an empty counter would wait a
cycle, and the loop would be seven. The first estimate of about five cycles did
not count the queue write and the queue read as separate cycles. Six credits
keep a slice fed with one group every cycle. One more group lets the crossbar
keep sending through a cycle in which the merge stage holds the queue
(Section 3.3). A single hold then does not reach the crossbar as a missing
credit. The queue therefore holds 4 x 6 + 4 = 28 updates, which is 7 groups of
four.

The spare credit is spent by the first hold and comes back only in a cycle in
which the crossbar sends that slice nothing. Every later hold in an unbroken run
of groups therefore costs the crossbar one cycle. A beat whose 16 lanes all name
one slice is four groups. While every beat names one slice and that slice gets
a group every cycle, the lane link accepts one beat every four cycles.


3. Slice front
==============

3.1 Combine
-----------

The lanes of a group that name one local index are summed into one item. Four
increments below 2^16 give an item below 2^18, which fits in 18 bits.

3.2 Coalescing cache
--------------------

The cache holds ``CACHE_ENTRIES`` entries, each with a 10-bit tag, a valid bit
and a 20-bit partial sum. The sum is kept in carry-save form (a sum word and a
carry word), and a hit adds one carry-save step. The least-recently-updated
order is kept by an age matrix. The merge loop compares each item with every
entry, selects, adds and writes back in one cycle, so back-to-back hits on one
bin never stall. An item that matches no entry is written to a free entry.

An entry is retired once its carry-save sum shows 2^19 or more (bit 19 of
either word set, or bit 18 of both), which happens at the latest when the sum
reaches 3 x 2^18. It stops matching and waits for eviction with priority, and
a later item of its bin allocates a new entry. A live sum is below 3 x 2^18
and an item below 2^18, so every sum stays below 2^20. The cache holds deltas
only and a hit never reads an SRAM. The race between an eviction in flight and
new hits of its bin is confined to the read-modify-write pipelines
(Section 4).

3.3 Free-entry test
-------------------

A group merges only in a cycle in which at least four entries are free. The test
is made at the merge stage, in the cycle in which the group merges. The entries
that the group ahead allocated in the previous cycle are then already counted.
When the test fails, the combine register and the input queue hold, and no
credit is returned for that cycle. A test made when the group leaves the
queue sees the cache one or two cycles early, and a group could then meet fewer
free entries than it has new items.

3.4 Eviction reserve
--------------------

Evictions take up to two entries a cycle in different banks. Retired entries go
first, then the least recently updated ones. The first victim is the first
entry in that order, and the second is the first entry of another bank. Victims
are chosen one cycle ahead from registered state, and an entry chosen for
eviction stops matching in the cycle in which it leaves.

Victims are chosen in every cycle in which the free entries, counting those
that leave in that cycle, are fewer than the reserve plus the items of the group
that merges in that cycle. Every item of that group counts, hit or miss, which
keeps the tag compare off the path of the choice. The candidates are the valid
entries that are not leaving, in their order before the merge. An entry that
takes a hit in the cycle of its choice leaves in the next cycle with the hit
added.

The reserve is derived from the free-entry test and the choice latency. A merge
needs four free entries. Because a victim is chosen from the state of the cycle
before, the trigger acts one cycle late. In that cycle a group can allocate four
entries while the two evictions return two, a net loss of two. The reserve is
therefore 4 + 2 = 6 entries. A smaller reserve lowers the hot rate, because the
merge stage then holds whenever a group with several misses arrives. Neither
term depends on the cache depth, and the reserve is 6 at every depth in range.

A cache without traffic stops evicting once at least 6 entries are free and
none is leaving. With victims from one bank it stops at exactly 6 free, and
with two victims a cycle at 6 or 7. A single item that merges while exactly 6
entries are free takes a victim even when it hits, and leaves 7 or more free.
The most entries that a quiet cache keeps are listed below.

================= ======= =======================
``CACHE_ENTRIES`` Reserve Most entries resident
================= ======= =======================
8                 6       2
16                6       10
24                6       18
32                6       26
================= ======= =======================

During a flush or a BIST start the slice evicts every entry, two a cycle, until
the front is empty.


4. Read-modify-write pipeline
=============================

Each bank has its own pipeline and takes one operation a cycle. The two
evictions of a cycle go to different banks, and the pipelines never stall the
cache. The stages are listed below. A stage ends at the clock edge that loads
its register.

===== ===================================================================
Stage Work
===== ===================================================================
c0    row on the SRAM read address register, the SRAM reads at the end of c0
c1    read data arrives and is loaded into the read-data register
c2    delta added to the addressed half with saturation at 2^32 - 1,
      whole new word loaded into the write registers
c3    write address, data and mask drive the SRAM, which writes at the end of c3
c4    history, row and word of the write just made
c5    history, row and word one cycle older
===== ===================================================================

The SRAM's data arrive 218 ps after its clock, or 240 ps with the 10% derate.
Of the 1,141 ps left after setup uncertainty, about 0.9 ns remain for the wire
from the macro pins into the bank channel and the setup of the read-data
register. No logic is placed between the macro and that register for this
reason, and the BIST comparator reads the same register (estimate).

4.1 Hazards and forwarding
--------------------------

Hazards are detected on the row, because both bins of a word share it. Every
operation carries the whole new word. In c2 an operation takes, in place of its
SRAM data, the newest word of any older operation on the same row that is in
c3, c4 or c5. The table below gives the case for a younger operation that
follows an older one on the same row by a given number of cycles.

======== ============================================ ==================
Distance What the younger operation's SRAM read sees  Word taken from
======== ============================================ ==================
1        the old word, the write is two edges later   c3
2        the old word, the write is one edge later    c4
3        X, the write falls on the same edge          c5
4        the new word                                 SRAM
======== ============================================ ==================

Forwarding therefore reaches c5 and never further. Two history stages after the
write stage make the pipeline six stages deep. When more than one older
operation matches, the youngest of them wins (c3 before c4 before c5). No
correct result depends on a read and a write of one address on the same edge.
The pipeline is empty after reset, after the readout clear and before BIST. No
word from before a clear can therefore be forwarded. The pipeline model in the
*Chindwin-HCU Murphi models* checks these rules cycle by cycle.


5. Flush and readout
====================

A flush closes the lane link in the cycle after its acknowledge. The spine
delivers its buffered lanes and then sends each slice the flush command, in a
cycle after the last group of the flush. The slice merges every group it holds,
writes every cache entry back and waits for its pipelines to empty. It then
reads its 512 words in increasing local word order, writes each one zero, and
sends it to the spine with a readout credit.

The spine buffers four readout words for each slice and takes beat ``k`` from
the buffer of slice ``s(k)``. Every group of four consecutive beats takes one
word from each slice, and a slice supplies exactly one beat in four. The readout
credit loop crosses the slice edge with a register on each side, like the update
loop, and takes about six cycles. Two credits a slice keep the port at one beat
a cycle, and the four words held leave a margin of two.


6. Memory BIST
==============

6.1 Collar
----------

Every macro has a collar with a 2:1 mux on each input except the clocks. The
select is driven from a register in the slice. The comparator reads the
read-data register of the bank, which the functional path reads too, and adds
no load to the macro's output. A miscompare sets the sticky fail bit of that
macro. The BIST controller of each slice drives its four macros together, and
the 16 macros run at once.

6.2 Start sequence
------------------

A BIST start runs in this order:

#. The lane link closes in the cycle after the acknowledge.
#. The spine delivers its buffered lanes and sends the BIST command.
#. Each slice merges its queued groups, evicts every cache entry and waits for
   its pipelines to empty.
#. The collars switch to BIST, and the march runs.
#. The collars switch back, and the slice reports done with its fail bits.
#. The spine sets the status and the ``BIST_FAIL`` register and reopens the lane
   link.

The drain comes before the collars switch, because an eviction must never reach
a macro held by its collar and the pipelines must be empty before the march.

6.3 March schedule
------------------

The march is March C- with solid backgrounds. Each macro reads at the end of one
cycle and writes at the end of the next. In the four read-write elements every
address is written before the next address is read, and an address takes two
cycles. This keeps a write of address ``a`` and a read of ``a + 1`` off one
edge, where a 0-to-1 coupling fault from row ``a`` into row ``a + 1`` would
escape. The operations of one macro are listed below.

================= ===== ================ ============
Element           Order Operations       Cycles
================= ===== ================ ============
w0                any   128              128
r0, w1            up    256              256
r1, w0            up    256              256
r0, w1            down  256              256
r1, w0            down  256              256
r0                any   128              128
total                   1,280            1,280
================= ===== ================ ============

The register stages of the collar drive and the drain of the last compare
bring the march to about 1,290 cycles. The drain of an idle unit and the
command and done paths add a few more. ``D - A`` of the *Chindwin-HCU
interface specification*, Section 6, is about 1,300 cycles against the limit
of 3,000. The testbench's ``bist`` run measures 1,294 cycles on the RTL. The final element
leaves every word zero, and the cache was emptied before the march. Every bin
therefore reads zero after BIST.


7. Reset
========

7.1 Scheme
----------

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer in the spine, which is bypassed when ``test_mode`` is high. The
synchronized reset passes through register stages to the spine and to the reset
register of each slice, where it is a synchronous reset. The synchronizer flops
are the only flops off the scan chains. The minimum low time of 8 cycles covers
the distribution stages and one edge at every flop.

``lane_ready``, ``rdo_valid`` and ``reg_ack`` must be low in every cycle in
which ``rst_n`` is low. They are gated with the synchronizer output, which falls
with ``rst_n``, because the distributed reset reaches their registers only some
cycles later. The color stations have no reset.

7.2 Clear after reset
---------------------

After every reset each slice writes zero to all 128 rows of its four macros,
one row a cycle in each bank. The clear is the first element (w0) of the march,
run by the BIST controller through the collars while the pipelines are empty.
The slice then reports done once. The spine holds ``lane_ready`` low
and takes no register request until all four slices have reported. The clear
takes 128 cycles plus the reset and done paths, about 135 cycles against the
200 cycles of the *Chindwin-HCU interface specification*, Section 7. The macros
hold no defined value after power-up, and after a reset in mid-traffic they hold
part of the counts. The clear therefore runs after every reset.

7.3 Reset constraint
--------------------

In modes ``func`` and ``bist``, ``rst_n`` is an asynchronous input bounded by a
``set_max_delay -ignore_clock_latency`` of one period (1.176 ns) with
``set_false_path -hold``. Only the assertion needs a bound, because the release
is synchronized inside the unit. In mode ``shift`` the bypass makes ``rst_n`` a
synchronous input with an input delay. The paths covered and the delays are
given in the *Chindwin-HCU port budgets*, Section 2.3.


8. Clocks and modes
===================

``clk`` is the unit's only clock. It enters on the west edge on the centre line,
runs in the plain channel between the north and south slices to the spine, and
drives the spine's registers and the ``clk`` pin of each slice at mid-height of
its spine edge. Each slice builds its own tree from that pin. Closure is judged
on flat timing of the assembled unit with the parasitics of both levels. Flat
timing stops unless every driver with a load is annotated at both levels, and
it gives the SRAM's cells the derate of 10% that the slice's own SDC gives
them, since the macro has a typical view only.

Clock gates are ``ICGx*`` cells behind a wrapper. Their test enable is
``scan_en | test_mode``, which lets every flop shift. The 288 data bits of each
color station are gated by its valid bit.

The SRAMs' clock pins (``rclk`` and ``wclk``, 25 fF each) are left off the
slice's net while its tree is built, since the tree builder would give them a
macro tree of their own, clocked well before the registers. Each macro then
gets a ``BUFx12`` of its own beside its pins, fed from the tree level that
brings the macro's clock pins nearest to the mean of the slice's registers.
Fed from the input of the nearest leaf buffer, as in release 1.0, the buffer's
own delay into 50 fF put the SRAM clock pins 30 to 55 ps after the registers'
mean at SS, the latest pins of the unit. One level up, they lie within 5 ps
of it on the tree stage's estimate. The search stops at a clock gate, so a
macro stays on its own branch. The routed figures are measured on every
release build.

8.1 Top clock tree
------------------

The top's tree is laid out from the floorplan. The west edge holds the
``clk`` pin at mid-height, where the plain channel between the west slices
has no rows, so the port's wire runs 96 um to a root buffer (``BUFx16f``) at
the west end of the spine's row at that height. The root drives two
branches:

* the spine's own tree, built by the tree builder over the spine's registers
  and its 21 clock gates, and
* the slice trunk, a ``BUFx16f`` at the centre of the four slices' ``clk``
  pins, which drives one ``BUFx16f`` level with the north pair of pins and
  one level with the south pair. Each of these reaches its two pins, which
  face the spine from either side, over equal wires.

The slices' clock pins are left off the net while the spine's tree is built,
so the tree builder never balances a slice as one sink. A slice's registers
are counted from its pin by the midpoint of the earliest and latest register
that its timing model gives (``min_clock_tree_path`` and
``max_clock_tree_path``, 157 and 226 ps at SS). Delay buffers (``BUFx12``)
then go ahead of the trunk or ahead of the spine's tree, whichever is early,
until the slices' registers so counted lie within 10 ps of the mean of the
spine's registers at SS.

The registers behind each clock gate aim at the mean of the free registers.
A gate whose registers come late takes its clock from a buffer further up
the tree, and a gate whose registers come early gets ``BUFx4`` delay buffers
ahead of its clock pin. The lane register and the first color station take
their data straight from input ports, so their gates aim 25 ps ahead of the
free registers. That difference serves as the inputs' hold margin, and the
registers that follow them on the lane and color paths absorb it in their
clock-to-output delay. The readout, crossbar and second color station gates
aim at the free mean. The gates are balanced again on the extracted wires of
the routed top.

The aim is for every register of the unit, SRAM clock pins included, to lie
within 100 ps of every other at SS and at FF, and for the registers on port
paths to lie within sign-off's bound of the mean. The spread is measured
over both levels on the final netlists and parasitics by
``scripts/clock_spread.tcl``.

Hold is repaired with the ``HB1xp67`` to ``HB4xp67`` delay cells as well as
buffers. An input pin needs about 35 to 42 ps of hold delay at FF, mostly
the derates on its reference's clock path, which took three ``BUFx2`` cells
where one delay cell serves. The port buffer of every ``color_in_data``,
``lane_bin`` and ``lane_inc`` pin is therefore an ``HB4xp67``, which carries
that delay alone. The 288 color pins each drive only a station A register,
over no logic and with 590 ps of setup budget. The 416 lane pins feed the
lane register, and ``lane_bin`` also feeds the slice hash ahead of it, whose
setup is the top's tightest. The finish stage's setup repair may make a lane
pin's delay cell a buffer where that setup needs it. It counts input setup
from the flat reference plus a guard of 10 ps, because the routes that
follow the reference's measurement move it by several ps.

8.2 Timing modes
----------------

The unit is timed in three modes. Mode ``func`` is operation at 850 MHz, mode
``bist`` is the march at 850 MHz, and mode ``shift`` is scan shift at 100 MHz.
Their case analysis is listed in the *Chindwin-HCU port budgets*, Section 1.
The collar select is held at 0 in ``func`` only. In ``bist`` it is not held, and
both collar inputs and the switching of the select itself are timed at 850 MHz,
from the select register through the muxes to the macro pins.

8.3 Partition timing views
--------------------------

The top is built and timed against the slice's timing models at SS, TT and
FF. Each is written in a session with its own corner alone, from the routed
slice and its extracted parasitics, so that the fast model carries the fast
corner's clock-to-output and hold arcs. The parasitics are read before the
SDC, which picks its port reference from the clock arrivals when it is read.
The model is written without driving cells on its inputs, the clock
included, since the model writer would count a driver's delay into every
arc: with its data inputs driven, the FF model gave hold arcs 2.4 to 5.9 ps
shorter than undriven.

A routed session that judges setup and hold together loads SS and FF and
reads the parasitics of each before the SDC. Its port reference is then the
register nearest the mean arrival at both corners, which can differ from
the one that a single-corner sign-off session picks. The finish stage's hold
margin covers the difference, and a last ECO stage reads hold at FF alone,
as sign-off does, and repairs what is left on the routed database.


9. Scan
=======

Scan uses mux-D flops (``SDFH*``), whose only output is QN. Every flop inverts,
so a chain of odd length delivers its input inverted. Each chain holds at most
400 flops and stays inside one slice or inside the top. The two reset
synchronizer flops are plain flops and on no chain.

The chain count follows the flop count. The estimate for one slice is listed
below, at 16 cache entries.

============================================= ==========
Block                                         Flops
============================================= ==========
port registers, both directions               190
input queue, 7 groups of 108 bits             760
combine register                              120
cache entries, age matrix and victim state    680
eviction outputs                              60
read-modify-write pipelines, four banks       1,610
BIST controller and comparators               60
control, clear and readout queue              300
slice total                                   about 3,800
============================================= ==========

The top holds the lane register (464), the two beat buffers (930), the crossbar
pin registers and credit logic (450), the color stations (578), the readout
buffers and output register (1,100), and the register file, counters, sequencer
and reset stages (300), about 3,800 flops in all.

Eight chains of 400 hold only 3,200 flops, which is below both estimates. Each
partition therefore has 12 chains, for up to 4,800 flops, and the unit has
12 + 4 x 12 = 60 ``scan_in`` and 60 ``scan_out`` pins. Chains are balanced
within a partition. Synthesis gives 3,928 flops a slice and 4,463 in
the top, and the longest chain holds 372 flops (328 in a slice). A partition above 4,800
flops needs more chains, and the scan ports grow with them.

The flow stitches the chains at placement along a snake of horizontal
bands. In the top, where the readout queue's 16 entries and the crossbar's
slots sit on gated branches of their own, neighbouring flops often hang on
different branches, and each such hop needs hold delay in shift. Once the
tree is built, the top's chains are stitched again along the same snake,
ordered by the location of each flop's leaf clock buffer and then by the
flop's own, so that consecutive flops share a leaf wherever the order
allows. The chains keep their ports, their count and their lengths.


10. Floorplan
=============

10.1 Slice outline
------------------

The slice outline is derived from its cell and macro area at 53% utilization.
Utilization is the area of standard cells (taps included, fill and decap
excluded) and macros over the core, on the routed database. The derivation is
listed below.

================================== ============ ========================
Item                               Estimate     Final
================================== ============ ========================
standard cells                     23,000       22,066 placed
cell area at 0.117 um2 a cell      2,700 um2    3,367 um2 placed
SRAM area, 4 x 8.36 x 33.6 um      1,124 um2    1,124 um2
core area at 53% utilization       7,200 um2    9,340 um2
outline, width x height            86 x 84 um   95.04 x 104.76 um
================================== ============ ========================

The scan flops of Section 9 alone take about 1,400 um2 at 0.365 um2 each, so
the cell area exceeds the estimate. The core is sized from the synthesized area
with 15% growth for the clock tree, repair and hold buffers, at 53%
utilization on the routed database, and is 48.6% used after placement.

10.2 Slice placement
--------------------

The four SRAMs stand in a row along the north edge at the east end, the end
away from the spine. Each macro is 8.36 um wide and 33.6 um tall with all its
pins on one long edge on M4. The macros form two facing pairs, the left of each
pair in MY and the right in R0. The pins of a pair face a shared bank channel.
The row takes about 57 x 34 um. Of its width, 33.4 um are macros, and
the rest is the two bank channels, about 11.5 um each. The final channel width
is 10.8 um, from trial placement.

A routing corridor of 5.4 um runs between the SRAM row and the slice's north
edge (4.32 um outside the core plus the core margin). The SRAMs block M1 to M4
over their whole height, so without it the nets between a bank channel and the
logic west of the row have only the channel's south mouth. Global routing of the
first placement overflowed 396 times over and beside ``u_bank_0``, and none with
the corridor.

A bank channel holds only the collars, the macro-side registers and the hold
padding of its pair. For two macros that is about 400 flops and 290 muxes, near
190 um2, which fills about half of an 11.5 um channel (estimate). It is a logic
channel, not a plain one. The adders and the forwarding of the pipelines sit in
a band south of the row. The input queue and combine logic sit near the update
pins, the cache between them and the SRAM row, and the readout queue near the
readout pins.

10.3 Spine edge pins
--------------------

Every slice port lies on the spine edge, on M4. The groups are placed from south
to north in the order below, with ``clk`` at mid-height.

============================ ======
Group                        Pins
============================ ======
update link                  109
control, status and reset    16
test                         25
readout link                 66
clock                        1
total                        217
============================ ======

The 217 pins along 84 um would be about 0.39 um apart, eight M4 tracks on
average. The pin placer packs them closer, and on the final slice they lie
between 40.3 and 75.2 um from its south edge.

10.4 Top outline
----------------

The slices abut the spine, the east pair in R0 and the west pair mirrored (MY).
The north and south slices of a side are separated by a plain channel of at most
12 um, and the slices are flush with the die edges. The plan estimated the
spine at about 1,600 um2 of cells in a column 36 um wide. Its width is set by
wiring, because the color bus alone takes half of the M7 tracks across 36 um
(288 wires at 0.064 um). The spine placed at 3,839 um2 of cells, and its column
is 65.2 um wide and about 28% used, which leaves room for the clock tree and
hold repair. With that width and the slices, the die is about 1.2 times as
wide as tall.

The top outline follows from the slice outline. Its width is two slices and the
spine, and its height is two slices and the plain channel. The figures are
listed below.

======================= ========================== ==================
Item                    Estimate                   Final
======================= ========================== ==================
width                   208 um (2 x 86 + 36)       250.1 um
height                  172 um (2 x 84 + 4)        210.6 um
plain channel           4 um                       5.4 um
width over height       1.21                       1.19
======================= ========================== ==================

The top pins are placed by side as listed below. Top pins over a slice use M6
or M7, because the slices block M1 to M5.

====== ====== ==================================================================
Edge   Pins   Placement
====== ====== ==================================================================
south  754    lanes and ``color_in`` on M7 over the spine, about 56 um wide
north  356    ``color_out`` and readout on M7 over the spine
west   199    register port south of the centre line and test north of it, on
              M6, about 61 um in all, with ``clk`` and ``rst_n`` at the centre
====== ====== ==================================================================

South and north pins take every free M7 track over the spine, and west pins
every fourth free M6 track. A track is not free where the top's supply straps
of the same layer run, since a pin under a strap can leave the edge only by a
via at once. The global routes of four top trials led to this placement, as
listed below.

=============================================== =========== ====================
Edge pins                                       Overflow    Where
=============================================== =========== ====================
west under M6 straps, every second M6 track     347         west edge
west off straps, south on M5 and M7 over spine  212         spine, south edge
south on every second M7 track, 112 um wide     405         M6 over the slices,
                                                            south edge
south on every M7 track over the spine          12          spread
=============================================== =========== ====================

The lane and color pins that lay over the slices had to turn onto M6 along the
south edge to reach the spine, where the slices leave only M6 and M7 for the
top. The global placer keeps out of the spine's rows along the south and north
edges over 4.32 um, so that the lane and readout wires can fan out. Color
station A sits in the south third of the spine and station B in the north
third.

10.5 Layers
-----------

A slice routes signals and power on M1 to M5. The top routes signals up to M7
and crosses the slices on M6 and M7 only. M8 and M9 carry power.


11. Power
=========

A slice has M1 rails and straps up to M5. Its M5 straps run over the SRAMs and
connect their M4 supply pins, and they are its supply pins. The top has a mesh
on M8 and M9 at a pitch of 10.8 um, fed over its M9 straps as inside the GPU,
and reaches the slices' M5 pins through M6 and M7 straps. Over the slices the
M6 straps have half the core's pitch, 2.7 um between a rail's straps, because
the static analysis draws each slice's current at its centre row, where each
M5 pin then reaches a via within 2.7 um.

The static IR limit of 3% per rail is shared between the levels because their
drops add. A slice may drop 1% inside itself and the top 2%. Each SRAM counts
1.5 mW, 6 mW a slice and 24 mW for the unit. The workload run gives the
activity for the power and IR analysis.
