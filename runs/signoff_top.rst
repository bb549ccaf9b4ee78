==============================
Run record: sign-off of hcu
==============================

``signoff run signoff/hcu.toml`` ran on the final top of the first full pass
(``7_final.odb`` and ``7_final.gds`` of ``make top``, flow of commit 25f3d1e)
with the signed-off slice as a hardened block. Every function, logic,
placement, routing, DRC, LVS, power and levels check passed, DRC on 115 of the
die's 572 windows. Setup passed at every corner and mode. The open items are
listed below with the command's figures. The record check stays open until the
top passes and its figures are recorded.

=========== ===================================================================
Check       Miss
=========== ===================================================================
slack       hold -32 ps at FF (495 of 9,444 endpoints), -25 ps at TT, -14 ps
            at SS, in every mode, worst ``u_crossbar.slot_pending[0]_reg``
            to ``u_crossbar.slot_slice[17]_reg/SI``
electrical  142 pins over the 0.32 ns slew limit at SS (worst 0.459 ns at
            ``_21386_/C2``), 51 at TT, 47 at FF
clocks      112 ps of clock slew at TT against 60 ps at one register
            (``beat_slice[22]_reg/CLK``)
ir          2.11% on VDD and 2.06% on VSS against the top's share of 2%,
            worst inside ``u_slice_ne`` and ``u_slice_nw``
=========== ===================================================================

The hold misses are the top's own and need the ECO that this pass left out
(runs/top_route.rst). The slew misses have no repair after the tree stage for
the same reason. The IR figure is fed over the top's twelve M9 pin shapes of
each rail, and the worst point lies in the north slices, far from them.

The first full run of the same pass, before the Vt-swap stage kept only changes
of flavour, also failed placement (an overlap), routing and LVS (a short on M1)
and parasitics (a net without wires), all at one buffer that the swap pass had
sized up in place, and listed 27 write data bits of the register port as
unread inputs. Those bits are now listed under ``[[allow]]`` with the
interface specification's rule that ignores them.

The command's lines of the second run were as follows. The rows for drc and
levels were taken out of ``signoff/pending`` after it::

    signoff 1.6d: hcu (block, asap7); logs in build/signoff/hcu
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 58 s
    PASS  placement    4 of 4 items passed, 58 s
    PASS  design       14 of 14 items passed, 74 s
    PASS  structure    7 of 7 items passed, 97 s
    PASS  bench        15 of 15 items passed, 161 s
    PASS  equiv        6 of 6 items passed, 166 s
    PASS  grid         7 of 7 items passed, 179 s
    PASS  macros       7 of 7 items passed, 194 s
    PASS  coverage     3 of 3 items passed, 203 s
    PASS  parasitics   3 of 3 items passed, 245 s
    OPEN  electrical   10 of 19 items passed, 250 s
            fail slew/func/SS: 142 pins over; worst _21386_/C2 0.4594 ns (at most 0.32), _21280_/B1 0.4591 ns (at most 0.32) [open: 142 pins over the 0.32 ns slew limit at SS (worst 0.459 ns); no repair runs after the tree o
            fail slew/func/TT: 51 pins over; worst _21386_/C2 0.4478 ns (at most 0.32), _21280_/B1 0.4474 ns (at most 0.32) [open: 142 pins over the 0.32 ns slew limit at SS (worst 0.459 ns); no repair runs after the tree on
            fail slew/func/FF: 47 pins over; worst _21386_/C2 0.4498 ns (at most 0.32), _21280_/B1 0.4495 ns (at most 0.32) [open: 142 pins over the 0.32 ns slew limit at SS (worst 0.459 ns); no repair runs after the tree on
            fail slew/bist/SS: 142 pins over; worst _21386_/C2 0.4594 ns (at most 0.32), _21280_/B1 0.4591 ns (at most 0.32) [open: 142 pins over the 0.32 ns slew limit at SS (worst 0.459 ns); no repair runs after the tree o
            fail slew/bist/TT: 51 pins over; worst _21386_/C2 0.4478 ns (at most 0.32), _21280_/B1 0.4474 ns (at most 0.32) [open: 142 pins over the 0.32 ns slew limit at SS (worst 0.459 ns); no repair runs after the tree on
            fail slew/bist/FF: 47 pins over; worst _21386_/C2 0.4498 ns (at most 0.32), _21280_/B1 0.4495 ns (at most 0.32) [open: 142 pins over the 0.32 ns slew limit at SS (worst 0.459 ns); no repair runs after the tree on
            fail slew/shift/SS: 142 pins over; worst _21386_/C2 0.4594 ns (at most 0.32), _21280_/B1 0.4591 ns (at most 0.32) [open: 142 pins over the 0.32 ns slew limit at SS (worst 0.459 ns); no repair runs after the tree 
            fail slew/shift/TT: 51 pins over; worst _21386_/C2 0.4478 ns (at most 0.32), _21280_/B1 0.4474 ns (at most 0.32) [open: 142 pins over the 0.32 ns slew limit at SS (worst 0.459 ns); no repair runs after the tree o
            fail slew/shift/FF: 47 pins over; worst _21386_/C2 0.4498 ns (at most 0.32), _21280_/B1 0.4495 ns (at most 0.32) [open: 142 pins over the 0.32 ns slew limit at SS (worst 0.459 ns); no repair runs after the tree o
    OPEN  slack        48 of 57 items passed, 261 s
            fail hold/func/SS: -0.013622 ns (at least 0), beat_inc[93]_reg/QN to u_crossbar.slot_inc[101]_reg/SI; 26 of 9444 endpoints miss, by 0.1693 ns in all [open: hold misses at every corner, -32 ps at FF (495 endpoints
            fail hold/func/TT: -0.025425 ns (at least 0), u_crossbar.slot_pending[0]_reg/QN to u_crossbar.slot_slice[17]_reg/SI; 114 of 9444 endpoints miss, by 0.8184 ns in all [open: hold misses at every corner, -32 ps at F
            fail hold/func/FF: -0.032053 ns (at least 0), u_crossbar.slot_pending[0]_reg/QN to u_crossbar.slot_slice[17]_reg/SI; 495 of 9444 endpoints miss, by 3.214 ns in all [open: hold misses at every corner, -32 ps at FF
            fail hold/bist/SS: -0.013622 ns (at least 0), beat_inc[93]_reg/QN to u_crossbar.slot_inc[101]_reg/SI; 26 of 9444 endpoints miss, by 0.1693 ns in all [open: hold misses at every corner, -32 ps at FF (495 endpoints
            fail hold/bist/TT: -0.025425 ns (at least 0), u_crossbar.slot_pending[0]_reg/QN to u_crossbar.slot_slice[17]_reg/SI; 114 of 9444 endpoints miss, by 0.8184 ns in all [open: hold misses at every corner, -32 ps at F
            fail hold/bist/FF: -0.032053 ns (at least 0), u_crossbar.slot_pending[0]_reg/QN to u_crossbar.slot_slice[17]_reg/SI; 495 of 9444 endpoints miss, by 3.214 ns in all [open: hold misses at every corner, -32 ps at FF
            fail hold/shift/SS: -0.013622 ns (at least 0), beat_inc[93]_reg/QN to u_crossbar.slot_inc[101]_reg/SI; 26 of 9444 endpoints miss, by 0.1693 ns in all [open: hold misses at every corner, -32 ps at FF (495 endpoint
            fail hold/shift/TT: -0.025425 ns (at least 0), u_crossbar.slot_pending[0]_reg/QN to u_crossbar.slot_slice[17]_reg/SI; 114 of 9444 endpoints miss, by 0.8184 ns in all [open: hold misses at every corner, -32 ps at 
            fail hold/shift/FF: -0.032053 ns (at least 0), u_crossbar.slot_pending[0]_reg/QN to u_crossbar.slot_slice[17]_reg/SI; 495 of 9444 endpoints miss, by 3.214 ns in all [open: hold misses at every corner, -32 ps at F
    PASS  corners      14 of 14 items passed, 262 s
    PASS  crossings    6 of 6 items passed, 264 s
    PASS  gatesim      24 of 24 items passed, 372 s
    PASS  rtl          6 of 6 items passed, 400 s
    PASS  power        3 of 3 items passed, 701 s
    PASS  routing      6 of 6 items passed, 726 s
    PASS  mutants      2 of 2 items passed, 887 s
    OPEN  ir           0 of 2 items passed, 895 s
            fail drop/VDD: 2.1104 % (at most 2), 14.8 mV at u_slice_ne (209.256, 162.54) [open: static drop 2.11% on VDD and 2.06% on VSS against the top share of 2%, worst inside u_slice_ne and u_slice_nw, fed over the M9 p
            fail drop/VSS: 2.0557 % (at most 2), 14.4 mV at u_slice_nw (48.84, 162.54) [open: static drop 2.11% on VDD and 2.06% on VSS against the top share of 2%, worst inside u_slice_ne and u_slice_nw, fed over the M9 pin
    PASS  exceptions   3 of 3 items passed, 908 s
    OPEN  clocks       12 of 15 items passed, 908 s
            fail slew/func/TT: 111.94 ps (at most 60), beat_slice[22]_reg/CLK; 1 of 4465 pins over [open: clock slew 112 ps against 60 ps at TT at one register (beat_slice[22]_reg/CLK)]
            fail slew/bist/TT: 111.94 ps (at most 60), beat_slice[22]_reg/CLK; 1 of 4465 pins over [open: clock slew 112 ps against 60 ps at TT at one register (beat_slice[22]_reg/CLK)]
            fail slew/shift/TT: 111.94 ps (at most 60), beat_slice[22]_reg/CLK; 1 of 4465 pins over [open: clock slew 112 ps against 60 ps at TT at one register (beat_slice[22]_reg/CLK)]
    PASS  constrained  26 of 26 items passed, 909 s
    PASS  sdc          29 of 29 items passed, 925 s
    PASS  lvs          7 of 7 items passed, 1041 s
    FAIL  drc          3 of 4 items passed, 1980 s
            fail pending/*: nothing fails under the pending row hcu:drc: remove the row
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/*: nothing fails under the pending row hcu:levels: remove the row
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    OPEN  record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for hcu: run once with --record, and commit it [open: the top is not signed off, so runs/signoff.csv holds only the slice]
    SIGNOFF FAIL hcu (not signed off): 23 passed; failed: drc, levels; open: ir, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults


Second pass
===========

``signoff run signoff/hcu.toml`` ran again on the top of the second pass
(``7_final.odb`` and ``7_final.gds`` of ``make top``, flow of commit 928221d),
with its new grid, tree and route and without a finish ECO. It ended SIGNOFF
OPEN with 26 checks passed. DRC (the deck on 115 of the die's 572 windows), LVS,
IR, clock slew and setup in every mode (+6.6 ps at SS) now pass, and every
miss is listed in ``signoff/pending``.

=========== =================================================================
Check       Miss
=========== =================================================================
slack       hold -50 ps at FF (355 of 9,444 endpoints), -45 ps at TT, -36 ps
            at SS, worst ``u_crossbar.slot_rank[24]_reg`` to
            ``u_crossbar.slot_slice[11]_reg/SI`` at FF
electrical  132 pins over the 0.32 ns slew limit at SS (worst 0.477 ns at
            ``_25773_/C2``), 73 at TT, 57 at FF
clocks      port skew 61.4 ps against 58.8 ps at SS: 23 of 1,179 port
            registers, worst ``beat_slice[29]_reg`` at 614 ps against a mean
            of 552 ps
record      no row for the top in ``runs/signoff.csv``
=========== =================================================================

Against the first pass, the IR drop fell from 2.11% to 1.68% and the clock
slew miss at ``beat_slice[22]_reg`` is gone, since no register of the new tree
hangs on a branch net. Hold is 18 ps worse at FF and the lane registers now
break the port-skew bound, both because their clock comes later on the routed
top than on the tree stage's estimate (runs/top_route.rst). The command's
lines were as follows::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 60 s
    PASS  placement    4 of 4 items passed, 88 s
    PASS  structure    7 of 7 items passed, 94 s
    PASS  design       14 of 14 items passed, 108 s
    PASS  equiv        6 of 6 items passed, 161 s
    PASS  bench        15 of 15 items passed, 164 s
    PASS  grid         7 of 7 items passed, 175 s
    PASS  macros       7 of 7 items passed, 197 s
    PASS  coverage     3 of 3 items passed, 198 s
    PASS  parasitics   3 of 3 items passed, 235 s
    OPEN  electrical   10 of 19 items passed, 238 s
    OPEN  slack        48 of 57 items passed, 243 s
    PASS  corners      14 of 14 items passed, 244 s
    PASS  crossings    6 of 6 items passed, 250 s
    PASS  rtl          6 of 6 items passed, 383 s
    PASS  gatesim      24 of 24 items passed, 485 s
    PASS  routing      6 of 6 items passed, 690 s
    PASS  power        3 of 3 items passed, 785 s
    PASS  exceptions   3 of 3 items passed, 823 s
    OPEN  clocks       13 of 15 items passed, 824 s
    PASS  constrained  26 of 26 items passed, 824 s
    PASS  mutants      2 of 2 items passed, 840 s
    PASS  sdc          29 of 29 items passed, 848 s
    PASS  lvs          7 of 7 items passed, 979 s
    PASS  ir           2 of 2 items passed, 1092 s
    PASS  drc          3 of 3 items passed, 1949 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN hcu (not signed off): 26 passed; open: slack, clocks, electrical, record


Third pass
==========

The third pass keeps the second pass's placement, tree and route and
changes the finish and Vt-swap stages (runs/top_route.rst). Each run below
is ``signoff run signoff/hcu.toml -j 8`` (``-j 6`` for 3c) on ``make top``
at 8 threads, built from an empty build folder.

=========== ========== ============================================== ==========================================
Run         Flow       Passed                                         Failed
=========== ========== ============================================== ==========================================
3a          8b2bd47    26, DRC, LVS and IR among them; port skew      removal of ``rst_n`` in shift at FF
                       45.7 ps against 58.8 ps                        (-4.0 ps); slew at 86 pins at SS (worst
                                                                      0.440 ns)
3b          118b9f4    28; setup +5.9 ps at SS, hold +3.2 ps at FF    removal of ``rst_n`` in shift at FF
                       in func                                        (-5.3 ps, both synchronizer registers);
                                                                      slew at one pin at SS, the split buffer
                                                                      on ``test_mode`` (0.3285 ns)
3c          a9dfa62    29; removal and slew now pass                  hold -1.5 ps at FF in every mode, one
                                                                      endpoint, ``lane_bin[49]`` to
                                                                      ``beat_slice[8]_reg/D``
3d          bdcea17    all 29 that apply; setup +5.0 ps at SS, hold   none: SIGNOFF PASS
                       +2.9 ps at FF; run with ``--record``
=========== ========== ============================================== ==========================================

In 3c the removal check read -3.3 ps in its own session (``removal.tcl``)
and got one BUFx2 in RVT ahead of the synchronizer's reset pins. The hold
miss of 3c is an input path that the Vt-swap stage's two-corner session
read at +3.5 ps, over its margin of 3 ps: the SDC takes the port reference
from the register nearest the mean clock arrival of the corners loaded, and
sign-off loads one corner at a time. The margin went to 8 ps for the last
run, which swapped 596 cells to RVT.

The last run's lines were as follows (``signoff run signoff/hcu.toml --record
-j 8``)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 25 s
    PASS  placement    4 of 4 items passed, 29 s
    PASS  structure    7 of 7 items passed, 37 s
    PASS  design       14 of 14 items passed, 55 s
    PASS  equiv        6 of 6 items passed, 97 s
    PASS  grid         7 of 7 items passed, 119 s
    PASS  parasitics   3 of 3 items passed, 240 s
    PASS  crossings    6 of 6 items passed, 241 s
    PASS  electrical   19 of 19 items passed, 242 s
    PASS  slack        57 of 57 items passed, 243 s
    PASS  corners      14 of 14 items passed, 243 s
    PASS  coverage     3 of 3 items passed, 250 s
    PASS  macros       7 of 7 items passed, 302 s
    PASS  routing      6 of 6 items passed, 328 s
    PASS  bench        15 of 15 items passed, 330 s
    PASS  lvs          7 of 7 items passed, 386 s
    PASS  gatesim      24 of 24 items passed, 404 s
    PASS  exceptions   3 of 3 items passed, 486 s
    PASS  constrained  26 of 26 items passed, 486 s
    PASS  clocks       15 of 15 items passed, 486 s
    PASS  sdc          29 of 29 items passed, 487 s
    PASS  power        3 of 3 items passed, 512 s
    PASS  rtl          6 of 6 items passed, 527 s
    PASS  ir           2 of 2 items passed, 623 s
    PASS  mutants      2 of 2 items passed, 1177 s
    PASS  drc          3 of 3 items passed, 1257 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hcu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record


Fourth pass: balanced tree on the 53% slice
===========================================

``signoff run signoff/hcu.toml -j 8`` on the top of the flow of commit
a705354, before its routed ECO stage::

    FAIL  electrical   16 of 19 items passed
            fail slew/func/SS: 15 pins over; worst place8644/A 0.3843 ns (at most 0.32)
    FAIL  slack        54 of 57 items passed
            fail hold/func/FF: -0.002797 ns (at least 0), color_in_data[39] to color_mid_data[39]_reg/D; 57 of 9444 endpoints miss
    SIGNOFF FAIL hcu (not signed off): 27 passed; failed: slack, electrical, record

DRC, LVS, IR, clocks (port skew among them), crossings, equivalence and the
gate-level simulation pass. Setup is +20.2 ps at SS. The record check fails
because the area and wire figures moved with the new slice.


Fifth pass: sign-off's view in every routed session
====================================================

``signoff run signoff/hcu.toml --record`` on the top of the flow of commit
68f590c (runs/top_route.rst, Section 8), with the slice of commit 98cb850.
An earlier run on the same flow but for the ECO stage's supply connections
failed ``grid`` (623,272 filler and ECO cell supply pins on no net) and
could not count ``ir``; commit 68f590c fixed the stage. The lines of the
passing run::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 28 s
    PASS  placement    4 of 4 items passed, 32 s
    PASS  structure    7 of 7 items passed, 44 s
    PASS  design       14 of 14 items passed, 57 s
    PASS  crossings    6 of 6 items passed, 68 s
    PASS  equiv        6 of 6 items passed, 82 s
    PASS  grid         7 of 7 items passed, 89 s
    PASS  bench        15 of 15 items passed, 116 s
    PASS  macros       7 of 7 items passed, 117 s
    PASS  parasitics   3 of 3 items passed, 145 s
    PASS  electrical   19 of 19 items passed, 146 s
    PASS  slack        57 of 57 items passed, 147 s
    PASS  corners      14 of 14 items passed, 149 s
    PASS  coverage     3 of 3 items passed, 155 s
    PASS  gatesim      24 of 24 items passed, 247 s
    PASS  routing      6 of 6 items passed, 335 s
    PASS  rtl          6 of 6 items passed, 335 s
    PASS  power        3 of 3 items passed, 390 s
    PASS  clocks       15 of 15 items passed, 419 s
    PASS  exceptions   3 of 3 items passed, 420 s
    PASS  constrained  26 of 26 items passed, 420 s
    PASS  sdc          29 of 29 items passed, 427 s
    PASS  lvs          7 of 7 items passed, 477 s
    PASS  mutants      2 of 2 items passed, 514 s
    PASS  ir           2 of 2 items passed, 535 s
    PASS  drc          3 of 3 items passed, 914 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hcu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures: setup +10.0 ps at SS (``lane_bin[41]`` to ``beat_slice[6]_reg``),
hold +7.8 ps at FF in func and bist and +5.8 ps in shift, 28,314 placed
cells, 521,957 um of wire, IR drop 1.53%, port skew 44.9 ps, clock
insertion 440.9 ps at SS, 320.8 ps at TT and 255.0 ps at FF, power
147.7 mW (137.8 mW of it the SRAMs' view). DRC ran on the windows that the
command draws and found no marker outside the rules that stock blocks
break.
