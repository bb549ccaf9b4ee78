===================================
Run record: flat timing of the unit
===================================

``make flat-timing`` linked the final netlists that sign-off exported for both
levels (``build/signoff/*/layout/final.v``), read the top's extracted SPEF and
each slice copy's SPEF under its instance, and timed the unit in ``sta`` with
``constraints/hcu.sdc`` in each mode, one session a mode and corner
(``scripts/flat_timing.tcl``). In func mode the four collar select registers
are held as the slice's own SDC holds them. The run used the final top of the
second pass (flow of commit 928221d) and the signed-off slice. It exits 1,
since hold misses.


1. Slack
========

The worst slack of each mode and corner is listed below, in ps, with the first
pass's hold in the last column.

====== ====== ========== ========= ========== ========= ======== ===========
Corner Mode   Setup WNS  Setup TNS Hold WNS   Hold TNS  Hold     Hold WNS,
                                                        misses   first pass
====== ====== ========== ========= ========== ========= ======== ===========
SS     func   +7.6       0         -35.0      -962.2    218      -13.6
SS     bist   +7.6       0         -35.0      -962.2    218      -13.6
SS     shift  +4,873.4   0         -19.6      -51.5     5        -34.4
FF     func   +250.2     0         -49.2      -1,400.5  154      -31.1
FF     bist   +250.2     0         -49.2      -1,400.5  154      -31.1
FF     shift  +5,100.3   0         -13.2      -64.8     8        -15.2
====== ====== ========== ========= ========== ========= ======== ===========

Setup is met in every mode. The hold misses in func and bist are the top's own
(worst ``u_crossbar.slot_rank[24]_reg`` to ``u_crossbar.slot_slice[11]_reg``
at FF), which its block sign-off finds at -50 ps, and which the top's finish
ECO would repair. In shift the worst is the removal check of ``rst_n`` at
``u_reset_sync.sync_stage[1]_reg``. Its input delay counts from the mean
clock arrival of all registers, which flat timing takes over the slices'
registers as well, about 40 ps earlier than the top's own.


2. Clock arrival and port skew
==============================

Insertion delay is the capture clock's latency at every register that ends a
setup path. Port skew is OpenSTA's clock skew of the worst path to each
endpoint through a slice's data pins (764 paths). The figures are listed
below, in ps.

=============================== ============= =============
Figure                          SS            FF
=============================== ============= =============
top registers, mean (min, max)  517 (372-593) 296 (207-354)
slice registers, mean           468 to 485    277 to 287
slice registers, min to max     457 to 532    270 to 320
port paths, setup skew          28 to 177     34 to 116
port paths, hold skew           -147 to 2     -87 to -5
port paths, setup WNS           +340          +723
port paths, hold WNS            +40.9         +5.9
=============================== ============= =============

The slices' registers are clocked about 40 ps before the top's on average at
SS, and every path through the slice pins meets setup and hold.


3. Bad case
===========

``make flat-timing-bad`` reads ``tests/cases/flat_bad/tight_clock.sdc`` after
the unit's SDC, which sets the clock to 0.9 ns, and passes only if the flat run
reports a setup miss. On the second pass's top it printed::

    flat timing failed the tightened clock (setup -268.4 ps), as it must


4. Third pass
=============

``make flat-timing`` and ``make flat-timing-bad`` ran again on the signed-off
top of the third pass (flow of commit bdcea17) and the same slice, with the
netlists and parasitics of their sign-off runs. The figures are in ps.

====== ====== ========== ========= ========== ========= ========
Corner Mode   Setup WNS  Setup TNS Hold WNS   Hold TNS  Hold
                                                        misses
====== ====== ========== ========= ========== ========= ========
SS     func   +6.1       0         +3.6       0         0
SS     bist   +6.1       0         +3.6       0         0
SS     shift  +4,913.4   0         -11.7      -23.3     2
FF     func   +305.0     0         -16.8      -5,575.1  694
FF     bist   +305.0     0         -16.8      -5,575.1  694
FF     shift  +5,104.9   0         -1.8       -3.5      3
====== ====== ========== ========= ========== ========= ========

Setup is met everywhere, and hold at SS in func and bist. A query on the FF
func run (the same script with a count of the missing endpoints by
startpoint appended, run by hand) found every one of the 694 misses
starting at an input port: 288 at ``color_in_data``, 241 at ``lane_inc``,
149 at ``lane_bin``, 6 each at ``lane_valid`` and ``rdo_ready``, 2 at
``scan_in`` and one each at ``reg_wdata`` and ``reg_addr``; no path from a
register misses hold. The worst is ``lane_bin[49]`` to
``beat_slice[8]_reg/D`` (-16.8 ps), which the top's own sign-off reads at
+2.9 ps. The SDC takes its port reference from the register nearest the
mean clock arrival, and flat timing takes that mean over the slices'
registers too, which are clocked earlier (means at FF: top 281.6 ps, slices
265.9 to 275.8 ps), so each input launches earlier. In shift the worst are
``color_in_valid`` to ``color_mid_valid_reg`` at SS (-11.7 ps) and the
removal check of ``rst_n`` at FF (-1.8 ps), both for the same reason.

The paths through the slices' pins meet setup and hold at both corners
(hold WNS +58.0 ps at SS, +18.6 ps at FF; port hold skew -157.9 to -13.0 ps
at SS, -90.5 to -15.1 ps at FF). ``make flat-timing-bad`` printed::

    flat timing failed the tightened clock (setup -269.9 ps), as it must

The input hold misses in flat timing stay open: the top's sign-off meets
them against its own reference, and which reference a chip's input timing
will use is left to integration (*Chindwin-HCU integration notes*, Section 3).


5. Balanced tree on the 53% slice
=================================

``make flat-timing`` ran on the top of the balanced tree (flow of commit
a705354, the top's sign-off export from before its routed ECO stage) and the
53% slice, with the unit's own port reference, the mean over every register
of the flat unit. Every mode passes at both corners, so the command exits 0.
The figures are in ps.

====== ====== ========== ========= ========== ========= ========
Corner Mode   Setup WNS  Setup TNS Hold WNS   Hold TNS  Hold
                                                        misses
====== ====== ========== ========= ========== ========= ========
SS     func   +9.3       0         +22.0      0         0
SS     bist   +9.3       0         +22.0      0         0
SS     shift  +4,879.7   0         +28.4      0         0
FF     func   +258.8     0         +0.6       0         0
FF     bist   +258.8     0         +0.6       0         0
FF     shift  +5,119.9   0         +3.8       0         0
====== ====== ========== ========= ========== ========= ========

The paths through the slices' pins meet hold by 97.0 ps at SS and 36.5 ps at
FF (port hold skew -111.4 to -56.4 ps at SS). With the slices' registers
balanced to the spine's (runs/clock_tree.rst), the flat reference and the
top's own lie within a few ps, and the 694 input misses of the third pass
are gone. The top's own sign-off on the same database still reads hold at
-2.8 ps at FF on 57 inputs of the first color station, against its own
reference and the slice views (runs/signoff_top.rst).

6. Final build
==============

``make flat-timing`` ran on sign-off's exports of the final build (top of
the flow of commit 68f590c, slice of commit 98cb850), with
``scripts/flat_design.tcl`` of commit d2cf084. Every mode passes at both
corners, and ``make flat-timing-bad`` fails its tightened clock as it must.
The figures are in ps.

====== ====== ========== ========= ========== ========= ========
Corner Mode   Setup WNS  Setup TNS Hold WNS   Hold TNS  Hold
                                                        misses
====== ====== ========== ========= ========== ========= ========
SS     func   +7.3       0         +24.4      0         0
SS     bist   +7.3       0         +24.4      0         0
SS     shift  +4,881.0   0         +26.4      0         0
FF     func   +248.6     0         +4.1       0         0
FF     bist   +248.6     0         +4.1       0         0
FF     shift  +5,110.5   0         +4.1       0         0
====== ====== ========== ========= ========== ========= ========

The first run on this build read setup at -4.6 ps at SS on five lane inputs
(``lane_bin[41]`` to ``beat_slice[6]_reg``, behind two ``HB4xp67`` hold
cells). The script read the SDC before the parasitics, so the unit's port
reference was picked on unannotated wires and came at 482.8 ps
(``u_slice_ne/u_front.head_inc[27]_reg/CLK``, late arrival). With the
parasitics read first, as sign-off reads them, the reference is
``u_slice_ne/u_readout.capture_word[23]_reg/CLK`` at 470.9 ps, 2.7 ps after
the top's own (``u_crossbar.upd_inc[29]_reg/CLK`` at 468.2 ps), and the
same path meets setup by 7.3 ps. The runs of Sections 1 to 5 read in the
old order, so their port figures carry the same kind of offset.

7. Release build
================

``make flat-timing`` ran inside ``make signoff`` of the release build, on
sign-off's exports of both levels (flow of commit 2bbd035, from an empty
build folder; runs/release.rst, Section 8). The top's finish and Vt-swap
sessions counted input setup from the flat reference there (16.8 ps after
the top's own at SS), where the first release build of commit 62113fc had
missed setup by 6.8 ps at SS on three lane inputs. Every mode passes at
both corners, and ``make flat-timing-bad`` fails its tightened clock as it
must. The figures are in ps.

====== ====== ========== ========= ========== ========= ========
Corner Mode   Setup WNS  Setup TNS Hold WNS   Hold TNS  Hold
                                                        misses
====== ====== ========== ========= ========== ========= ========
SS     func   +7.9       0         +25.8      0         0
SS     bist   +7.9       0         +25.8      0         0
SS     shift  +4,859.3   0         +29.2      0         0
FF     func   +242.0     0         +3.5       0         0
FF     bist   +242.0     0         +3.5       0         0
FF     shift  +5,103.5   0         +4.1       0         0
====== ====== ========== ========= ========== ========= ========

The worst setup path is ``lane_bin[40]`` to ``beat_slice[7]_reg`` (+7.9 ps
at SS); the top's own sign-off reads it at +24.0 ps. The 16.1 ps between
them is the difference of the two references on this build
(``u_slice_ne/u_pipe_2.word_c4[26]_reg/CLK`` at 497.3 ps against the top's
at 481.2 ps, late arrivals at SS), 0.7 ps less than the offset that the
finish sessions used.


8. Annotation and the SRAM's derate
===================================

From commit 35cb2c2 flat timing stops unless every driver with a load is
annotated at both levels, and it gives ``fakeregfile_128x64`` the derate
of 10% (0.90 early, 1.10 late, on its cell delays) that the slice's own SDC
gives it; before, it read only the top's SDC with its 5%. The build of
commit 208a473 (runs/release.rst, Section 14) was read with both, on
sign-off's exports of both levels. Each session's annotation report lists
27 unannotated drivers, all of them ``reg_wdata`` inputs that nothing
reads, and no driver partly annotated. The figures are in ps.

====== ====== ========== ========= ========== ========= ========
Corner Mode   Setup WNS  Setup TNS Hold WNS   Hold TNS  Hold
                                                        misses
====== ====== ========== ========= ========== ========= ========
SS     func   +6.1       0         +26.9      0         0
SS     bist   +6.1       0         +26.9      0         0
SS     shift  +4,860.9   0         +26.9      0         0
FF     func   +249.0     0         +5.4       0         0
FF     bist   +249.0     0         +5.4       0         0
FF     shift  +5,099.0   0         +5.4       0         0
====== ====== ========== ========= ========== ========= ========

The worst setup path lies inside each slice, from ``u_pipe_3.from_c3_reg``
(+6.1 ps, the slice's own sign-off reads +6.0 ps), and the worst hold path
ends at an SRAM's write data pin (``u_slice_sw/u_bank_3.write_word[3]_reg``
to ``wdata_in[3]``, +5.4 ps at FF). The lane inputs that missed on the
build of commit f749fa2 now read +15.4 ps at SS (``lane_bin[173]`` to
``beat_slice[28]_reg``) and hold +16.3 ps at FF.

The derate moves the paths that leave an SRAM by 10.9 ps, and no path
into one, since it acts on the macro's delays and not on its checks. In a
session of the same exports with the macro's derate set back to 5%, the
worst read path (``rdata_out`` to a ``read_word`` register) read 846.8 ps
of setup at SS against 835.9 ps with it, and 183.2 ps of hold at FF
against 172.3 ps. The worst write path read the same either way.

``make flat-timing-bad`` now also runs flat timing with ``u_slice_se``'s
parasitics replaced by a file that holds the clock port's net alone, and
passes only on the annotation check's own stop.


9. Not checked
==============

Paths that touch the SRAMs rest on their typical-only view.
