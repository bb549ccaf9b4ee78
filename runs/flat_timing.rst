===================================
Run record: flat timing of the unit
===================================

``make flat-timing`` linked the final netlists that sign-off exported for both
levels (``build/signoff/*/layout/final.v``), read the top's extracted SPEF and
each slice copy's SPEF under its instance, and timed the unit in ``sta`` with
``constraints/hcu.sdc`` in each mode, one session a mode and corner
(``scripts/flat_timing.tcl``). In func mode the four collar select registers
are held as the slice's own SDC holds them. The run used the final top of the
first full pass (flow of commit 25f3d1e) and the signed-off slice. A run on the
top before its Vt-swap stage kept only changes of flavour gave the same
figures.


1. Slack
========

The worst slack of each mode and corner is listed below, in ps.

====== ====== ========== ========= ========== ========= ========
Corner Mode   Setup WNS  Setup TNS Hold WNS   Hold TNS  Hold
                                                         misses
====== ====== ========== ========= ========== ========= ========
SS     func   +4.8       0         -13.6      -732.4    190
SS     bist   +4.8       0         -13.6      -732.4    190
SS     shift  +4,852.4   0         -34.4      -135.5    7
FF     func   +272.1     0         -31.1      -2,916.5  356
FF     bist   +272.1     0         -31.1      -2,916.5  356
FF     shift  +5,098.5   0         -15.2      -91.4     14
====== ====== ========== ========= ========== ========= ========

Setup is met in every mode. The hold misses in func and bist are the top's own
(worst ``u_crossbar.slot_pending[0]_reg`` to ``u_crossbar.slot_slice[17]_reg``
at FF), the same that its block sign-off finds at -32 ps, which the top's
finish ECO would repair. In shift the worst is the removal check of
``rst_n`` at ``u_reset_sync.sync_stage[0]_reg``. Its input delay counts from
the mean clock arrival of all registers, which flat timing takes over the
slices' registers as well, about 40 ps earlier than the top's own.


2. Clock arrival and port skew
==============================

Insertion delay is the capture clock's latency at every register that ends a
setup path. Port skew is OpenSTA's clock skew of the worst path to each
endpoint through a slice's data pins (764 paths). The figures are listed
below, in ps.

=============================== ============= =============
Figure                          SS            FF
=============================== ============= =============
top registers, mean (min, max)  515 (366-567) 288 (197-325)
slice registers, mean           470 to 479    268 to 276
slice registers, min to max     459 to 526    261 to 309
port paths, setup skew          36 to 169     41 to 106
port paths, hold skew           -139 to -7    -78 to -13
port paths, setup WNS           +394          +767
port paths, hold WNS            +24.9         +2.8
=============================== ============= =============

The slices' registers are clocked about 40 ps before the top's on average at
SS, and every path through the slice pins meets setup and hold.


3. Bad case
===========

``make flat-timing-bad`` reads ``tests/cases/flat_bad/tight_clock.sdc`` after
the unit's SDC, which sets the clock to 0.9 ns, and passes only if the flat run
reports a setup miss::

    flat timing failed the tightened clock (setup -271.2 ps), as it must


4. Not checked
==============

Paths that touch the SRAMs rest on their typical-only view.
