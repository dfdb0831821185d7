Release 1.2: A0, B0 and C0 signed off from a clean checkout
===========================================================

``make signoff B0=1 C0=1 RECORD=1 RELEASE=1`` ran in a fresh clone of fe1b10e, with the lock folder beside it and
an empty build folder, from 18:09 to 00:12. All 79 of its steps passed in 21,657 s
(``reports/056-make-signoff.txt``)::

  SIGNOFF-ALL PASS: 79 of 79 passed

All three revisions read SIGNOFF PASS at every level, in a sign-off run with ``--record`` and in a ``--release``
run, each with the lock compared and ``signoff/pending`` empty. The C0 top's sign-off passed ``levels`` on the
partitions' recorded runs. ``--record`` left the A0 and B0 rows of runs/signoff.csv as they were and added the C0
rows, committed with this record. This is release 1.2, commit fe1b10e.

What passed
-----------

- Every A0 and B0 step: the builds, the sign-off runs with ``--record`` and the ``--release`` runs of all six
  levels, each SIGNOFF PASS with the lock compared, and the target checks, census, frozen compares, scan flushes,
  reset simulation, stage hashes and flat timing in both modes at SS, TT and FF of each revision. The figures
  equal runs/signoff.csv (the clone's file is unchanged for A0 and B0), and all A0 and B0 steps had ended by 21:50.
- The C0 bank and expander: builds, sign-off with ``--record`` (SIGNOFF PASS cpa_bank-c0: 29 passed, setup +14.7
  ps, hold +3.7 ps; SIGNOFF PASS cpa_expander-c0: 29 passed, setup +66.4 ps, hold +4.8 ps), ``--release`` runs
  (30 passed each), target checks, census, spare lists and frozen compares against B0.
- The C0 top: build, target check, census, spare list and frozen compare against B0, and the scan flush of the
  whole C0 hierarchy (61 passed).
- The C0 top's sign-off with ``--record`` (SIGNOFF PASS cpa_top-c0: 30 passed; setup +178.7 ps, hold +6.1 ps),
  its ``--release`` run (31 passed), and flat timing of the C0 hierarchy in both modes at SS, TT and FF.

Databases
---------

``6_final.odb`` and ``6_final.v`` of every A0 level (``build/flow``) and every B0 level (``build/b0``) equal release
1.1's (run 033's clone) byte for byte, twelve of twelve. The C0 bank's ``6_final.odb`` and ``6_final.v`` equal
those of the working build from which runs 054 and 055 read their figures, and so do the C0 expander's; their
GDS files compare equal under ``strmcmp``. The C0 top's database, netlist and GDS equal the working build's in the
same way (run 055's top).

Why it took six hours: the order of the steps
---------------------------------------------

The run started its steps in list order within its memory budget (three builds at once). A0 and B0 come first
in the list, so each time memory came free an A0 or B0 sign-off, flat or release step took it, and the C0
expander's build, on which the C0 top and its sign-off wait, started only at 21:06, 2 h 58 min into the run,
when the A0 and B0 steps ahead of it had run dry. The C0 bank's build, which started at once beside the A0
partitions, took 13,229 s (3 h 40 min) with two other builds and several sign-off runs on the machine.

=================== ======== ======== ========
build               start    end      seconds
=================== ======== ======== ========
A0 expander         18:09    18:52    2,613
A0 bank             18:09    19:27    4,726
A0 top              19:36    20:18    2,518
B0 expander         19:03    19:22    1,134
B0 bank             19:27    20:29    3,705
B0 top              20:29    21:06    2,240
C0 bank             18:09    21:49    13,229
C0 expander         21:06    22:48    6,119
C0 top              22:48    23:41    3,136
=================== ======== ======== ========

The last A0 or B0 step ended at 21:50.

``make signoff`` now starts the step with the longest estimated chain to the end of the run first, makes each
top's partition views in the top's build step, and runs every step with slack on the estimates at nice 10, so
that the critical chain's flows get the cores (commits 00b01da and cd7507e). On this run's step times the dry
run gives 326 minutes, with the C0 bank's build, the C0 top's build and the C0 top's sign-off and release runs on
the critical chain; the C0 bank alone, at nice 0, should take less than here.

Power, B0 and C0
----------------

Peak is the ``workload`` bench run at TT, on sign-off's parasitics and activity (``make power-breakdown``; B0
from run 046, on the databases that this run rebuilt byte for byte, C0 from runs 054 and 055). Idle is
the project's own simulation of the final netlists with clocks running, configuration written and no requests
(``make power-sim RUN=idle``), read by the same breakdown. Every figure through the SRAMs rests on their
typical-only views and is an estimate. Each SRAM is its Liberty power plus the specification's 3 mW, as sign-off
counts it.

Peak, mW at TT (``reports/046-*-workload.txt``, ``reports/054-*-c0-power.txt``, ``reports/055-top-c0-power.txt``):

=========================== ======== ======== ======== ======== ======== ======== ========= =========
group                       bank B0  bank C0  exp. B0  exp. C0  top B0   top C0   unit B0   unit C0
=========================== ======== ======== ======== ======== ======== ======== ========= =========
clock tree                  1.904    1.475    1.963    1.700    1.835    1.642    11.415    9.240
clock gates                 0.010    0.039    0.005    0.018    0.023    0.024    0.070     0.196
register clock pins         2.902    0.955    2.757    1.433    1.211    0.782    15.578    6.036
registers (data)            0.201    0.195    0.280    0.289    0.228    0.235    1.313     1.302
combinational logic         1.196    1.306    1.964    1.868    0.701    0.506    7.448     7.598
standard cells              6.214    3.969    6.970    5.307    3.999    3.189    35.825    24.372
SRAMs                       14.866   14.866   40.301   40.301   --       --       99.764    99.764
level total                 21.080   18.835   47.271   45.608   135.589  124.135  135.589   124.135
C0 goal                     --       20.458   --       46.574   --       132.006  --        132.006
=========================== ======== ======== ======== ======== ======== ======== ========= =========

Idle, mW at TT (``reports/046-*-idle.txt``, ``reports/055-bank-c0-idle.txt``, ``reports/055-expander-c0-idle.txt``,
``reports/056-top-c0-idle.txt``):

=========================== ======== ======== ======== ======== ======== ======== ========= =========
group                       bank B0  bank C0  exp. B0  exp. C0  top B0   top C0   unit B0   unit C0
=========================== ======== ======== ======== ======== ======== ======== ========= =========
clock tree                  0.792    0.823    1.277    0.708    0.800    0.920    5.244     4.918
clock gates                 0.004    0.026    0.001    0.007    0.006    0.008    0.023     0.120
register clock pins         1.082    0.292    2.248    0.540    0.103    0.102    6.680     1.810
registers (data)            0.010    0.010    0.007    0.008    0.006    0.006    0.052     0.054
combinational logic         0.021    0.029    0.014    0.019    0.063    0.061    0.163     0.196
standard cells              1.909    1.180    3.547    1.282    0.978    1.097    12.161    7.099
SRAMs                       14.866   14.866   40.293   40.293   --       --       99.757    99.757
level total                 16.775   16.046   43.842   41.576   111.919  106.856  111.919   106.856
=========================== ======== ======== ======== ======== ======== ======== ========= =========

The top's columns are its own cells, and its level total counts each partition with its own run, as sign-off
does; the unit's columns are the whole hierarchy (four banks, the expander and the top's own cells). Standard
cells are the level total less the SRAMs; the top's own and the unit's are the sum of their group rows.

At the workload, C0's standard cells draw 36.1% less than B0's in the bank, 23.9% less in the expander, 20.3%
less in the top's own cells and 32.0% less over the whole unit. Almost all of it is the clock network: the
flops' clock pins draw 6.04 mW against 15.58 mW over the unit, and the tree 9.24 mW against 11.42 mW, while the
logic and the registers' data power stay within 0.15 mW of B0's. Idle, the unit's standard cells draw 7.10 mW
against 12.16 mW; the top's own cells draw 0.12 mW more than B0's, since its tree is longer to meet the C0
partitions' later registers. The SRAMs' clocks run in idle as at the workload, so the 14 SRAMs' 99.76 mW stay,
and sixteen units draw 1986.2 mW at the workload (B0 2169.4) and 1709.7 mW idle (B0 1790.7).

The idle run of the C0 top is new here: run 055 had simulated the third top's netlist, which lacks the final top's
20 buffers on scan inputs. On the final netlists (the working build of fe1b10e) the SAIF gave the activity of 99.19% of the bank's pins, 99.25% of the expander's and 98.51%
of the top's (33,341 of 33,847), the rest propagated, and the totals equal run 055's to the microwatt: the 20 buffers sit on scan inputs, which idle holds still.

Hand-off
--------

In the same clone, after their sign-off runs had ended, ``make handoff REVISION=A0`` and ``make handoff
REVISION=B0`` wrote the 48 files of each revision and read every level back with its supplies, and
``python3 flow/handoff_compare.py`` found 18 of 18 read-backs of each revision equal to this run's sign-off
(``reports/056-handoff-compare.txt``). Of each revision's 48 files, 39 equal release 1.1's byte for byte; the
three GDS files compare equal under ``strmcmp``, and the nine SPEF files differ only in their ``*DATE`` line.
``make handoff REVISION=C0``, run once the C0 top's sign-off had ended, wrote C0's files, whose 18 read-backs
equal this run's C0 sign-off runs.

Hand-off checks
---------------

``make handoff-check-fails`` ran the read-back on the bank's bad inputs in the same clone, and each failed as it
must. Release 1.1's procedure ran ``make handoff`` after the whole run; here each revision's ``make handoff
REVISION=...`` ran once its sign-off runs had ended, while later steps of the run went on.
