======================================
Run record: cache depth from synthesis
======================================

The cache depth ``CACHE_ENTRIES`` was set from the first synthesis of the
slice, as the value whose slice comes nearest 23,000 placed cells. This answers
review row R10, which leaves the cell ceiling at twice the estimate and holds the
size by the cache depth instead.

Method
======

The front of the slice (input queue, combine and cache) was synthesized alone at
8, 16 and 32 entries with Yosys against the ASAP7 SS Liberty, with the adder map
and ABC script of the flow. The whole slice was then synthesized and placed by
the flow (``make slice-place``) at 16 entries. The cell counts of the other
depths are the slice at 16 entries with the front's difference added.

Results
=======

The counts are listed below. Placed cells include taps, placement buffers and
scan flops. Throughput is from the testbench's workload and random runs on the
RTL at each depth.

================= ============= ============== ============== ========= ==========
``CACHE_ENTRIES`` Front cells   Slice cells    Slice cells    Hot rate  Random rate
                  (synthesis)   (synthesis)    (placed)
================= ============= ============== ============== ========= ==========
8                 8,677         about 16,300   not placed     8.75      6.62
16                13,797        21,393         22,164         16.000    7.56
32                28,521        about 36,100   not placed     not run   not run
================= ============= ============== ============== ========= ==========

At 8 entries the merge stage needs four of the eight entries free, so the hot
bins cannot stay resident and the hot rate falls to 8.75 updates a cycle against
16. At 32 entries the slice is about 57% over its estimate, and the free-entry
count missed 1.176 ns by 118 ps in synthesis. Sixteen entries come nearest
23,000 placed cells (22,164, 3.6% under) and meet both throughput goals, so
``CACHE_ENTRIES`` stays at its default of 16.

The spine came out at 20,816 cells in synthesis and 24,768 placed, against an
estimate of 15,000. The 16-to-4 crossbar is most of it (about 14,400 cells in a
plain synthesis of the spine): each of the sixteen group lanes selects from the
32 lanes of the two beat buffers, 26 bits wide. The two-beat window is kept,
because the random rate depends on it. The top's cell ceiling (30,000, with a
synthesis allowance of 1.5 times) still holds. The unit totals about
4 x 22,164 + 24,768 = 113,400 placed cells against the estimate of 107,000.

Not checked
===========

The 8 and 32 entry slices were not placed, and their counts are estimates from
the front alone. The 32 entry rates were not measured.
