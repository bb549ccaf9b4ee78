=======================================
Run record: collar select timed in BIST
=======================================

A second review of the plan found that holding the BIST collar select by case
analysis in both ``func`` and ``bist`` leaves its switch to the SRAM pins
untimed at 850 MHz. The slice's constraints now hold it only in ``func``. The
paths from the select register to the macro pins were reported on the placed
slice (with its routing corridor) in both modes with
``scripts/report_collar_select.tcl``, at SS with ideal clocks.

In ``func`` the report finds no path from ``bist_select_reg``, as the case
analysis intends. In ``bist`` the worst path runs through a chain of seven
buffers and the collar mux to a data pin of ``u_bank_3``::

    59.517   59.517 ^ bist_select_reg/QN (SDFHx1_ASAP7_75t_L)
   100.165  660.301 ^ _22130_/Y (AO21x1_ASAP7_75t_R)
     3.974  664.274 ^ u_bank_3.u_macro/wdata_in[25] (fakeregfile_128x64)
           426.726   slack (MET)

The worst of the select's paths into the four macros has 0.427 ns to spare
at placement. The clock tree, the hold of these paths and
extracted wires are judged by the sign-off of mode ``bist`` on the routed
slice, which has not run yet.
