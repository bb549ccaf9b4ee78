==================================
Run record: sign-off of hcu_slice
==================================

``signoff run signoff/hcu_slice.toml --record`` on the final slice
(``7_final.odb`` and ``7_final.gds`` of ``make slice``) passed every check in
func, bist and shift at SS, TT and FF. The run wrote the figures of
``runs/signoff.csv``. The command's summary lines were as follows::

    signoff 1.6d: hcu_slice (block, asap7); logs in build/signoff/hcu_slice
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 54 s
    PASS  grid         7 of 7 items passed, 64 s
    PASS  size         2 of 2 items passed, 66 s
    PASS  structure    6 of 6 items passed, 68 s
    PASS  macros       7 of 7 items passed, 77 s
    PASS  design       14 of 14 items passed, 83 s
    PASS  crossings    4 of 4 items passed, 132 s
    PASS  equiv        6 of 6 items passed, 146 s
    PASS  parasitics   3 of 3 items passed, 153 s
    PASS  electrical   19 of 19 items passed, 155 s
    PASS  slack        54 of 54 items passed, 157 s
    PASS  corners      14 of 14 items passed, 157 s
    PASS  bench        15 of 15 items passed, 166 s
    PASS  coverage     3 of 3 items passed, 179 s
    PASS  lvs          7 of 7 items passed, 291 s
    PASS  routing      6 of 6 items passed, 307 s
    PASS  exceptions   3 of 3 items passed, 334 s
    PASS  constrained  26 of 26 items passed, 335 s
    PASS  clocks       15 of 15 items passed, 335 s
    PASS  sdc          29 of 29 items passed, 336 s
    PASS  rtl          7 of 7 items passed, 506 s
    PASS  gatesim      24 of 24 items passed, 537 s
    PASS  mutants      2 of 2 items passed, 562 s
    PASS  power        3 of 3 items passed, 599 s
    PASS  drc          3 of 3 items passed, 631 s
    PASS  ir           2 of 2 items passed, 688 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hcu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The main figures are listed below.

=============================== ====================
Figure                          Value
=============================== ====================
setup slack, SS (func, bist)    +0.0087 ns
hold slack, FF                  +0.0057 ns
shift setup slack, SS           +5.39 ns
clock latency, SS               0.217 ns
clock skew                      0.038 ns
port skew                       0.008 ns
placed cells                    24,466
utilization                     51.2%
static IR drop                  0.55% (3.9 mV)
power (workload, TT)            34.4 mW
DRC violations                  0 (10,530 markers in rules that stock blocks break)
router violations               0
line and branch coverage        99.3% and 98.4%
=============================== ====================

The first full run, before the Vt swap stage, failed only on setup at SS
(-0.0007 ns at eight endpoints) and on the gate-level BIST fault runs. The SRAM
model matched a fault's instance path by whole names, and the flattened netlist
that sign-off simulates names the macro ``u_u_bank_2.u_macro``. The model now
accepts an underscore before a name. A second run, on a database whose Vt swap
had been made in memory, failed parasitics on two nets that had lost their wires
(``runs/slice_final.rst``).

Not judged by the command, and covered by the project's own checks: the 53%
utilization target (missed, 51.2%), SLVT and hold-buffer shares, chain
lengths, and flat timing with the top.


Rebuilt slice
=============

On a new machine, ``make layout THREADS=8`` rebuilt the slice from an empty
build folder (flow of commit 118b9f4), and ``signoff run
signoff/hcu_slice.toml -j 4`` on it ended as before::

    PASS  record       19 of 19 items passed, 0 s
    figures: ... cell_area_um2=3606.4 ... setup_slack_ns=0.008731 hold_slack_ns=0.005658 ...
    SIGNOFF PASS hcu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its finish, Vt-swap and view stages, run again on the flow of commit
481431e, gave the same database, netlist, Liberty, LEF and GDS.


Views and routed sessions in sign-off's order
=============================================

The slice was finished again on the flow of commit 98cb850, whose finish
and Vt-swap sessions read the parasitics before the SDC and whose timing
views are written without driving cells. The routed ECO stage of
``flow/hcu_slice/eco.tcl`` found no slew or hold miss. ``signoff run
signoff/hcu_slice.toml --record`` ended::

    PASS  goals        1 of 1 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... die_area_um2=9618.1 core_area_um2=9010.7 cell_area_um2=3596.4 wire_length_um=1.6777e+05 power_mw=34.442 period_ns=1.176 setup_slack_ns=0.007924 hold_slack_ns=0.004084 ...
    SIGNOFF PASS hcu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A second build in a fresh clone with an empty build folder (flow of commit
68f590c, whose changes touch only the top's ECO stage) gave the same
netlist and the same FF view, byte for byte.
