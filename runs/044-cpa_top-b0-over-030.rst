Top B0 ECO over run 030's top: every check met but levels and record
=====================================================================

``make b0-top`` with the B0 scripts of fc87361 (before the shared ECO procedures of a9cf65f), on a copy of run
030's A0 top and the partitions' B0 views of runs 041 and 042, then ``signoff run signoff/cpa_top_b0.toml -j 4``,
flat timing of the B0 hierarchy (``flow/flat_timing.py --revision B0``), the target check, the frozen-layout
compare and ``make handoff REVISION=B0``. Figures through the SRAMs rest on their typical-only views and are
estimates.

Run 043 had put B0 on run 027's top, which run 030 replaced. Run 030's top starts from a better place under the
B0 constraints (plan, "B0 stepping"): no hold endpoint fails, its worst is +0.7 ps at FF on the scan input of
``g_slice[2].u_egress/l2_data[9]``, and 26 nets read over 110 ps at SS, 11 of them L2 data ports. The ECO raised
77 drivers, most output buffers of the L2 ports (``output336``, BUFx2 to BUFx3, at 132.0 ps) and the
configuration inverters into the expander. repair_design buffered seven nets, and hold repair at 3 ps over the B0
uncertainty mended nine endpoints at FF with nine buffers::

  b0: 11505 standard cells at the start, at most 345 added, resized or moved
  b0: 17 cells added, 77 resized, 30 moved: 124 of at most 345
  b0: 187 nets to route again

The router needed one attempt and ended with no violation.

The sign-off ended ``SIGNOFF FAIL cpa_top-b0 (not signed off): 29 passed; failed: levels, record``
(``reports/044-top-b0-signoff.txt``), as run 043 did: ``record`` has no ``cpa_top-b0`` row, and ``levels`` reads
the partitions' B0 reports, which fail their own ``record``. Both wait for the runs with ``--record``. Equiv,
frozen (ports, pins, pin order, outline, clock tree; 300 nets rerouted), the goal (124 changed cells against the
334 of the configuration), slew (worst 102.1 ps against 110) and the bench passed.

============================== ===================== =====================
figure                         A0 (run 030)          B0 (this run)
============================== ===================== =====================
constraints                    A0                    B0
setup, SS / TT / FF            +200.4 / +344.1 /     +170.0 / +344.3 /
                               +419.1 ps             +419.3 ps
hold func, SS / TT / FF        +15.5 / +11.1 /       +21.2 / +9.9 /
                               +5.7 ps               +3.2 ps
hold shift, SS / TT / FF       +15.2 / +11.1 /       +21.2 / +9.9 /
                               +5.7 ps               +3.2 ps
worst signal slew (limit)      132.0 ps (150)        102.1 ps (110)
signal nets over 110 ps, SS    26 (B0 budget)        0
cells added / resized / moved  --                    17 / 77 / 30
standard cells                 11,505                11,522
cell area                      1,611.3 um2           1,615.0 um2
clock skew / port skew (SS)    58.8 / 36.0 ps        59.2 / 36.0 ps
clock pin slew at TT           54.7 ps               54.8 ps
IR drop                        0.725%                0.725%
power at TT (workload)         135.6 mW              135.6 mW
============================== ===================== =====================

Setup at SS lost 30.4 ps on the path from ``g_slice[0].u_egress/bank_ready`` into bank 0's ``l2_ready`` pin, the
path and cause of run 043: the bank's B0 view asks more setup at that pin, where the bank's repair_design put a
buffer on the wire from the pin.

Own checks: ``make targets-check`` on the B0 database read SLVT 0.5%, hold buffers 4.51% of cell area, the spine
11.61 um and a port-register clock spread of 51.5 ps at SS. ``flow/b0/compare_frozen.tcl`` found the five
partitions in place and all 14,790 VDD and 15,052 VSS shapes unchanged.

Flat timing of the B0 hierarchy, with the partitions' B0 sign-off exports of runs 041 and 042 and the top's of
this run, is met in every mode and corner, which closes run 043's ``scan_en`` miss:

====== ======= ========= ========= ==================================================================
mode   corner  setup WNS hold WNS  worst hold path
====== ======= ========= ========= ==================================================================
func   SS      +17.7     +18.8     inside a bank, ``u_input`` slot to slot (scan input)
func   TT      +336.8    +8.8
func   FF      +411.0    +2.7      inside banks 0, 2 and 3, ``u_input/g_slot[5].word_q[28]`` scan input
shift  SS      +1021.4   +18.8
shift  TT      +1096.5   +8.8
shift  FF      +1136.3   +2.7      as in ``func``
====== ======= ========= ========= ==================================================================

The B0 hand-off read every level back in each mode and corner with the sign-off figures of runs 041, 042 and
this run (the top: setup +170.0 / +344.3 / +419.3 ps and hold +21.2 / +9.9 / +3.2 ps at SS / TT / FF).

A later ``make b0-top-frozen`` in the same build folder found the B0 stage hashes changed by the shared ECO
procedures of a9cf65f and began to rebuild the bank's B0. It was stopped, and the bank's B0 database in this
folder is gone. The scan flush of the B0 netlists was not run here. Both are part of the clean rebuild.
