============================
Run record: release build
============================

The release is built by ``make signoff THREADS=8`` with a build folder that
starts empty, and judged by ``signoff run --release`` on both levels, which
fails on any open item. Every run here used 8 threads on the 15-core
machine.


1. Repeatability
================

Two earlier builds from an empty folder rebuilt the slice byte for byte but
not the top. The cause is cell mirroring (``optimize_mirroring``) run at the
end of a stage's own session. The same top, from the same placed database,
mirrored 12,136, 12,137 and 12,138 cells at the end of three runs of the tree
stage, and its placement stage mirrored 10,461 cells in two builds and 10,460
in a third. Read from disk, the same databases gave 12,138 cells in each of
ten runs (at one and at eight threads) and 10,460 in each of four. Both
stages now write their legalised database and mirror it in a session of
their own (``flow/scripts/mirror.tcl``, commits 9e22e5e and 605ab17).

The slice came out byte for byte as before under both changes: the same
placed, tree, routed and final databases, netlist and timing views as the
signed-off slice of commit 98cb850.

Two builds of the top then met the same placed and tree databases
(``3_place.odb`` and ``4_cts.odb`` equal to the byte) and the same routed
database. The first of them, on commit 5731d72, stopped in the finish stage:
its timing ECO routes the whole design again from a fresh global route, and
the detailed router stopped in its second iteration with DRT-1231 on
``u_crossbar.slot_inc[37]_reg/SI``. Commit ae4700c answers that: the pin's
cell is shifted by a site and legalised among the locked others, and the
router starts again.

The ECO stage's last fallback also changed. On the earlier build whose ECO
stage had stopped at one short on M3 (``_01010_`` against ``net8999``),
routing every net again from the old guides kept the short. From the same
database, a fresh global route followed by a full detailed route ended with
no marker (a trial at 3 threads in a scratch session, not the flow's 8). The
stage's fallback now routes globally anew (commit 5731d72).


2. Build from an empty folder
=============================

``make signoff THREADS=8`` ran from an empty build folder on commit 605ab17.
Stage times, with a second build sharing the machine for its first hour:

========================== ========== ==========
Stage                      hcu_slice  hcu
========================== ========== ==========
synthesis                  32 s       26 s
floorplan                  10 s       10 s
placement and mirroring    198 s      238 s
tree and mirroring         105 s      330 s
route                      851 s      2,140 s
finish                     1,028 s    stopped twice
ECO                        272 s      not reached
views                      78 s       not reached
========================== ========== ==========

The slice came out byte for byte as the signed-off one. The top's placed,
tree and routed databases equal those of the build of commit 5731d72 to the
byte. Its finish stage met DRT-1231 on the same pin as that build, shifted
the register by a site and routed again from the fresh global route, which
then stalled at 210 markers from its fifth iteration on (53 shorts and 70
end-of-line keep-outs on M2 to M6, most of them between x = 100 and 150 um
and below y = 40 um, where the lane and color pins reach the spine). On the
database that the stage wrote, one round of routing again the 134 nets of
those markers left no marker. Commit a2a70f2 adds up to two such rounds.

The build was then carried on from its finish stage with that commit. The
slice's finish stage was stamped again without running, since the change
acts only on router markers and the slice's finish stage has none. The
top's finish stage ran again the same way to the byte (DRT-1231 on the same
pin, the same shift, 210 markers from the fifth iteration on) and then made
both rounds in its own session. Each round routed 136 nets again, went
from 1,275 markers to 288 and 256, and stalled at the same 210 markers of
the same kinds. The same round in a new session, on the database that the
first stop had written, went from 1,065 markers to 78, 46 and none. A
new session on the database of the second stop, after both rounds, did the
same in one round (134 nets). The
router's state after the stop on DRT-1231 therefore differs from the one
that it builds from a written database, as the placer's did for mirroring,
and the finish stage's route after such a stop belongs in a session of its
own (Section 3), and the build stopped a second time in the finish stage.

``signoff run signoff/hcu_slice.toml`` on this build ended SIGNOFF PASS with
29 checks, the lock check included, at the recorded figures (setup +7.9 ps
at SS, hold +4.1 ps at FF).

CI (``.ci/run`` with an empty ``HOME``, clone of commit a2a70f2) passed 12
of 12 at the second attempt. The first stopped in the mutant check of the
function run, whose bench script the sign-off command could not start
("Text file busy") while the machine carried the top's build.


3. The finish stage's markers in a session of their own
=======================================================

Commit c40cc8e splits the finish stage. ``final.tcl`` writes the ECO's
database (``6_1_eco.odb``) and its counts (``6_1_markers.rpt``) where its
route ends with markers, and ``flow/scripts/markers.tcl``, in a new
session on that database, routes the markers' nets again (up to three
rounds) and ends the stage with fill, files and reports
(``flow/scripts/finish.tcl``). Where the route is clean, ``final.tcl``
ends the stage itself as before. The in-session rounds of commit a2a70f2
are gone.

On the second stop's database of the build above (210 markers), one round
of ``markers.tcl`` routed 134 nets again and went from 1,062 markers to 58,
25 and none, at 6 threads. A build on c40cc8e from an empty folder gave
the slice byte for byte again, up to the date line of its parasitics, and
its slice ``signoff run signoff/hcu_slice.toml --release`` ended SIGNOFF
PASS (29 checks) in 423 s. Its top was stopped in the finish stage once
the next finding was read.


4. Port skew on the repeatable top
==================================

``signoff run signoff/hcu.toml`` on the top carried on from that trial
ended SIGNOFF FAIL on ``clocks`` alone: port skew 62.3 ps at TT and 63.4 ps
at FF in func and bist, against a bound of 58.8 ps, at 28 of 1,179 port
registers. Every other check passed, ``record`` included.

The 28 registers are ``beat_slice`` registers behind the lane intake's
port clock gate, on four leaf buffers at y = 132 to 138 um. Their feeding
buffer, ``clkbuf_2_0_0_u_lane_intake.port_clk`` at (111.9, 52.2) um, also
fed four leaves at the spine's south end. On the routed wires at TT its
north leaves' inputs came 61 ps after its output and its south leaves' 27
to 28 ps after, so their registers reached 416 to 419 ps against the port
registers' mean of 331 ps. The routed database of the route stage showed
the same (433 ps at that leaf before the finish stage), so the cause is the
tree's clustering on the wire estimate, not the finish stage's routing.

Commit 62113fc answers it in the finish stage's clock ECO, which already
balances the gates on the extracted wires: on a net that a clock buffer
drives and that loads only clock buffers, the loads more than 30 ps past
the nearest get a sibling buffer at their centroid, fed from the driver's
input net (``flow/scripts/clock_split.tcl``; 30 ps is half the port skew
bound). On this top it split two nets: the four north leaves above (61.7
to 62.2 ps against 27.2 ps at SS) and one leaf of the first crossbar slot
gate (36.8 against 6.6 ps).

A trial of the finish stage with it, on the same routed database at 6
threads, ended clean: its ECO added 603 hold buffers (969 before the
split), its route stopped on DRT-1231 at the same pin, shifted the cell and
stalled at 102 markers, and ``markers.tcl`` cleared them in one round (67
nets; 915, 57, 29, 9, 9 and no marker). On that top, sign-off passed
``clocks`` (15 of 15) and failed ``routing``, ``lvs`` and ``parasitics``
on one open net, ``net6332``.


5. An open net after the slew ECO
=================================

In the ECO stage's slew step, ``split_slow_nets`` split ``net6332`` on a
single load pin (``insert_buffer`` warned RSZ-0069), and the incremental
route then left the net with neither wire nor guide while the router
reported no violation. Taking one pin off the net and putting it back gave
it no guide either (tried twice in the release build below). Commit 75e3dbe
replaces such a net by a new net of the same name and pins, which the
incremental global route takes, and routes again; the ECO stage stops if a
net stays without wires after two rounds. In the release build the
replaced net was routed and the router ended with no marker.


6. First release build
======================

``make signoff THREADS=8`` started from an empty build folder on commit
62113fc. It stopped once, in the top's ECO stage, on the open net of
Section 5, and ``make signoff THREADS=8`` ran again in the same folder with
the ECO stage's script of commit 75e3dbe. Every stage of that second run
but the ECO stages was up to date by its inputs' hashes; the slice's ECO
stage, which lists ``eco.tcl`` among its inputs, ran again and wrote the
same database to the byte. A single uninterrupted ``make signoff`` on
commit 75e3dbe from an empty folder has not run.

Stage times of the build (the slice's ECO stage and views from the second
run; the top's finish stage while a trial shared the machine):

========================== ========== ==========
Stage                      hcu_slice  hcu
========================== ========== ==========
synthesis                  23 s       21 s
floorplan                  8 s        7 s
placement and mirroring    108 s      136 s
tree and mirroring         73 s       219 s
route                      539 s      1,402 s
finish                     659 s      3,304 s
ECO                        194 s      1,176 s
GDS and views              61 s       98 s
========================== ========== ==========

The slice is byte for byte the signed-off slice (every database, netlist
and view). The top's routed database equals that of the trials of Sections
3 and 4 to the byte, and its final DEF that of the trial of Section 4.

Sign-off steps of ``make signoff`` (``build/signoff.summary``; a first
try of them was killed by the kernel when three sign-off runs of the top
shared the machine's 47 GB with the build's own, and they ran again in a
third ``make signoff`` with nothing to rebuild):

============================ ======== =====================================
Step                         Result   Figures
============================ ======== =====================================
signoff-slice                pass     SIGNOFF PASS, 29 checks, at the
                                      recorded figures
signoff-top                  pass     SIGNOFF PASS, 30 checks: setup +10.0
                                      ps at SS (``lane_bin[155]`` to
                                      ``beat_slice[24]_reg/D``), hold +3.1
                                      ps at FF in func and shift, removal
                                      +0.8 ps in shift at FF, port skew
                                      42.3, 29.3 and 22.0 ps at SS, TT and
                                      FF, IR drop 1.53% (VDD)
flat-timing                  **FAIL** setup -6.8 ps at SS in func and bist,
                                      3 endpoints; hold +3.1 ps at FF,
                                      shift +4.1 ps of hold at FF
flat-timing-bad              pass
scan-sim-unit, scan-sim-bad  pass
reset-sim, reset-sim-bad     pass
targets, targets-bad         pass     11 of 11; top hold buffers 2,438
                                      (5.90% of cell area); unit 125,058
                                      placed cells
============================ ======== =====================================

``make signoff`` therefore exits 1. The three flat setup misses are the
top's own limiting paths, from ``lane_bin`` inputs through three XNOR
stages to ``beat_slice`` registers (-6.8, -5.0 and -4.2 ps). Those
registers are the far loads that the clock split of Section 4 moved about
45 ps earlier; the top's sign-off, on its own port reference, leaves them
+10.0 ps, and flat timing, whose reference is the mean over every
register of the unit (the slices' registers come 15 to 29 ps after the
top's at SS), takes 16.8 ps more from them. The split fixed port skew with
far more than the 4 ps that it lacked. The next run should bring the far
loads only to the branch's aim (a sibling on the same net, or a delay on
the new buffer), and let the finish ECO's setup repair see the flat
reference on input paths as its hold repair does. Neither is tried here.

``signoff run signoff/hcu_slice.toml --release`` on this build ended
SIGNOFF PASS (29 checks) in 613 s while the top's sign-off shared the
machine. ``signoff run signoff/hcu.toml --record`` renewed
``runs/signoff.csv`` for the top (SIGNOFF PASS in 1,085 s; cell area 4,214.1 um2, wire length 518,320 um, power 147.63 mW, hold slack 0.8 ps, the removal check of shift at FF). The top's release run was
not made: it would be judged on a build whose flat timing fails.

The BIST, reset and hand-off runs on final netlists (runs/bist.rst,
runs/reset_sim.rst, runs/handoff.rst) stand on the netlists of commit
68f590c; they were not run again on this build.


7. The flat reference in the finish sessions
============================================

The three misses of Section 6 come from the port reference. Flat timing
took ``u_slice_ne/u_pipe_0.valid_c4_reg/CLK`` at 497.5 ps (late arrival at
SS) as the unit's reference, and the top's sign-off took
``u_readout_merge.g_queue[0].entry_data[142]_reg/CLK`` at 480.7 ps: 16.8 ps
apart. The finish stage repaired setup at the top's own reference with a
5 ps margin, so its repair saw ``lane_bin[155]`` to
``beat_slice[24]_reg/D`` at +8.8 ps and left it. On that path the port
stem carries two ``HB4xp67`` hold cells (one from the tree stage, one from
the finish stage), 223 ps at SS; the path's worst hold endpoint,
``beat_index[129]_reg`` on a near leaf of the same port clock, met hold by
37.6 ps at FF.

Commit 2bbd035 gives the SDC's flow mode a level's offset of the flat
reference from its own at SS and at FF (``flat_reference_offset_ps``), and
moves the budgets on the sides that the offset makes harder: a later flat
reference takes it from input setup and output hold. The top's finish
settings give 16.8 ps at SS, the figure measured above, and 0 at FF, where
the flat hold slack equalled the top's (+3.1 ps). Only the finish and
Vt-swap sessions read the flow's mode with it; sign-off's modes and the ECO
stage, which reads func, are unchanged. A session on the first release
build's top read ``lane_bin[155]`` at -8.0 ps in the flow's mode with the
offset and +8.8 ps in func.

The offset is a figure measured on one build, not computed by the flow. A
first attempt computed it from the mean clock arrival of the top's
registers and of each slice's registers (from the slice's own session,
counted from its clock pin) and gave 7.6 ps at SS: the slice's own session
drives its clock port with no slew, and the reference is one register
nearest the mean, not the mean, so the estimate missed the flat reference
by 9 ps and was dropped.

A trial on the first release build's routed top (the same routed database
to the byte) ran the finish, ECO and view stages of commit 2bbd035, the
top's sign-off and ``make flat-timing``:

================================ ============== ==============
Figure                           62113fc        2bbd035
================================ ============== ==============
finish: setup at SS, func        +8 ps          +23 ps
finish: hold buffers added       603            603
Vt swaps                         (not read)     413
top sign-off: setup at SS        +10.0 ps       +24.0 ps
top sign-off: hold at FF         +3.1 ps        +3.5 ps
top sign-off: port skew at SS    42.3 ps        42.6 ps
flat: setup at SS, func and bist -6.8 ps        +7.9 ps
flat: hold at FF, func and bist  +3.1 ps        +3.5 ps
================================ ============== ==============

The finish stage's setup repair found no endpoint under its margin in
either build; the difference is in its hold repair, which keeps setup at
the flow's mode. On ``lane_bin[155]`` it put its ``HB4xp67`` on the
branch to ``beat_index[129]_reg`` instead of the port stem, so the path to
``beat_slice[24]_reg/D`` meets setup by 130.6 ps in func at SS, and
``beat_index[129]_reg`` holds by 36.5 ps at FF (a session on the trial's
final database). ``lane_bin[186]`` went the same way. Flat timing's worst
setup path is now ``lane_bin[40]`` to ``beat_slice[7]_reg`` at +7.9 ps.


8. Release build
================

``make signoff THREADS=8`` ran once, uninterrupted, from an empty build
folder on commit 2bbd035 (worktree of that commit, ``build/`` a link to an
empty folder) and exited 0 after 10,021 s. The layout of both levels was
done after 7,811 s. The trial of Section 7, its sign-off and release runs
and the netlist simulations of Section 9 shared the machine until the end
of the top's sign-off step.

========================== ========== ==========
Stage                      hcu_slice  hcu
========================== ========== ==========
synthesis                  16 s       25 s
floorplan                  7 s        9 s
placement and mirroring    105 s      174 s
tree and mirroring         99 s       246 s
route                      574 s      1,579 s
finish                     783 s      2,891 s
ECO                        218 s      876 s
GDS and views              82 s       115 s
========================== ========== ==========

The slice's netlist and routed database are those of the first release
build to the byte, and the top's routed database too
(``5_route.odb``, md5 6ee4468200e452cb). The top's finish and final
netlists equal those of the trial of Section 7 to the byte.

Sign-off steps (``build/signoff.summary``); times are from the steps' logs:

============================ ======== ======= ===================================
Step                         Result   Time    Figures
============================ ======== ======= ===================================
signoff-slice                pass     609 s   SIGNOFF PASS, 29 checks: setup
                                              +7.9 ps at SS, hold +4.1 ps at FF
signoff-top                  pass     1,094 s SIGNOFF PASS, 30 checks: setup
                                              +24.0 ps at SS (``lane_bin[40]``
                                              to ``beat_slice[7]_reg/D``), hold
                                              +3.5 ps at FF, removal +2.3 ps in
                                              shift at FF, port skew 42.6, 29.5
                                              and 22.2 ps at SS, TT and FF, IR
                                              drop 1.53% (VDD)
flat-timing                  pass     195 s   setup +7.9 ps at SS, hold +3.5 ps
                                              at FF; shift hold +4.1 ps at FF
flat-timing-bad              pass     96 s
scan-sim-unit, scan-sim-bad  pass     147 s   all 60 chains shift
reset-sim, reset-sim-bad     pass     16 s
targets, targets-bad         pass     53 s    11 of 11; top hold buffers 2,438
                                              (5.90% of cell area); unit
                                              125,057 placed cells
============================ ======== ======= ===================================

``make signoff`` exited 0. The slice's and the top's sign-off exports
(netlists, parasitics) equal those of the trial of Section 7 to the byte,
the SPEF files but for their ``*DATE`` line.


9. Release runs
===============

On the release build, in its worktree, after ``make signoff``:

================================================= ============= ======
Run                                               Verdict       Time
================================================= ============= ======
``signoff run signoff/hcu.toml --record``         SIGNOFF PASS  956 s
``signoff run signoff/hcu_slice.toml --release``  SIGNOFF PASS  513 s
``signoff run signoff/hcu.toml --release``        SIGNOFF PASS  835 s
================================================= ============= ======

The slice's release run shared the machine with the top's record run; the
top's release run ran alone. ``signoff`` refuses ``--record`` and
``--release`` in one run, so the record ran first. It renewed
``runs/signoff.csv`` for the top (cell area 4,213.96 um2, wire length
518,269 um, power 147.634 mW, setup slack 24.0 ps, hold slack 2.3 ps, the
removal check of shift at FF); the slice's figures were unchanged. The
release runs wrote to ``build/release/<level>``, apart from sign-off's
exports.

On the trial's build, whose netlists equal the release build's, the top's
``--release`` run also ended SIGNOFF PASS (1,828 s, sharing the machine
with the release build), and ``make bist-sim``, ``bist-sim-bad``,
``reset-sim-netlist``, ``reset-sim-netlist-bad``, ``handoff``,
``handoff-check`` and ``handoff-check-bad`` all passed (434, 82, 409, 33,
373, 292 and 90 s; runs/bist.rst, runs/reset_sim.rst, runs/handoff.rst).
The first ``reset-sim-netlist`` and ``handoff`` there stopped at once on a
chain list that the trial's folder lacked (``build/hcu/scan_chains.txt``,
written by the placement stage, which the trial did not run); with the
file copied from the first release build, whose placement is the same to
the byte, both passed.


10. Open
========

Release 1.0 is declared on this build. One item stays open, in
``signoff/pending`` as ``unit:clock_spread``: the unit's registers span
128.2 ps at SS (93.1 ps at FF) against the aim of 100 ps, with the best
figure 80.5 ps at SS on the final build of commit 68f590c
(runs/clock_tree.rst, Section 6). The other weaknesses are listed in the
README.


11. Build of release 1.1
========================

``make signoff THREADS=8`` was started once from an empty build folder on
commit eadfe40, whose flow adds the changes of runs/clock_tree.rst,
Section 8: SRAM clock taps at the slice registers' mean, the top's scan
chains stitched again by clock leaf, color port buffers as delay cells,
far clock loads behind a delay buffer and the flat reference measured in
the finish stage. It shared the machine with the end of the rebuild of
release 1.0 (commit 70d2d02) until the slice's route, and with a sign-off
run of the slice from the top's placement on.

========================== ========== ==========
Stage                      hcu_slice  hcu
========================== ========== ==========
synthesis                  28 s       25 s
floorplan                  7 s        7 s
placement and mirroring    196 s      222 s
tree and mirroring         112 s      325 s
route                      1,155 s    1,863 s
finish                     762 s      1,718 s
========================== ========== ==========

The slice's stages gave the slice of the trial of runs/clock_tree.rst,
Section 8.2, to the byte. On it, ``signoff run signoff/hcu_slice.toml
--release`` ended SIGNOFF PASS (29 checks: setup +10.8 ps at SS, hold +6.0
ps at FF, power 34.419 mW).

The top's finish stage measured the flat reference on its clock ECO's
database (``flow/scripts/flat_reference.tcl``, 3.5 minutes):

==== =================================================== ======== =========================== ======== =======
Side Flat reference                                      Arrival  Top's reference (flow)      Arrival  Offset
==== =================================================== ======== =========================== ======== =======
SS   ``u_slice_sw/u_front.u_cache.entry_sum_q[113]_reg`` 508.1 ps ``color_mid_data[252]_reg`` 489.9 ps 18.2 ps
FF   ``u_slice_ne/read_row[20]_reg``                     262.0 ps ``color_mid_data[252]_reg`` 248.9 ps 13.1 ps
==== =================================================== ======== =========================== ======== =======

Against the top's sign-off references (one corner a session) the offsets
were 15.5 ps at SS and 14.3 ps at FF. The finish stage ended with setup
+1 ps at SS in the flow's mode (+9 ps in func) and hold +2 ps at FF on the
extracted wires, after 772 hold cells (603 on release 1.0).

The top's routed ECO stage (Vt swaps, then the slew and hold ECOs) stopped
after 42 minutes, and with it ``make signoff``. The slew step's route kept
two markers through its 64 iterations, its open-net check then found one
net without a wire and routed it again, and after that second route the
clock port's net, from the ``clk`` port to the root buffer that the finish
stage had put beside it, had no wire::

    eco: _00933_ left without wires, replaced and routed again
    eco: clk left without wires, replaced and routed again
    Error: eco.tcl, 210 eco: clk left without wires reaches a port

The check replaced a net left so by a new net with the same pins, and
refused a net with a port. It now moves the port to the new net as well
(``flow/scripts/eco.tcl``). No later stage ran, so release 1.1 has no
sign-off of the top, no flat timing and no ``--record`` or ``--release``
runs of the top, and is not declared. The figures of the top's
finish-stage database, measured outside the flow, are in
runs/clock_tree.rst, Section 9.


12. Builds of release 1.1, second attempt
=========================================

Two builds ran side by side from empty folders at eight threads, with
trials of runs/clock_tree.rst, Section 10, beside them at four. Neither
ended, and release 1.1 is not declared.

12.1 The first attempt's flow with the ECO fix (commit 13e9840)
---------------------------------------------------------------

========================== ========== ==========
Stage                      hcu_slice  hcu
========================== ========== ==========
synthesis                  31 s       20 s
floorplan                  9 s        10 s
placement and mirroring    154 s      146 s
tree and mirroring         94 s       206 s
route                      799 s      1,830 s
finish                     739 s      1,530 s
========================== ========== ==========

The top's stages to the finish repeated the first 1.1 build's figures (666
tree-stage and 772 finish hold cells). The routed ECO stage stopped again
in its slew step. The step's route kept two markers through 64 iterations;
its open-net check then found ``_00933_`` without a wire and routed it
again; that route stopped with DRT-1231 on
``u_crossbar.upd_inc[226]_reg/SI``. The recovery in
``flow/common/routing.tcl`` moved the register a site and routed
incrementally, but the router had already taken every wire off the
database: the route reported 661 um of wire in all, for the 267 nets with
new guides, and left 27,994 nets open. The open-net check replaced them
all, and the router then crashed (signal 11), about 80 minutes into the
stage. Since commit 26dc7f4 the routed ECO stage follows a DRT-1231 with a
full route (``eco_route_detailed`` in ``flow/scripts/eco.tcl``); that path
has not run on any build yet.

12.2 The second attempt's flow (commit 2031f5c)
-----------------------------------------------

========================== ========== ==========
Stage                      hcu_slice  hcu
========================== ========== ==========
synthesis                  21 s       24 s
floorplan                  7 s        12 s
placement and mirroring    136 s      166 s
tree and mirroring         82 s       183 s
route                      725 s      1,470 s
finish                     993 s      3,232 s
routed ECO                 232 s      1,446 s
========================== ========== ==========

The slice and the top's placement equal the first 1.1 build's to the byte.
The top's finish stage ran the clock trim (3 swaps, 104.5 ps at SS on its
extraction) and added 938 hold cells; the routed ECO stage's slew step
left one of nine slew misses and its hold step took hold at FF from -19.1
to +7.7 ps with two cells, setup +22.0 ps at SS in func.

While ``make signoff`` ran the slice's sign-off, ``signoff run
signoff/hcu.toml --record`` ran on the top's finished layout, with an
``--out`` of its own, to renew runs/signoff.csv before the build's own
top run compared it (the top's cell area moved 2.6% from the recorded
4,213.96 um2, over the record check's 2%). It ended SIGNOFF FAIL:

- ``electrical``: slew at SS over the 320 ps limit at two pins in every
  mode, ``slew_split_56/A`` at 473 ps and the port ``scan_in[34]`` at 378
  ps (368 and 321 ps at TT and FF on ``slew_split_56/A``). ``scan_in[34]``
  enters on the die's west edge, over the west slices, and its only load
  is that split buffer, which legalisation puts at the spine's west edge,
  95 um away: the port's driving cell drives the whole wire. On sign-off's
  extraction that net carries 45.4 fF and 4.1 kohm, against 24.1 fF and
  2.7 kohm on release 1.0's, where the port drove a ``BUFx12f`` at the same
  place: the net's route in this build is about twice as long as the
  straight path. The routed ECO stage's slew step counted one miss left
  and ended with it, without failing.
- ``levels``: no run of the slice had yet judged the slice's GDS, so the
  top's run counted the slices' power as 0 and wrote a top power of 9.855
  mW into the checkout's runs/signoff.csv. That file was restored and not
  committed.

Every other check of that run passed (27), among them slack (setup +22.0
ps, hold +2.3 ps), drc, lvs and power. The build's checkout was then moved
to commit 26dc7f4, meant to bring the ECO fix to the top's routed ECO
stage of a later run. ``flow/scripts/eco.tcl`` is an input of the slice's
swap stage too, so the build's slice sign-off step ran the slice's swap and
abstract stages again, and the top's finish stage started again behind
them. The build was stopped there: no ``make signoff`` completed, and no
flat timing, BIST, reset or hand-off run read its netlists. The figures of
runs/clock_tree.rst, Section 10.4, come from its first top layout as that
record run exported it.

What the next release build needs: the slew of ``scan_in[34]`` (the west
edge's scan ports drive their first buffer over the slice), the ECO fix
of 26dc7f4 in a build, a renewed runs/signoff.csv for the top's moved
cell area, and a third attempt at the spread (runs/clock_tree.rst,
Section 10.4).

12.3 The port net routed far round (commit b43e95a)
---------------------------------------------------

The route of ``scan_in[34]`` was read on the second attempt's databases
(commit 2031f5c). After the finish stage the port drove a placement buffer
at x = 138 um over 175 um of wire. The routed ECO stage's slew step put its
split buffer at the port, which legalisation moved to the spine's west
edge (95.0, 119.9 um), and routed the port's new net over 277.6 um: west
of the slice's M6 row the wire climbs on M7 to y = 195.5 um, comes down
near x = 8 um to y = 107 um and crosses under the slices' edge on M6. The
net's global route guides in the routed database take that path (302.7
um of guides for a 95.9 um span). In a new session on that database:

- a global route of the whole design, first in the session, with that
  net's wire removed, gives it one straight M6 guide from the port to the
  buffer's column;
- an incremental global route of the same net (``-start_incremental`` on
  the routed design, then ``-end_incremental``) gives the far path again;
- in a run of the slew step with a check after its incremental route, the
  net's guides there were within twice its span, and the global route of
  the design that the check then started for two other nets, in the same
  session, gave it the far path; the detailed route followed it to the
  same 277.6 um.

The top's routed ECO settings (``flow/hcu/eco.tcl``) now start each ECO
step's session by finding the two-pin port nets whose guides exceed twice
their span plus 10 um. Those nets lose their wires, the design is routed
globally anew as the session's first global route, the detailed router
routes them with every other net keeping its wire, and the wires are
extracted again before the step's own repair. On the second attempt's
swapped database at four threads, the slew step followed by the hold
step with this repair: the hold step's session found ``scan_in[34]``
(guides 302.7 um, span 95.9 um), its new guides ran 99.8 um and its wire
96.0 um (y 119.1 to 120.0 um), the router ended with no violation, hold at
FF went from -20.1 to +7.7 ps with two cells, and a session at SS in func
mode on the extracted result reported no pin over its slew limit. The
slew step's own session reads a database written from DEF, which carries
no guides, so the repair acts from the hold step on. The build of
Section 12.4 ran this flow.

12.4 A build of commit b43e95a
------------------------------

One ``make signoff THREADS=8`` from an empty folder. It started on commit
5c884de; the checkout moved to commits 51911bc and b43e95a, which change
only the routed ECO stage's scripts, before any stage that reads them ran
(the slice's swap stage hash equals the one of commit b43e95a's inputs).

========================== ========== ==========
Stage                      hcu_slice  hcu
========================== ========== ==========
synthesis                  22 s       28 s
floorplan                  8 s        7 s
placement and mirroring    102 s      164 s
tree and mirroring         81 s       184 s
route                      749 s      1,793 s
finish                     942 s      4,696 s
routed ECO                 224 s      not ended
========================== ========== ==========

The slice's layout of this build ended SIGNOFF PASS in ``signoff run
signoff/hcu_slice.toml --release`` (setup +10.8 ps, hold +6.0 ps). The
top's finish stage ran the two-pass clock trim (3 swaps, 126.5 to 104.5
ps at SS and 88.2 ps at FF; then 3 swaps, 101.9 to 91.9 ps at SS and 76.7
ps at FF, on the flow's extraction), added 904 hold cells (92.2 um2) and
ended with setup +15 ps at SS in func mode (-5 ps in the flow's own
mode) and 4,099.0 um2 of cells.

The routed ECO stage's slew step found 11 slew misses and added 10 cells,
among them a split buffer at ``scan_in[34]``. Its detailed route went
from 474 markers to 4, stayed at 4, then rose to 39, 95 and 409 as its
later iterations widened, and stopped with DRT-1231 on
``u_crossbar.upd_inc[182]_reg/D``, a pin that no repair had touched. The
recovery of commit 26dc7f4 moved that register a site and routed the
whole design again from a new global route: 409 markers again, as after
both marker rounds. The markers lay in one window of the spine (x 144 to
151 um, y 34 to 46 um), end-of-line spacing and shorts on M2 to M5 among
the crossbar's OA222 and OA22 multiplexers. The stage's last fallback, a
route of every signal wire from a new global route, was still running
when the machine was shut down; its outcome was not read, and the build's
files, logs and databases were lost with the machine.

12.5 The routed ECO's route (this flow)
---------------------------------------

The slew step's database is read from the swapped DEF, which carries no
route guides: until an incremental global route touches a net, the net
has wires and no guides. Each slew-step route that went wrong did so in
its later iterations, where the detailed router widens its windows and
tears up nets around the markers: two markers kept through 64 iterations
(Section 12.1), and 4 rising to 409 (Section 12.4). A torn-up net without
guides has no region to be routed in again. The trial of Section 12.3,
whose session had routed the design globally in full before its
incremental route, ended with no violation.

Trials on the slice's swapped database of the build of Section 12.6, in
sessions of four threads, with the hold margin of the slice's ECO raised
from 3 to 14 ps so that its hold step has work (850 misses, 835 new
cells):

#. The step as in commit 9e504b7 with a new session after a DRT-1231 and
   the stopped cell shifted: 2,024 markers, then 305, then DRT-1231 on
   ``u_front.u_input.slot_data_q[627]_reg/D``; in the new session 2,228,
   then 171, then DRT-1231 on ``u_bank_1.write_word[13]_reg/SE``. Both pins
   belong to cells that the repair had not touched. Stopped by hand.
#. With the wires of the new cells' same-row neighbours taken off too
   (1,533 nets): no DRT-1231; 1,296 markers, 6 by about the 23rd
   iteration, 11 after it and 88 from about the 32nd. Stopped by hand.
#. As the second, with the route stopped after 24 iterations: 6 markers
   left, and 1,825 nets without wires, among them nets far from any new
   cell (``bist_fail[1]``). The router had read 14,915 guides, those of
   the nets without wires: a full global route of the session had given
   none to a net with wires (0 of 24,069, read on the database), so a net
   that the router tore up had nothing to be routed in. Stopped by hand.

The routed ECO stage now:

- reads the finish stage's route guides with the swapped DEF
  (``swap.tcl`` writes them from the finished database, ``swap_apply.tcl``
  reads them; 24,069 of 24,069 nets guided on the slice);
- makes the first route of each step's session a full global route
  (``eco_global_route``), after which the step's incremental routes
  follow, as in the trial of Section 12.3;
- takes the wires off the nets of every changed cell and of each cell in
  the same row within three sites of one (``destroy_neighbour_wires``):
  the first trial's DRT-1231 stops came on untouched pins beside new
  cells, and the second, with those nets routed again, had none;
- stops each detailed route after 24 iterations, and takes markers that
  are left to a new session on the written database, up to three rounds
  there, as the finish stage does (``markers.tcl``); a DRT-1231 goes to a
  new session from the database written before the step's first detailed
  route, with the stopped cell's and its neighbours' nets routed again;
  after three such sessions the earlier fallbacks stand (a route of every
  wire, with the router's whole schedule);
- measures each two-pin port net's routed wire (``flow/hcu/eco.tcl``) in
  place of its guides for the port-detour check, so that the check reads
  what the port drives whatever guides the database carries.


Trials 4 and 5 ran that flow on the same database. Trial 4, with the
guides read: 257,849 guides for the router; 5,199 markers, then 591, then
DRT-1231 on the same two pins as the first trial, each named in the
router's messages. Trial 5 went on from the database written before the
route, with both registers shifted a site (legalised at 20.952, 63.720
um and 60.804, 55.620 um) and the nets of those cells and their
neighbours routed again (16 nets): 4,680 markers, then 330, 158, 4, 1,
and none by the 24th iteration. Its hold step then reported 85 misses
against the raised margin of 14 ps (worst +8.4 ps at FF); the trials
judged the route, not the repair. No trial of the
stage's marker session (mode markers) has run.

12.6 A build of this flow on a slower machine
---------------------------------------------

One ``make signoff THREADS=8`` from an empty folder, started on commit
15f3580 (the flow of commit b43e95a). Its checkout moved to commit
9e504b7 before the slice's swap stage, and to commit 233cb50 before the
top's; both change only the swap and routed ECO stages' scripts and the
records. The slice's swap stage ran with the scripts of 9e504b7 and found
no slew or hold miss, so its ECO routed nothing. The machine took 1.7 to
2.3 times as long as the one of Section 12.4 for each stage:

========================== ========== ==========
Stage                      hcu_slice  hcu
========================== ========== ==========
synthesis                  44 s       41 s
floorplan                  15 s       12 s
placement and mirroring    210 s      222 s
tree and mirroring         170 s      431 s
route                      1,276 s    3,244 s
finish                     1,751 s    8,002 s
routed ECO                 363 s      2,943 s
GDS and views              106 s      see below
========================== ========== ==========

Both levels' stages to the finish repeated Section 12.4's figures: the
slice with setup +10.8 ps and hold +6.0 ps, the top with the same clock
trim swaps (91.9 ps at SS and 76.7 ps at FF on the flow's extraction),
904 hold cells, 4,099.0 um2 of cells and setup +15 ps at SS in func mode.
``signoff run signoff/hcu_slice.toml --release`` on this build's slice
ended SIGNOFF PASS (29 checks passed; setup +10.8 ps, hold +6.0 ps).

The top's routed ECO stage ran with the flow of commit 233cb50. Its slew
step's port-detour check found eight two-pin port nets routed far round
(``reg_rdata[2]`` and seven ``scan_out`` ports, 202 to 238 um of wire over
spans of 95 to 96 um); the session's full global route gave them 98 to
100 um of guides and the router routed them with no violation. The step
then found the 11 slew misses of Section 12.4 and added 10 cells.
Its route went from 589 markers to 25, 9, 4 and none, where the build of
Section 12.4 had risen to 409, and the step left no slew miss at SS. The
hold step found one miss at FF (-19.1 ps), added two cells and routed them
from 69 markers to none; it ended with hold +8.0 ps at FF and setup +25.1
ps at SS in func mode, on the stage's own extraction. Neither step needed
a new session. The stage took 2,943 s, of which the swaps, the port
nets' route and the two steps' routes took most.

The build's ``make signoff`` then ran the slice's sign-off step, which
passed. Since the checkout had moved, that step's ``make slice`` ran the
slice's swap and view stages again with the scripts of commit 233cb50
(484 s and 76 s; no miss, so no route). The top's sign-off step then found
its finish stage out of date, since the slice's SPEF, an input of that
stage, carries the time that it was written in its ``*DATE`` line, and
started the finish stage again. That run was stopped, and no ``make
signoff`` of this build completed. A rerun of the slice's swap stage thus
costs the top its finish stage, however little the slice's results
change.

Trial 6 ran trial 5's session again after the shift of a stopped cell
moved into procedures of ``flow/common/routing.tcl`` (``pin_instance``,
``shift_instance``): the same two placements, and no marker after the
24th iteration.

``signoff run signoff/hcu.toml`` ran on that build's top layout as the
routed ECO stage left it (with an ``--out`` of its own, after the slice's
sign-off step had passed) and ended SIGNOFF PASS: 30 checks passed, among
them electrical (no slew miss), slack (setup +25.1 ps, hold +3.3 ps),
drc, lvs, levels and record; cell area 4,100.2 um2, 519,280 um of wire,
147.53 mW. It is the first top of the 1.1 flow to sign off. It is no
release result: the build's checkout moved twice, its ``make signoff``
did not complete, and no ``--release``, flat timing, BIST, reset or
hand-off run read it.
