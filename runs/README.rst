====
Runs
====

Every run that decided something is listed below, newest last, with a record of
its own where one was written. Timing is at SS (0.63 V, 100 C) with 5% OCV and
35 ps setup uncertainty. Placement and global-route figures use ideal clocks and
estimated wires, so hold, DRC and extracted timing are not measured yet. Area
is the standard-cell area without taps. Commits name the flow that made the run.

======================== ========= ============ ========= ========= ====== ========= ===== ========== ===============================
Run                      Level     Stage        WNS (ns)  TNS (ns)  Hold   Overflow  DRC   Area (um2) Record
======================== ========= ============ ========= ========= ====== ========= ===== ========== ===============================
first placement          hcu_slice placement    +0.027    0         n/r    n/r       n/r   3,371      trial_placement.rst
first placement          hcu       placement    -0.223    -9.76     n/r    n/r       n/r   3,828      trial_placement.rst
test_mode held in flow   hcu       placement    +0.095    0         n/r    n/r       n/r   3,828      trial_placement.rst
global route as placed   hcu_slice global route -0.006    -0.067    n/r    396       n/r   3,371      slice_global_route_trial.rst
corridor over SRAM row   hcu_slice global route 0.000     0         n/r    0         n/r   3,367      slice_global_route_trial.rst
clock tree trial         hcu_slice clock tree   +0.004    0         +0.005 n/r       n/r   3,570      slice_route_trial.rst
route after tree trial   hcu_slice global route -0.036    -1.472    -0.006 430       n/r   3,570      slice_route_trial.rst
placement with corridor  hcu_slice placement    +0.032    0         n/r    n/r       n/r   3,367      trial_placement.rst
placement with corridor  hcu       placement    -0.011    -0.406    n/r    n/r       n/r   3,839      trial_placement.rst
tree with corridor       hcu_slice clock tree   +0.008    0         +0.005 n/r       n/r   3,568      slice_route_trial.rst
routed with corridor     hcu_slice detailed rt. 0.000     0         -0.020 0         0     3,568      slice_route_trial.rst
ECO, reroute and fill    hcu_slice final        -0.002    -0.011    +0.006 0         0     3,606      slice_final.rst
Vt swap                  hcu_slice final        +0.009    0         +0.006 0         0     3,606      slice_final.rst
west pins under straps   hcu       global route n/r       n/r       n/r    347       n/r   4,286      top_route.rst
west pins off straps     hcu       global route -0.094    n/r       -0.060 212       n/r   4,290      top_route.rst
south pins over slices   hcu       global route -0.024    -0.088    -0.019 405       n/r   4,285      top_route.rst
south pins over spine    hcu       global route -0.031    -0.123    -0.022 12        n/r   4,281      top_route.rst
routed, no ECO           hcu       detailed rt. -0.023    -0.036    -0.032 12        0     4,281      top_route.rst
Vt swap                  hcu       final        +0.004    0         -0.032 12        0     4,281      top_route.rst
sign-off                 hcu_slice final        +0.009    0         +0.006 0         0     3,606      signoff_slice.rst
sign-off                 hcu       final        +0.004    0         -0.032 12        n/r   4,281      signoff_top.rst
flat timing              unit      final        +0.005    0         -0.031 n/r       n/r   n/r        flat_timing.rst
second pass, tree        hcu       clock tree   +0.034    0         -0.001 n/r       n/r   4,272      top_route.rst
second pass, 50 iter.    hcu       global route -0.030    -0.175    -0.042 0         n/r   4,272      top_route.rst
second pass, routed      hcu       detailed rt. -0.042    -0.254    -0.050 0         0     4,272      top_route.rst
ECO around old wires     hcu       final        n/r       n/r       n/r    1,034     834   n/r        top_route.rst
ECO, top routed anew     hcu       global route n/r       n/r       n/r    2,197     n/r   n/r        top_route.rst
second pass, Vt swap     hcu       final        +0.007    0         -0.050 0         0     4,272      top_route.rst
sign-off, second pass    hcu       final        +0.007    0         -0.050 0         n/r   4,272      signoff_top.rst
flat, second pass        unit      final        +0.008    0         -0.049 n/r       n/r   n/r        flat_timing.rst
slice rebuilt, sign-off  hcu_slice final        +0.009    0         +0.006 0         0     3,606      slice_utilization.rst
trial slice at 53%       hcu_slice final        +0.009    0         +0.004 0         0     3,606      slice_utilization.rst
top on trial slice, ECO  hcu       final        n/r       n/r       n/r    0         2,243 n/r        slice_utilization.rst
sign-off, pass 3a        hcu       final        +0.011    0         -0.004 0         0     4,326      signoff_top.rst
sign-off, pass 3b        hcu       final        +0.006    0         -0.005 0         0     4,300      signoff_top.rst
sign-off, pass 3c        hcu       final        +0.005    0         -0.001 0         0     4,300      signoff_top.rst
pass 3d, Vt swap         hcu       final        +0.005    0         +0.007 0         0     4,300      top_route.rst
sign-off, pass 3d (PASS) hcu       final        +0.005    0         +0.003 0         0     4,300      signoff_top.rst
flat, third pass         unit      final        +0.006    0         -0.017 n/r       n/r   n/r        flat_timing.rst
hand-off views           unit      hand-off     n/r       n/r       n/r    n/r       n/r   n/r        handoff.rst
1.0 rebuild, sign-off    hcu       final        +0.024    0         +0.003 0         0     4,214      release.rst
1.1 slice, --release     hcu_slice final        +0.011    0         +0.006 0         0     3,552      release.rst
1.1 top, tree            hcu       clock tree   +0.010    0         -0.020 n/r       n/r   n/r        clock_tree.rst
1.1 top, finish          hcu       final        +0.009    0         +0.002 0         0     4,115      release.rst
1.1 top, routed ECO      hcu       final        n/r       n/r       n/r    n/r       n/r   n/r        release.rst
2nd attempt top, tree    hcu       clock tree   +0.010    0         -0.020 n/r       n/r   n/r        clock_tree.rst
2nd attempt top, finish  hcu       final        +0.020    0         -0.004 0         0     4,103      release.rst
2nd attempt top, record  hcu       final        +0.022    0         +0.002 0         0     4,103      release.rst
13e9840 top, routed ECO  hcu       final        n/r       n/r       n/r    n/r       n/r   n/r        release.rst
233cb50 top, sign-off   hcu       final        +0.025    0         +0.003 0         0     4,100      signoff_top_233cb50.txt
f749fa2 slice, release  hcu_slice final        +0.011    0         +0.006 0         0     3,552      release.rst
f749fa2 top, sign-off   hcu       final        +0.025    0         +0.003 0         0     4,100      release.rst
f749fa2 flat unit       unit      final        -0.0015   -0.003    +0.006 n/r       n/r   n/r        release.rst
208a473 slice, sign-off  hcu_slice final        +0.006    0         +0.005 0         0     3,553      release.rst
208a473 top, sign-off    hcu       final        +0.033    0         +0.005 0         0     4,128      release.rst
208a473 flat unit        unit      final        +0.006    0         +0.005 n/r       n/r   n/r        flat_timing.rst
2ac039f slice, sign-off  hcu_slice final        +0.006    0         +0.005 0         0     3,553      release.rst
2ac039f top, sign-off    hcu       final        +0.033    0         +0.008 0         0     4,124      release.rst
2ac039f flat unit        unit      final        +0.006    0         +0.005 n/r       n/r   n/r        release.rst
======================== ========= ============ ========= ========= ====== ========= ===== ========== ===============================

``n/r`` marks a figure that the stage does not reach. Hold is the worse of SS
and FF. Routed and final figures are extracted, and from the finish stage on
they are in sign-off's func mode. DRC counts are the router's own, except on
the sign-off rows, where the slice's is the kit deck's. The top's deck result
was not in when this table was written. The sign-off rows' slack is the
command's own. The clock tree trial started from the placement before the corridor,
so its global route overflowed at the same place as the first trial. Top WNS is in the flow's own
mode. The first top placement then left ``test_mode`` free, and its ``func``
WNS was +0.112 ns. The last top placement's ``func`` WNS is +0.107 ns. The cache depth was set from the first synthesis
(``slice_sizing.rst``). The second pass's tree and routed rows are in func
mode and its global-route row in the flow's own mode. Its ECO around the old
wires was stopped in detailed routing, and the DRC figure there is the
router's marker count at the stop. The third pass's rows come from the flows of commits 8b2bd47 (3a), 118b9f4
(3b), a9dfa62 (3c) and bdcea17 (3d), 3b to 3d built from an empty build folder;
their sign-off hold is the worst over modes and corners, removal included
(``rst_n`` in shift for 3a and 3b). The trial slice's rows and the stopped
top on it come from a checkout that set the slice's area growth to 1.10;
its ECO row's DRC is the router's marker count when it was stopped.
The second attempt's rows come from the build of commit 2031f5c (runs/release.rst,
Section 12.2); its record row is sign-off's ``--record`` run of the top, which
ended SIGNOFF FAIL on slew at SS and on the levels check. The 13e9840 row is the
build of the first attempt's flow with the ECO fix of 35116cb, stopped in the
routed ECO stage (Section 12.1). The f749fa2 rows are the build of Section 13, whose
``make signoff`` failed on flat timing (the flat unit's row, from ``make flat-timing``:
setup at SS, hold at FF in func mode). The 208a473 rows are the build of Section 14, whose second ``make signoff`` passed
every step; their slice and top rows are its sign-off steps, and the flat unit's row is
its ``make flat-timing`` (setup at SS, hold at FF in func mode). The 2ac039f rows are the build of Section 15, whose one
``make signoff`` from an empty build folder passed every step; their rows come from the same steps.
