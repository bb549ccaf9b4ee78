============================
Run record: release build
============================

The release is built by ``make signoff`` in a fresh clone of the repository
whose build folder starts empty, and judged by ``signoff run --release`` on
both levels, which fails on any open item. Both ran at 8 threads on the
15-core machine.


1. Build from an empty folder
=============================

The first build (flow of commit ed18171) rebuilt the slice byte for byte as
the main build had it: the same netlist and the same FF view. The top did
not repeat: its tree stage's legalisation mirrored 12,136 cells where the
main build's mirrored 12,137, and the routed databases differ from there.
That build's ECO stage stopped twice:

- on DRT-1231, a pin without access point (``color_mid_data[203]_reg/SE``)
  on a net that the ECO had not touched, which commit ed18171 answers by
  routing that net again, and
- on one short on M3 between ``_01010_`` and ``net8999``, beside the slew
  step's split buffer, which two rounds on the markers' nets and a full
  route from the guides left in place. Commit b255303 keeps a free site on
  either side of each new cell.

The second build, on commit b255303, took the slice again from the first
(its stages' inputs had not changed), ran the top's swap and ECO stages
again, met DRT-1231 on the same pin, routed that net again, and then stood
at the same short on M3 in its rounds on the markers' nets, so the padding
did not cure it. Its full route from the guides had not ended when the work
stopped, and ``make signoff`` from an empty folder has not exited 0 on this
flow. The short lies beside the split buffer that the
slew step puts on ``_01010_``; the next step is to read that spot's pin
access and tracks in the layout, or to let the slew step choose another
place for the split, and it was not taken here.


2. Release runs
===============

``signoff run signoff/hcu_slice.toml --release`` on the first build's slice
(checkout of commit 0712880) ended SIGNOFF PASS in 454 s::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hcu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check does not apply in the clone, since it lies outside the
project's workspace.

``signoff run signoff/hcu.toml --release`` ran on the main build, not on
the build from an empty folder, whose top had not finished: the top of the
flow of commit b255303 with the slice above, from the checkout of commit
b255303 with its records. It ended SIGNOFF PASS in 1,382 s, the record
check within its bounds::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS hcu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both release runs shared the machine with the build in the clone, so their
times are longer than a run alone.


3. Open
=======

Release 1.0 is not declared. It needs ``make signoff`` to exit 0 from an
empty build folder on the release commit, which the top's ECO stage
prevents on a top that differs from the main build, and both release runs
on that build.
