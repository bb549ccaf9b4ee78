===============================
Run record: generated tables
===============================

The tables of results in the scan and BIST description and in the run
records of the BIST and the targets are written by scripts from a finished
build, not by hand. Each generated file starts with a comment that names its
generator, the build and commit it was read from, and its inputs. The files
lie in ``runs/tables/`` and are included by the documents. The tables of the
integration notes, the port budgets, the specification and the hand-off
record are written in the same way by ``make doc-tables``
(``scripts/doc_tables.mk``) and are not covered here, nor are the other
targets of ``scripts/reports.mk``.

After ``make signoff``, the tables are made by these commands, where BUILD
is the build folder and COMMIT the commit that it ran on::

    make bist-sim bist-sim-bad BIST_JOBS=2 BUILD_COMMIT=COMMIT \
        FINAL_TOP_NETLIST=BUILD/signoff/hcu/layout/final.v \
        FINAL_SLICE_NETLIST=BUILD/signoff/hcu_slice/layout/final.v
    make record-tables BUILD=BUILD BUILD_COMMIT=COMMIT

``RECORD_BUILD`` names the build (``BUILD`` unless set, and ``build`` where
neither is), and ``RECORD_DIR`` the working folder (``build/records``).
``RECORD_BIST_RESULTS`` names the results of ``make bist-sim``
(``BIST_DIR/runs/results.txt``). A build does not record its commit, so
``record-tables`` stops when ``BUILD_COMMIT`` is not given. Each OpenROAD
session of ``record-tables`` runs on one thread.


1. Tables
=========

The generated tables and their sources are listed below.

=========================== ============================ ================================================ ===================
File                        Generator                    Read from                                        Included by
=========================== ============================ ================================================ ===================
``scan_partitions.rst``     ``scripts/dft_tables.tcl``   ``7_final.odb`` and chain list of both levels    scan and BIST
                                                                                                          description, 2
``scan_chains.rst``         ``scripts/dft_tables.tcl``   the same                                         the same, 2
``bist_macros.rst``         ``scripts/dft_tables.tcl``   the same                                         the same, 4.4
``shift_results.rst``       ``scripts/record_tables.py`` sign-off reports, flat timing of shift at SS and the same, 3
                                                         FF, the unit's shift simulation
``bist_cycles.rst``         ``scripts/record_tables.py`` sign-off reports and gate-level logs, results    the same, 4.3
                                                         of ``make bist-sim``
``bist_runs.rst``           ``tests/bist/bist_runs.py``  logs of ``make bist-sim``                        BIST record, 2
``bist_bad.rst``            ``tests/bist/bist.mk``       log of ``make bist-sim-bad``                     BIST record, 3
``targets_report.rst``      ``scripts/record_tables.py`` ``build/targets/targets.rpt``, the log of        targets record, 2
                                                         ``make targets``
``targets_signoff.rst``     ``scripts/record_tables.py`` the same, the checks' figure files, sign-off     targets record, 2
                                                         reports
``target_stages.rst``       ``scripts/record_tables.py`` ``check_level.tcl`` on ``6_final.odb`` and       targets record, 2
                                                         ``7_final.odb`` of both levels
``targets_bad.rst``         ``scripts/record_tables.py`` the log of ``make targets-bad``                  targets record, 3
``record_steps.rst``        ``scripts/record_tables.py`` times of the steps of ``make record-tables``     this record, 2
=========================== ============================ ================================================ ===================

``make record-tables`` writes every table into ``RECORD_DIR/tables`` and
copies them to ``runs/tables/`` only when all of them were made, so a missing
or unread input leaves the committed tables as they were. The BIST tables
are written by ``make bist-sim`` and ``bist-sim-bad`` themselves, the first
only when every run could be judged, the second only when the bad case failed
as it must. ``bist_cycles.rst`` reads the results of ``make bist-sim`` and
stops unless their netlists are the build's sign-off netlists, compared by
sha256.


2. Runs
=======

The steps of ``make record-tables`` on the release build and their times are
listed below.

.. include:: tables/record_steps.rst


3. Bad case
===========

``make record-tables-bad`` gives the generator of the targets table a
report of ``make targets`` that lacks the line of ``unit:ir_drop``
(``tests/cases/records_bad/``). It passes only when the generator stops with
its own message and writes no file. It printed::

    record_tables targets: tests/cases/records_bad/targets.rpt has no line for unit:ir_drop, targets_report.rst not written
    record-tables-bad: the report without unit:ir_drop gave no table, as it must

The other generators stop on a missing or empty input in the same way.
``dft_tables.tcl`` also stops when a chain list and its database hold
different numbers of scan flops. Given the top's database as the slice's, or
the top's chain list as the slice's, it stopped on that count and wrote no
table.


4. Not checked
==============

- The chain table follows the top's pins to the first flop or slice pin and
  takes each chain's length and parity from the chain lists. It does not
  follow the chains through the flops, which ``check_chains.tcl`` and the
  shift simulation do.
- ``dft_tables.tcl`` counts flops and clock gates by their cell names
  (``SDF*`` for scan flops, ``DFF*``, ``ASYNC_DFF*`` and latches for other
  flops, ``ICG*`` for clock gates).
- The macro coordinates, which ``dft_tables.tcl`` turns by each slice's
  placement in the top, were compared with the SRAM instances of the top's
  GDS in KLayout on an earlier build, not on the release build's GDS.
