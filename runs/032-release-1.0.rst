Release 1.0: make signoff of both revisions from a clean checkout
==================================================================

``make signoff RECORD=1 RELEASE=1 B0=1`` ran in a fresh clone of e18cef0, with the lock folder beside it, from
14:25 to 17:48, beside the hand-off and budget runs listed below. Every one of its 49 steps passed
(``reports/032-make-signoff.txt``)::

  SIGNOFF-ALL PASS: 49 of 49 passed

This is release 1.0. Both revisions read SIGNOFF PASS at every level in their recorded sign-off runs and again in
their ``--release`` runs, each with the lock compared. The A0 runs include ``goals``, the B0 runs ``frozen``,
``equiv`` and the cell-change goal as well. The records that the runs wrote to runs/signoff.csv equal the committed
ones line for line.

Every database is the file already signed off: ``6_final.odb`` of each A0 level equals run 030's and of each B0
level equals runs 042, 041 and 044's byte for byte, so the layout pictures in ``runs/pictures`` stand. Run 031's
two faults are gone. The release bars ran as runs of their own after each level's record run, and the B0 top built
without a hash race.

Results
-------

================================= ========================== ==========================
figure                            A0                         B0
================================= ========================== ==========================
bank setup / hold                 +16.0 / +6.9 ps            +14.2 / +2.7 ps
expander setup / hold             +77.7 / +7.2 ps            +80.5 / +3.1 ps
top setup / hold                  +200.4 / +5.7 ps           +170.0 / +3.2 ps
worst signal slew, SS             148.9 / 137.3 / 132.0 ps   107.2 / 108.6 / 102.1 ps
B0 cells changed (goal)           --                         299 (827), 159 (698),
                                                             124 (334)
frozen (ports, pins, order,       --                         0 changes at every level
outline, clock tree)
own target checks                 4 of 4 at every level      4 of 4 at every level
scan flush                        16 partition chains and    the same on the B0
                                  45 whole-hierarchy chains  netlists (61 passes)
flat, worst setup                 +19.5 ps (func SS)         +17.7 ps (func SS)
flat, worst hold                  +5.7 ps (FF)               +2.7 ps (FF)
================================= ========================== ==========================

Slews are given for the bank, expander and top in that order. Paths through the SRAMs and the IR drop rest on the
SRAMs' typical-only views, so those figures are estimates.

============================== ========= ========= =======================================================
step                           A0        B0        note
============================== ========= ========= =======================================================
build (bank, expander, top)    4605 s,   3811 s,   the B0 bank and expander built beside the A0 top
                               2530 s,   1322 s,
                               2993 s    2024 s
sign-off record run (same)     393 s,    570 s,
                               328 s,    380 s,
                               1130 s    898 s
release run (same)             426 s,    564 s,
                               355 s,    296 s,
                               1122 s    873 s
flat timing, six sessions      310 to    273 to
                               414 s     335 s
============================== ========= ========= =======================================================

The whole run took 12,211 s at six threads a flow and four for each B0 ECO, against 15,264 s for run 031.

Kept reports
------------

The sign-off figures that the integration notes and the README quote are kept item by item, written by
``flow/report_excerpt.py`` from each record run's report: ``reports/032-<level>-items.txt`` and
``032-<level>-b0-items.txt`` (slack, clocks, electrical, IR drop by rail, power and goals, and frozen for B0).
``reports/032-<level>[-b0]-signoff.txt`` hold each record run's check lines and ``reports/032-release.txt`` the
release runs' lock, frozen and goal lines with their verdicts. ``reports/032-flat.txt``, ``032-targets.txt`` and
``032-scan-flush.txt`` keep the flat timing tables, the target checks and each chain's length and inversion.

Beside the run, in the same clone once each revision's databases were there:

- ``make b0-budget`` timed the A0 databases under the B0 constraints (``reports/032-b0-budget.txt``). Every count
  and slack of the plan's B0 budget table comes out the same.
- ``make handoff-A0`` and ``make handoff-B0`` wrote and read back all 45 files of each revision
  (``reports/032-handoff.txt``). The worst setup and hold of all 36 read-backs equal, to the tenth of a
  picosecond, the worst of the same mode and corner in the record runs' items (``reports/032-*-items.txt``). The
  LEF, Liberty and netlist files equal those of the working build's hand-off. The GDS files compare equal under
  ``strmcmp``, and the SPEF files differ only in their ``*DATE`` line. Five of the B0 SDC files hold the same lines
  as the working build's in another order: ``write_sdc`` wrote the SRAMs' two derate lines in a different place.
  The A0 top's pin count by edge and its clock and port figures were read from these files, as that report shows.

Not covered by this run: the CI check (``.ci/run``), the pictures (not redrawn, since the databases are
unchanged) and ``make model``.
