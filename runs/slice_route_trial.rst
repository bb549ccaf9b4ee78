=========================================
Run record: clock tree and routing trial
=========================================

The placed slice was taken through the new clock tree stage
(``flow/scripts/cts.tcl``) and the global routing half of the new routing stage
(``flow/scripts/route.tcl``), outside the Makefile, with six threads. The input
was the placed database with a setup slack of +0.027 ns at SS with ideal clocks
(22,107 cells, 3,370.7 um2 of cells). The tree stage built the tree, repaired
setup and hold at SS and FF in one session, and legalized. Global routing on M2
to M5 overflowed, so detailed routing was not started.

1. Clock tree
=============

The tree has 579 buffers in five levels, with 494 leaf buffers for 3,928 flops.
The SRAM clock pins (``rclk``, ``wclk``) were taken off the clock net before the
tree was built. The builder reported::

    [INFO CTS-0099]  Sinks 3928
    [INFO CTS-0100]  Leaf buffers 494
    [INFO CTS-0101]  Average sink wire length 125.06 um
    [INFO CTS-0102]  Path depth 5 - 5

The first run hung each SRAM's two clock pins on the nearest leaf buffer. Each
pin loads 25 fF against about 0.6 fF for a flop, so those leaves became slow.
Their flops and the SRAMs were clocked late, the register latencies spread over
57.5 ps at SS and hold repair needed 1,458 buffers. Each SRAM now gets a
``BUFx12`` of its own, fed from the input net of the nearest leaf buffer. The
spread fell to 23.7 ps and the hold buffers to 1,263. The SRAM clock pins still
arrive about 40 ps after the mean of the registers (250 ps against 213 ps at SS),
because a ``BUFx12`` into 50 fF is slower than a leaf into its flops.

Hold repair met the 6 ps margin at both corners. The SRAM inputs need 50 ps of
hold, so most buffers sit on the write data, mask and address pins::

    [INFO RSZ-0046] Found 544 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -46.342 | -7162.271 | u_bank_0.u_macro/wmask_in[31]
        final |       0 |    1263 |            0 |    +2.0% |   6.010 |   0.000 | u_bank_3.u_macro/wdata_in[56]
    [INFO RSZ-0032] Inserted 1263 hold buffers.

Setup needed no repair after the tree. The worst path runs from
``u_pipe_3.from_c5_reg`` to ``u_bank_3.write_word[10]_reg`` (+4 ps).

2. Global routing
=================

The router kept a quarter of the tracks on every layer free, as the platform
does, and ran 50 extra iterations. Its final table was::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              207897        102361           49.24%             2 /  0 / 217
    M3              289736        142843           49.30%             0 /  3 / 55
    M4              222778         50752           22.78%             2 /  1 / 127
    M5              213052         20407            9.58%             0 /  3 / 31
    Total           933463        316363           33.89%             4 /  7 / 430

The overflow lies at the west pair of SRAMs and nowhere else. It is listed below
by place, from the congestion report.

============================================== ========== ========
Place                                          Direction  Overflow
============================================== ========== ========
over ``u_bank_0`` (x 40.0 to 48.4 um)          horizontal 267
over ``u_bank_0``, south edge                  vertical   18
over ``u_bank_1`` (x 59.2 to 67.5 um)          horizontal 41
over ``u_bank_1``, south edge                  vertical   21
over ``u_bank_2`` (x 67.5 to 75.9 um)          horizontal 28
channel between ``u_bank_0`` and ``u_bank_1``  horizontal 7
mouth of that channel (y 65.5 to 70.1 um)      vertical   48
============================================== ========== ========

Most markers are on gcells of zero horizontal capacity over an SRAM, where M2 to
M4 are obstructed and M5 runs only vertically. The nets there join cells west of
``u_bank_0`` (x 36 to 39 um) to cells or SRAM pins in the channel (x 48 to 56
um), at the same height. Among them are hold buffers placed west of the SRAM
that drive its pins on the channel side (for example ``hold4401`` to
``u_bank_0.u_macro/wdata_in[44]``), scan links that cross the SRAM, and
``u_pipe_1`` logic split across it. The only way round is through the channel's
south mouth, which is itself over capacity. The channel of 10.8 um carries both
facing SRAMs' pins, their collars and registers, and the hold buffers of 1,024
pins, and spills over the back of ``u_bank_0``. The cure lies in the floorplan
and placement (a wider bank channel, or cells kept off the strip west of
``u_bank_0`` that serves the channel), not in the router's settings.

3. Figures
==========

The figures after the tree and after global routing are listed below. Slack
after the tree comes from placement estimates with clock wires on M5, and after
global routing from the routes' estimates. Skew is the spread of the mean clock
latency over the flops. ``report_clock_skew``, which counts the SRAM pins too,
gave 102 ps.

============================ ============== ================ ==============
Figure                       After the tree After global     After detailed
                                            routing          routing
============================ ============== ================ ==============
Setup WNS, SS (ns)           +0.004         -0.036           not run
Setup TNS, SS (ns)           0.000          -1.472           not run
Hold WNS, SS (ns)            +0.021         +0.017           not run
Setup WNS, FF (ns)           +0.234         +0.198           not run
Hold WNS, FF (ns)            +0.005         -0.006           not run
Register skew, SS / FF (ps)  23.7 / 19.8    not measured     not run
Insertion, SS / FF (ns)      0.213 / 0.121  not measured     not run
Hold buffers                 1,263          1,263            not run
Hold buffer share of cells   2.6%           2.6%             not run
Overflow                     not run        430              not run
Router violations            not run        not run          not run
Placed cells                 23,953         23,953           not run
Cell area (um2)              3,569.9        3,569.9          not run
Utilization                  50.8%          50.8%            not run
============================ ============== ================ ==============

The functional mode gave the same slack after the tree to within 1 ps.

4. Run times
============

The tree stage took 161 s, and 122 s when repeated with the same result. Global
routing took 452 s, of which 6 min 38 s in the router. Both ran on six threads
of a shared machine.

5. Not checked
==============

Detailed routing, extraction with ``rcx_patterns.rules`` and the routed figures
were not run, so those parts of ``route.tcl`` are untested. No repair followed
global routing. Fill cells were not inserted, and sign-off was not run on either
database. In the two-corner session the fast RVT library's ``XOR2``, ``XNOR2``
and ``HAxp5`` cells have arcs that the slow library lacks (STA-1111, 28
warnings), so fast-corner timing through those arcs is unverified. The builder's
dummy loads were switched off, since with both corners loaded it found no master
for its inverter (CTS-0118). ``insert_buffer`` stopped with EST-0104 after the
clock pins were reconnected, so the SRAM clock buffers are made in the database
directly.


6. Second run, with the routing corridor
========================================

After the corridor over the SRAM row was added to the slice's floorplan, the
two stages ran through the Makefile (``make slice-route THREADS=8``) on the new
placement. Detailed routing first stopped at once on a deprecated option::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The layers were already set by ``set_routing_layers``, so the option was
removed. The second attempt routed globally without overflow and converged in
four iterations of the detailed router::

    [INFO DRT-0199]   Number of violations = 8493.
    [INFO DRT-0199]   Number of violations = 1533.
    [INFO DRT-0199]   Number of violations = 1082.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 0.

The figures of this run are listed below. Extracted figures use the platform's
``rcx_patterns.rules``. The tree stage took 132 s and the routing stage 1,158 s.

============================ ============== ================ ==============
Figure                       After the tree After global     After detailed
                                            route            route, extracted
============================ ============== ================ ==============
Setup WNS / TNS at SS        +0.008 / 0 ns  -0.028 / -0.78   0.000 / 0 ns
Hold WNS at SS               +0.019 ns      +0.019 ns        +0.022 ns
Setup WNS at FF              +0.250 ns      +0.275 ns        +0.273 ns
Hold WNS at FF               +0.005 ns      -0.016 ns        -0.020 ns
Insertion delay, SS / FF     0.215 / 0.122  n/r              n/r
Hold buffers                 1,290 (2.6%)   same             same
Overflow                     n/r            0                n/r
Router violations            n/r            n/r              0
Wire length                  n/r            n/r              176,299 um
Utilization                  50.7%          50.7%            50.7%
============================ ============== ================ ==============

Hold at FF misses by 20 ps after extraction, and no repair followed routing.
That is the first ECO of the routed slice. Fill, the GDS and sign-off were not
run on it.
