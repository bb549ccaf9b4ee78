==================================
Run record: finishing the slice
==================================

The routed slice (``5_route.odb``, extracted setup WNS 0.000 ns at SS, hold
-0.020 ns at FF) was finished by ``make slice``: a timing ECO on the extracted
wires with a new detailed route (``flow/scripts/final.tcl``), fill, a Vt-swap
pass that keeps the wires (``flow/scripts/swap.tcl``), the GDS stream and the
views of each corner. Figures below are from the flow's reports at 8 threads.


1. Timing ECO and reroute
=========================

Hold at FF was repaired with 10 ps of margin and setup with 5 ps, on the route
stage's SPEF. The repair added 532 hold buffers (38.8 um2, 1.1% of the cell
area) and swapped one cell to a faster flavour for setup::

    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
    [INFO RSZ-0046] Found 436 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4 hold buffers.

The detailed router's ECO pass routed the whole block again, from 13,416
markers at the first iteration to none, in about 27 minutes. A new route moves
every wire, so the 5 ps setup margin that the repair saw on the old wires was
gone afterwards (-0.002 ns). The first attempt at this stage stopped at fill
(``DPL-0050 No fillers found for RVTN``), because fillers of one flavour cannot
fill a gap between cells of another. Fillers now come in all three flavours.


2. Vt swap
==========

The last setup misses were taken by ``repair_timing -sequence vt_swap`` on the
filled database and the final SPEF. Every flavour of a cell has the same pins,
so the wires stay as routed and the parasitics stay valid, and the database is
written without a new route or extraction. One swap was enough. Without a
global route started, the swap crashed in the global router's callback
(``grt::GlobalRouter::addDirtyNet``), so ``global_route -start_incremental``
runs first.

The table gives the slice's slack at each step (extracted, flow mode).

=========================== =========== =========== =========== ===========
Step                        Setup SS    Hold SS     Setup FF    Hold FF
=========================== =========== =========== =========== ===========
routed (``5_route``)        0.000       +0.022      +0.273      -0.020
after ECO and reroute       -0.002      +0.030      +0.270      +0.008
after Vt swap (``7_final``) +0.009      +0.030      +0.270      +0.008
=========================== =========== =========== =========== ===========

In sign-off's func mode the final slack is +0.009 ns setup at SS and +0.006 ns
hold at FF. The hold ECO's 10 ps margin came out as 6 to 8 ps on the new wires.


3. Hand-off files
=================

``7_final.odb``, ``.def``, ``.v`` and ``.spef`` are the final database,
netlist and parasitics. The GDS stream merges the kit's cell layouts and
leaves only the SRAM model empty (``gds: 85 cells, 11 via cells, 1 allowed
empty``). The LEF abstract and the Liberty views at SS, TT and FF are written
from ``7_final.odb`` with its SPEF, one corner a session, with propagated
clocks and no driving cell on the clock port. The SS view gives the clock pin
153 ps (rise) to 171 ps (fall) of insertion delay, FF 97 to 100 ps.


4. Not done
===========

The utilization is 51.2% against the 53% target. The flow's own stage report
counts fillers as cells, so ``6_final.rpt`` is read before fill, and the
project's target check measures the database itself.
