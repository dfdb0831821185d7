make signoff with B0 from a clean checkout: every build and own check, no sign-off step
=======================================================================================

``make signoff RECORD=1 RELEASE=1 B0=1`` in a fresh clone of a9cf65f, with the lock folder beside it so that
sign-off's ``lock`` check ran, started at 08:59 on a machine that also ran the B0 work of run 044 and a CI check.
It was meant to be release 1.0 and is not.

Sign-off refuses ``--record`` with ``--release``::

  $ signoff run signoff/cpa_bank.toml --record --release
  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``flow/signoff_all.py`` passed both flags to every sign-off run, so each sign-off step of both revisions stopped
at once, and the summary can't pass. The builds and the own checks went on. ba578b5 makes the release bars a run
of their own for each level after its sign-off run, and schedules every step by what it needs, so that the B0
partitions build beside the A0 top.

A0
--

Every A0 build and own check passed, and the A0 databases are the same files as run 030's: ``6_final.odb`` and
``6_final.v`` of all three levels compare equal byte for byte (the GDS and SPEF differ only in their date
headers). This also shows that the ECO procedures shared in a9cf65f changed nothing.

====================== ======== ================================================================================
step                   time     result
====================== ======== ================================================================================
build_expander         3684 s   exit 0
build_bank             6356 s   exit 0
build_top              3950 s   exit 0
signoff (3 levels)     1 s      SIGNOFF ERROR, as above
targets (3 levels)     <1 min   4 of 4 targets met at each level
census (3 levels)      2 s      standard cells 27,592 / 23,296 / 11,505, as in run 030
scan_flush_partitions  80 s     16 passed
scan_flush_top         265 s    45 passed
xreset, stage_hashes   19 s     passed
flat, func SS/TT/FF    ~7 min   setup +19.5 / +337.4 / +411.7 ps, hold +18.8 / +11.1 / +5.7 ps
flat, shift SS/TT/FF   ~6 min   setup +1021.4 / +1096.5 / +1136.3 ps, hold +15.6 / +11.1 / +5.7 ps
====================== ======== ================================================================================

Flat timing ran from the flow's netlists and SPEF, since no sign-off run had written its export, and read the
same figures as run 030's flat timing from the exports.

The release bars were then run by hand in the clone with ``signoff run signoff/<level>.toml --release -j 4``,
the lock compared each time (``reports/031-release-a0.txt``)::

  SIGNOFF PASS cpa_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cpa_expander: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cpa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

B0
--

``b0_build_expander`` (1489 s) and ``b0_build_bank`` (3889 s) passed. Their databases, Liberty views and LEF are
the same files as run 041's expander and as the bank rebuilt in run 045, whose views are run 042's. The frozen
compare and the target check passed at both partitions. ``b0_build_top`` failed at once::

  /bin/sh: 1: cannot open build/b0/cpa_bank/eco.hash.sums: No such file
  make[1]: *** [flow/b0.mk:150: build/b0/cpa_bank/eco.hash] Error 1

``make b0-top`` and ``make b0-bank-frozen`` ran side by side, and both stamped the bank's B0 hashes, with the same
temporary file names. 9680892 names those files by the shell's PID, and ba578b5 runs the frozen compare without
make. The top's B0 steps, the B0 scan flush and B0 flat timing did not run (``reports/031-make-signoff.txt``
lists every step). ``make b0-top`` was then run by hand in the clone. It counted the same 17 added, 77 resized and
30 moved cells as run 044, and its ``6_final.odb`` and ``6_final.v`` are run 044's files. So every B0 database
that run 045 signed off is the one that a clean checkout builds. The B0 scan flush was run by hand on netlists
written from the clone's three B0 databases (the commands of the ``b0_scan_flush`` step): every partition chain
and all 45 chains of the whole hierarchy returned their pattern, 61 passes and no failure.

The run took 15,264 s in all. The next one schedules each step by what it needs, so that the B0 bank (about 65
minutes) builds beside the A0 top rather than after A0's flat timing.
