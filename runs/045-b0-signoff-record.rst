B0 sign-off with recorded figures and release bars
==================================================

Sign-off runs of B0 in the working build folder: ``signoff run signoff/<level>_b0.toml --record``, the partitions
first and then the top, whose ``levels`` check reads the partitions' verdicts, and then ``--release`` of each level
into ``build/signoff/release/<level>-b0``. Figures through the SRAMs rest on their typical-only views and are
estimates.

The databases:

- expander: run 041's B0 database. The B0 build of the clean checkout (run 031) produced the same
  ``6_final.odb``, ``6_final.v``, Liberty views and LEF, byte for byte.
- bank: rebuilt with ``make b0-bank`` at 9680892, since a stopped ``make b0-top-frozen`` had removed run 042's
  database (run 044). The ECO counted the same 29 added, 208 resized and 62 moved cells and 611 nets, routing
  again needed its second attempt, and the three Liberty views and the LEF are byte for byte those of run 042.
- top: run 044's.

The record runs wrote 15 figures a level to runs/signoff.csv, equal to those of runs 041, 042 and 044 (setup
+14.2 ps and hold +2.7 ps for the bank, +80.5 and +3.1 ps for the expander)::

  SIGNOFF PASS cpa_expander-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS cpa_bank-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS cpa_expander-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults     (--release)

The top's first record run ended ``SIGNOFF FAIL cpa_top-b0 (not signed off): 29 passed; failed: levels``, with
``cpa_bank: no run of its own has judged this GDS``. The top reads the bank's B0 GDS from ``build/b0/views``,
which still held run 042's file, and the bank's sign-off had judged the rebuilt one. The two files differ in 251
records, every one a BGNLIB or BGNSTR date record, and KLayout's layout compare finds them equal, so the rebuilt
file was copied over the view (the step that ``make b0-views`` would take, which would also have rebuilt the
expander's and the top's B0 for the changed ECO script). With the bank's verdict unread, that run had also
counted each bank at its Liberty power only and wrote ``power_mw`` 51.269 for the top instead of 135.59.

To drop that run's rows from runs/signoff.csv the file was checked out again, which also dropped the partitions'
rows of the record runs above. They were put back from the lines that the record runs had written, as ``git
diff`` had printed them, and the top's record was run again::

  SIGNOFF PASS cpa_top-b0: 30 passed; not applicable: antenna, rebuilt, faults, record

Its figures equal run 044's (setup +170.0 ps, hold +3.2 ps, 124 changed cells, 135.59 mW), and runs/signoff.csv
now holds 15 or 16 figures of each B0 level beside A0's.

The release bars then passed at the top too, after the record::

  SIGNOFF PASS cpa_top-b0: 31 passed; not applicable: antenna, rebuilt, faults     (--release)

So each B0 level reads SIGNOFF PASS both with ``--record`` and with ``--release``. A clean checkout builds the
same B0 databases (run 031), but these runs were made in the working build folder and not inside one
``make signoff``, which release 1.0 still needs.

Every B0 item of the work is in these runs: the B0 SDC of each mode, ``[frozen]`` against the A0 database (ports,
pins, pin order, outline, clock tree), ``equiv`` against the A0 final netlist, and the goal on added, resized and
moved cells. The macros and supply shapes were compared by ``flow/b0/compare_frozen.tcl`` in runs 041, 042 and
044. Check lines of each run are in ``reports/045-b0-signoff.txt``.
