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
own. That change is not made here, and the build stopped a second time in
the finish stage.

``signoff run signoff/hcu_slice.toml`` on this build ended SIGNOFF PASS with
29 checks, the lock check included, at the recorded figures (setup +7.9 ps
at SS, hold +4.1 ps at FF).

CI (``.ci/run`` with an empty ``HOME``, clone of commit a2a70f2) passed 12
of 12 at the second attempt. The first stopped in the mutant check of the
function run, whose bench script the sign-off command could not start
("Text file busy") while the machine carried the top's build.


3. Release runs
===============

None on this flow. The release runs of the earlier flow, both SIGNOFF PASS,
are these: ``signoff run signoff/hcu_slice.toml --release`` in 454 s on the
slice (which this flow rebuilds byte for byte), and ``signoff run
signoff/hcu.toml --release`` in 1,382 s on the top of commit b255303.


4. Open
=======

Release 1.0 is not declared. It needs ``make signoff`` to run from an empty
build folder to the end on the release commit, and both release runs on
that build. The flow is now repeatable through routing, and the finish
stage of the top stops at 210 router markers after its retry on DRT-1231.
The next step is to write the database at that point and route the
markers' nets in a new session, which cleared them in the trial above.
Commit 38d5c6b moved the retry and the legalisation into
``flow/common/routing.tcl`` after these builds, so no build has run it
whole.
