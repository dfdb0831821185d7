make signoff from a clean checkout: SIGNOFF PASS at every level, every own check met
====================================================================================

``make signoff RECORD=1`` in a fresh clone of commit 28533e9 (``build/`` empty, six threads for each flow) rebuilt
the bank and the expander side by side, then the top over their views, ran the full sign-off of each level with
``--record``, and then the own checks on the final databases and netlists. It ended
``SIGNOFF-ALL PASS: 23 of 23 passed`` after 11,284 s (3 h 8 min), on a machine that also ran the B0 trials and
two top ECO trials (runs 028 and 029), so the wall time is longer than the flow alone needs. Figures through the
SRAMs rest on their typical-only views and are estimates.

A first attempt at commit a3d8251 lost the expander's detailed route to the kernel's out-of-memory killer
(signal 9 after 31 minutes) while six flat sessions of a trial, a trial sign-off and the B0 work ran beside it.
It was stopped and started again from an empty folder; ``make signoff`` now runs flat timing three sessions at a
time.

.. image:: pictures/cpa_top_6_final.png

.. image:: pictures/cpa_top_6_final_grid.png

Summary (``reports/030-make-signoff.txt``)::

  PASS signoff_bank     SIGNOFF PASS cpa_bank: 27 passed; worst setup +16.0 ps, hold +6.9 ps (908 s)
  PASS signoff_expander SIGNOFF PASS cpa_expander: 27 passed; worst setup +77.7 ps, hold +7.2 ps (846 s)
  PASS signoff_top      SIGNOFF PASS cpa_top: 28 passed; worst setup +200.4 ps, hold +5.7 ps (1012 s)
  PASS scan_flush_top   45 passed, 0 failed (143 s)
  PASS flat_func_fast   setup +411.7 ps, hold +5.7 ps (315 s)
  PASS flat_shift_slow  setup +1021.4 ps, hold +15.6 ps (248 s)

Each sign-off run lists ``lock`` and ``record`` as not applicable: the clean clone has no lock folder beside it,
and ``--record`` writes runs/signoff.csv instead of comparing with it (committed with this record). The
die-area goals passed at every level (41,862.1, 6,729.9 and 7,304.9 um2).

The bank's and the expander's final netlists and views are the same files as those of runs 024 and 023
(``sha256sum`` of ``6_final.v`` and ``cpa_expander_slow.lib``), so their stages repeat exactly. The top's netlist
is the same file as run 029's trial, which started from run 027's routed database: its ECO made the same clock
balance (11 delay buffers out, 3 in, hierarchy mean 506.6 ps at SS) and the same 155 input-port delay buffers.

================================= ================ ================ ==================
figure                            cpa_bank         cpa_expander     cpa_top
================================= ================ ================ ==================
setup, worst mode and corner      +16.0 ps (SS)    +77.7 ps (SS)    +200.4 ps (SS)
hold, worst                       +6.9 ps (FF)     +7.2 ps (FF)     +5.7 ps (FF)
standard cells                    27,592           23,296           11,505
cell area                         3,642 um2        2,967 um2        1,611 um2
starting utilization              53.93%           51.75%           --
SLVT share                        1.4%             0.0%             0.5%
hold-buffer share                 2.30%            1.27%            4.48%
static IR drop, worst rail        0.735% (VDD)     0.37% (VSS)      0.72% (VSS)
clock skew / port skew (SS)       --               --               58.8 / 36.0 ps
port-register clock spread (SS)   39.3 ps          26.2 ps          51.5 ps
================================= ================ ================ ==================

Flat timing of the whole hierarchy (``reports/030-flat-*.txt``), each session from the sign-off exports of the
top and the five partition copies:

====== ======= =========== ========== =================================================================
mode   corner  setup WNS   hold WNS   worst hold path
====== ======= =========== ========== =================================================================
func   SS      +19.5 ps    +18.8 ps   statistics request to a counter's scan input (setup: inside a bank)
func   TT      +337.4 ps   +11.1 ps   slice 2 skid register to ``l2_data[45]``, scan input
func   FF      +411.7 ps   +5.7 ps    slice 2 skid register to ``l2_data[9]``, scan input
shift  SS      +1021.4 ps  +15.6 ps   ``scan_en`` into ``u_config_xfer/config_q[33]`` (the run 027 miss)
shift  TT      +1096.5 ps  +11.1 ps   as func TT
shift  FF      +1136.3 ps  +5.7 ps    as func FF
====== ======= =========== ========== =================================================================

Against run 027, flat hold rose from -6.4 to +15.6 ps in shift at SS and from +0.1 to +5.7 ps at FF, and the
top's own sign-off and flat timing now agree on the worst hold at FF to 0.1 ps. The target check
(``reports/030-targets.txt``) met every target at every level; the census of the final databases is tabled in the
plan's "Cell counts in the final layout" (145,169 standard cells in the unit). The scan flush returned its pattern
on all 16 chains of the partitions and all 45 chains of the whole hierarchy, and the four-state reset simulation
passed in its three cases.

Release bars: ``signoff run ... --release`` read SIGNOFF PASS at every level on the databases of runs 023, 024 and
027 (``reports/028-release-*.txt``), and on run 030's top in the same clean checkout afterwards (29 passed,
``reports/030-release-top.txt``). Run 030's partitions are the same files as those of runs 023 and 024.

Not run here: the B0 stepping (``make signoff B0=1``), whose scripts are not part of this landing.
