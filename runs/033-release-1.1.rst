Release 1.1: the hand-off with its supplies, from a clean checkout
==================================================================

``make signoff B0=1 RELEASE=1`` ran in a fresh clone of 8a8ef99, with the lock folder beside it, from 21:56 to
00:58. Every one of its 49 steps passed in 10,969 s (``reports/033-make-signoff.txt``)::

  SIGNOFF-ALL PASS: 49 of 49 passed

``RECORD`` was left off, because no recorded figure changes: each level's ``record`` check compared the run's
figures with the committed runs/signoff.csv and passed, and the clone's runs/signoff.csv is unchanged. Both
revisions read SIGNOFF PASS at every level in their sign-off runs and again in their ``--release`` runs, each with
the lock compared. The B0 runs include ``frozen``, ``equiv`` and the cell-change goal, which is now 345 at the top
(3% of the 11,505 standard cells of run 030's top, from which B0 starts): 299 of 827, 159 of 698 and 124 of 345.

Then, in the same clone, ``make handoff`` wrote all 48 files of each revision and read every level back,
``make handoff-compare`` compared the 36 read-backs with the sign-off runs, and ``make handoff-check-fails`` ran
the read-back on the bank's bad inputs.

This is release 1.1.

Databases
---------

Every database equals release 1.0's (run 032's clone) byte for byte: ``6_final.odb`` of each A0 level and
``build/b0/LEVEL/6_final.odb`` of each B0 level, six of six. The final netlists are equal too. The GDS files
compare equal under ``strmcmp``, and the SPEF files differ only in their ``*DATE`` line. So the layout pictures
in ``runs/pictures`` and every figure of runs 030, 032 and 041 to 045 stand. The commits since release 1.0
change the top's B0 goal, the hand-off scripts and their checks, CI and documents; no stage of the A0 or B0 flow.

========================== ========================== ==========================
figure                     A0                         B0
========================== ========================== ==========================
bank setup / hold          +16.0 / +6.9 ps            +14.2 / +2.7 ps
expander setup / hold      +77.7 / +7.2 ps            +80.5 / +3.1 ps
top setup / hold           +200.4 / +5.7 ps           +170.0 / +3.2 ps
B0 cells changed (goal)    --                         299 (827), 159 (698),
                                                      124 (345)
flat, worst setup          +19.5 ps (func SS)         +17.7 ps (func SS)
flat, worst hold           +5.7 ps (FF)               +2.7 ps (FF)
========================== ========================== ==========================

Paths through the SRAMs rest on the SRAMs' typical-only views, so those slacks are estimates.

============================== ========= ========= ==============================================
step                           A0        B0        note
============================== ========= ========= ==============================================
build (bank, expander, top)    4348 s,   3347 s,   the B0 partitions built beside the A0 top
                               2381 s,   1241 s,
                               2650 s    1733 s
sign-off run (same)            375 s,    435 s,
                               291 s,    311 s,
                               854 s     760 s
release run (same)             391 s,    494 s,
                               333 s,    292 s,
                               1001 s    782 s
============================== ========= ========= ==============================================

Hand-off
--------

``make handoff`` took 11 minutes for both revisions and wrote 16 files a level: GDS, LEF, three Liberty views,
the netlist for timing, the new power-aware netlist ``LEVEL_pg.v``, three SPEF files and six SDC files.

- Read-back (``reports/033-handoff.txt``): in each of the 36 sessions the netlist links, the SPEF annotates every
  loaded net, the SDC resolves every name, OpenSTA reads the Liberty views with no warning, and the LEF and Liberty
  views carry exactly the netlist's ports (172, 467 and 647). The supply check passed in every session:

  - Liberty: ``voltage_map`` of ``VDD`` at 0.63, 0.70 and 0.77 V (slow, typical, fast) as in the kit's files,
    ``pg_pin`` groups ``VDD`` and ``VSS``, and ``related_power_pin`` and ``related_ground_pin`` on every signal
    pin and bus.
  - Abstracts: ``VDD`` ``USE POWER`` and ``VSS`` ``USE GROUND``, with 21 and 21 port shapes on M6 in the bank, 81
    and 84 in the expander, and 45 and 45 on M8 at the top; 1000 database units a micron and every shape on the
    0.001 um grid, as the kit's technology LEF.
  - Power-aware netlists: every instance's supply pins on ``VDD`` or ``VSS`` by its master's LEF, all instances of
    the netlist for timing with the same signal connections, the rest physical cells. A0 has 58,690 instances in
    the bank (31,096 physical, 117,380 supply pins), and the top's file holds both partitions' modules as their own
    files do.

- Comparison (``reports/033-handoff-compare.txt``): the worst setup and hold of all 36 read-backs equal sign-off's
  worst of the same mode and corner, 18 of 18 for each revision, to the tenth of a picosecond.
- Bad inputs (``reports/033-handoff-fails.txt``): the read-back failed on each of the seven spoiled bank files,
  with the finding expected: the cut SPEF, the absent SDC port, the renamed LEF pin, the renamed Liberty pin,
  one ``related_power_pin`` removed, one instance's ``VDD`` left open, and the supply shapes moved off M6.
- Against release 1.0's hand-off (``reports/033-handoff-files.txt``): each Liberty view equals release 1.0's view
  passed through ``flow/handoff_liberty_supplies.py``, byte for byte (18 of 18), so the supplies are all that
  changed in the timing views. The LEF, netlist and SDC files are equal byte for byte (all 36 SDC files this
  time), the GDS files equal under ``strmcmp`` and the SPEF files but for ``*DATE``. The six power-aware
  netlists are new.

The power-aware netlists and Liberty views of this clone also equal those of the working build, 24 of 24.
