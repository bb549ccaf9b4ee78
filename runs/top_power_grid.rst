=================================
Run record: the top's power grid
=================================

Sign-off measured a static drop of 2.11% on VDD and 2.06% on VSS at the top,
against its share of 2% (runs/signoff_top.rst). The analysis feeds each rail
over the top's M9 pins and draws each slice's current, 34.4 mW, at one row
across the middle of the slice, on its M5 supply pins. The worst point lay on
that row in the north slices::

    fail drop/VDD: 2.1104 % (at most 2), 14.8 mV at u_slice_ne (209.256, 162.54)

The analysis' current file showed where the drop arises. Each of a slice's 20
M5 pins of a rail carries about 2.3 mA from that row to the nearest M6 strap,
through a V5 via of two bar cuts, which are as many as a 0.12 um pin holds. The
M7 straps, 10.8 um apart, and the M8 straps, 21.6 um apart, carry it on from
there.

The grid variants below were compared on the floorplan with OpenROAD's
analyze_power_grid, fed over the twelve M9 straps of the first grid, with the
slices' power alone. The spine's 11 mW adds about 0.01 points.

=================================================== =========
Grid                                                Drop VDD
=================================================== =========
first grid (M6 5.4 um, M7 10.8 um, M8 and M9 21.6)  2.10%
M6 straps at half pitch over the slices             2.03%
M8 and M9 at 10.8 um                                1.64%
both                                                1.56%
both, with M7 straps at half pitch over the slices  1.63%
=================================================== =========

M8 and M9 carry no signals, so the top now takes both changes, and its M9
pins double to 24 a rail. The extra M7 straps made the drop worse and were
left out.

Sign-off's ir check, run alone (``--only ir``) on the routed top of the second
pass before its finish stage, fed each rail over its 24 M9 pins and passed::

    PASS  ir           2 of 2 items passed, 359 s
            drop/VDD: 1.4944 % (at most 2), 10.5 mV at u_slice_nw (48.648, 162.54)
            drop/VSS: 1.6757 % (at most 2), 11.7 mV at u_slice_sw (48.84, 52.38)

With the slice's own 0.55%, the unit's drop is 2.23% against 3%. The figure
stands until the top's next full sign-off, which is still to run on the
finished top of this pass.
