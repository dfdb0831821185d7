C0 top: registers balanced before repair, hold repaired with delay cells
========================================================================

The first C0 top (``make c0-top`` from run 054's partition views, at commit e08258a) was stopped in its trim
stage and not signed off. Its repair after the clock tree had inserted 1,604 hold buffers for 1,278 endpoints
(A0's top: 519 for 395), and the target check on that database read 7.99% of the top's standard-cell area in hold
buffers against the limit of 8%, before global routing, the ECO and the trim had added theirs. Two changes to
the C0 top's flow followed (``flow/c0/cts_top.tcl``, commit c80ccf7), and one to the trim (commit 09b8cda).

Why the hold buffers
--------------------

A session on the first top's database after the tree (``4_1_cts.odb``, placement estimates) showed two causes.

- **The registers sat after the hierarchy's mean.** The tree builder delays the top's registers through chains
  of delay buffers (21 BUFx12 ahead of the egress and configuration registers) to the partitions' clock pins plus
  the latency that the partitions' Liberty views give, which is the latest register's. The C0 partitions have
  about 80 ps more latency than B0's (the bank's mean from its clock port: 241.9 ps at SS in A0, 321.8 ps in C0),
  so the top's registers came out at a mean of 690.0 ps against 656.7 ps over the whole hierarchy. The ECO
  stage balances them to that mean, but only after routing, and the hold buffers inserted after the tree stay.
- **Port paths hold by a tenth of the latency.** Port budgets count from the top's register nearest its mean
  arrival, and the SDC's 5% early and late derates apply to the whole clock path on either side: on
  ``req_data[11]`` into its ingress register the reference register's early arrival was 625.7 ps at SS and the
  capturing register's late arrival 701.7 ps, and the path missed hold by 63.8 ps. Repair used BUFx2, about 12
  ps a cell at FF. After the hierarchy balance (below), the misses before repair were led by the 204 ``req_data``
  paths into the ingress (total -8,929 ps, worst -65.5 ps), then the statistics registers' scan paths (54,
  worst -71.7 ps), the egress registers' scan paths (68) and the ``l2_ready`` and bank-to-egress paths (57).

Trials after the tree
---------------------

Each trial ran the clock tree stage again on the first top's placed database (``3_place.odb``) in a scratch
folder, with four threads:

================================================ ============ =========== =========== =====================
trial                                            hold buffers of them HB  setup (ps)  hold buffers, area
================================================ ============ =========== =========== =====================
first top (gated branches balanced)              1,604        0           -13.5       7.99%
+ registers balanced to the hierarchy's mean     1,411        0           +1.4        not run
+ hold repair left to global routing             stopped      --          --          --
+ HB delay cells for the hold pass               875          871         +1.5        6.09%
================================================ ============ =========== =========== =====================

Leaving hold to global routing was worse: its estimate found 1,096 endpoints failing with a total of -12,835 ps,
and after 500 iterations its worst path was still -54.1 ps, so the trial was stopped. The HB delay cells give
35 to 42 ps at FF for 0.102 um2 (HB4xp67, RVT) against 14 to 21 ps for 0.073 um2 (BUFx2), and OpenROAD's hold
repair takes the buffer with the most delay per area, but the platform's dont-use list (``*xp*``) bars them. The
hook now balances the registers to the hierarchy's mean with the ECO's script on placement estimates, then runs
timing repair for setup, frees the RVT HB cells, runs it for hold, and bars them again. The partitions' hooks are
unchanged.

Second top
----------

``make c0-top`` with the hook (commit c80ccf7) gave the trial's database after the tree. Global routing's repair
added 107 hold buffers (BUFx2). The ECO stage read the hierarchy's mean at 592.0 ps at SS on extracted wires and
the top's own registers at 603.4 ps, took 4 delay buffers out and put 1 in (mean 587.4 ps), inserted 46 hold
buffers and 15 input-port delay buffers, and routed clean. The trim added a root buffer at ``clk_core`` (113.3 ps
at its loads), split one clock leaf, inserted 3 hold buffers, and routed its 10 nets in one attempt: 5 changes of
at most 298.

Its sign-off run passed 28 groups and failed three. ``levels`` and ``record`` fail until the release run records
the C0 rows. ``clocks`` failed on three register clock pins of the statistics block at 65.2 ps at TT (limit 60):
the trim had put a BUFx4 halfway between the leaf driver and seven registers spread over 41 um. Power was
124.13 mW, setup +177.3 ps and hold +6.1 ps.

Third top
---------

The trim now gives a clock net's far register pins the tree's BUFx12 at their centre (``flow/c0/eco_edits.tcl``,
commit 09b8cda). The partitions' trims had made no such edit, and both partitions ran their trim again and came
out with final databases byte for byte equal to run 054's. The top's trim ran again on the same ECO database,
with the same edits but for that buffer.

Its sign-off run passed 29 groups, ``clocks`` among them (worst register clock pin 48.7 ps at TT), and failed
``levels`` and ``record``. ``levels`` reads the partitions' runs, which fail only their own ``record`` until the
release run records them. The power group of that run counted the partitions by their Liberty views alone (3.188
mW, the top's own cells), since the partitions' final stage had run again and written GDS files that differ from
those their sign-off runs had read in the date stamps of their structures only (1,482 bytes of the bank's). Both
partitions' sign-off runs were made again, with the same figures to the last digit (18.835 mW and 45.608 mW,
setup +14.7 and +66.4 ps, hold +3.7 and +4.8 ps), and a run of the top's ``power`` and ``goals`` groups alone
(``--only power,goals`` into a folder of its own) read 124.135 mW with each partition counted by its own run.

Flat timing of the third top (``flow/flat_timing.py --revision C0 --require-met``, one session a mode and corner,
on sign-off's exports) was met in five sessions and missed one: hold at FF in ``shift`` read -1.7 ps on
``scan_en`` into the expander's ``rate_row[9]`` SE. Flat timing counts the port budgets from the register nearest
the whole hierarchy's mean arrival, at FF a bank register clocked at 335.9 ps, while the top's own timing counts
them from the top's own registers, whose mean at FF lies near 365 ps (placement estimate), because the ECO
balances the top to the hierarchy at SS only. The expander's rate registers are clocked at 426.0 ps at FF. The
ECO stage's partition-input step (margin 30 ps) had read the expander's ``scan_en`` pin over its margin before
the ECO's routing and left it; after that routing the trim's timing, on the flow's SDC, read 18.9 ps there, so the
two timings differ by 20.6 ps on this path. Sign-off's ``shift`` mode gives ``scan_en`` 3 ns of setup, but the
flow's own SDC gives it 375 ps, where its worst setup was 49.5 ps.

Fourth top
----------

The top's trim now also puts BUFx2 delay buffers in front of each partition input pin whose worst hold path
starts at an input port, until that path holds by 45 ps in the top's own timing, at most three a pin, while the
pin's setup slack stays over 40 ps (``flow/c0/eco_edits_top.tcl``, for the top alone). The margin was set while
the gap looked like more than 31.7 ps (from the ECO stage's reading) and leaves more than 20 ps flat on the
expander's ``scan_en``. The trim placed 20 such buffers: three on the expander's ``scan_en`` (18.9, 30.6 and 41.8
ps before each), nine on ``u_bank_0``'s ``scan_in[0..4]`` and eight on the expander's ``scan_in``; no pin reached
its setup guard (the lowest setup was 151.0 ps, the expander's ``scan_en``). With the trim's two other edits and
3 hold buffers that made 25 changes of at most 298, and its routing closed in one attempt. The target check and
the census count the new cells (``c0_port_pin_hold_<N>``) as hold buffers.

Its sign-off run (``reports/055-top-c0-signoff.txt``) passed 29 groups and failed only ``levels`` and ``record``
(above), and counted each partition with its own run:

====================== ============ ============ ============
sign-off               B0 (run 044) C0, third    C0, fourth
====================== ============ ============ ============
setup at SS            +170.0 ps    +177.3 ps    +178.7 ps
hold at FF             +3.2 ps      +6.1 ps      +6.1 ps
hold at TT             +9.9 ps      +14.4 ps     +16.4 ps
hold at SS             +21.2 ps     +20.7 ps     +27.6 ps
clock slew at TT       54.8 ps      48.7 ps      48.7 ps
clock latency (mean)   503.7 ps     577.9 ps     572.5 ps
clock skew             59.2 ps      81.5 ps      80.7 ps
port skew (func, SS)   36.0 ps      24.9 ps      24.9 ps
IR drop                0.725%       0.59%        0.65%
``power_mw`` at TT     135.589 mW   124.135 mW   124.135 mW
cell area              --           1498.6 um2   1500.1 um2
====================== ============ ============ ============

The goal is 132.006 mW. The breakdown (``make power-breakdown-cpa_top REVISION=C0``) agrees with sign-off to 2e-6
mW (``reports/055-top-c0-power.txt``). The top's own cells draw 3.189 mW against B0's 3.999 mW (20.3% less): the
tree 1.642 mW (B0 1.835), the registers' clock pins 0.782 mW (1.211), the 29 clock gates 0.024 mW, registers
0.235 mW and logic 0.506 mW, of which the 1,039 cells that the breakdown names as hold buffers 0.055 mW. Over the
whole unit the standard cells draw 4 x 3.969 + 5.307 + 3.189 = 24.372 mW against B0's 35.825 mW, 32.0% less. All
figures rest on the SRAMs' typical-only views and are estimates.

The target check (``make c0-stage-targets-check LEVEL=cpa_top``, ``reports/055-top-c0-targets.txt``): SLVT 0.7%,
hold buffers 7.23% of cell area (1,130 cells, 868 of them HB delay cells; B0 4.51%), channel 11.61 um,
port-register spread 41.9 ps at SS on placement estimates. ``GRID=placed flow/b0/compare_frozen.tcl`` against
B0's final top found macros, every grid shape and the supply pins unchanged. The census counts 9,971 standard
cells (B0 11,522): 5,206 logic, 1,950 scan flops, 496 clock-tree cells, 1,146 repair buffers, 1,059 hold buffers
and 16 ties, with 84 spares and their 14 ties apart; the trim's three ``c0_eco_<N>`` buffers count as logic.
``flow/c0/cpa_top.spares`` lists the 98 cells, and the spare check passed. The picture is
``pictures/cpa_top_c0_6_final.png``.

Whole hierarchy
---------------

**Scan flush.** ``tb/scan/scan_flush.sh`` on the C0 final netlists of all three levels (fourth top) returned its
pattern on every chain: the bank's 8, the expander's 8 and the 45 chains of the whole hierarchy at the top (19,232
scan flops; the 120 unused spare scan flops are off the chains).

**Flat timing** of the fourth top (``reports/055-flat-*.txt``), met in every session:

======= ======= ============= ============ ==========================================================
mode    corner  setup WNS     hold WNS     worst hold
======= ======= ============= ============ ==========================================================
func    slow    +14.7 ps      +11.3 ps     inside a bank, from an SRAM
func    typical +312.1 ps     +12.5 ps     inside the expander's lane buffer
func    fast    +392.1 ps     +3.7 ps      inside a bank, between input FIFO slots
shift   slow    +954.1 ps     +11.3 ps     as func
shift   typical +1051.8 ps    +12.5 ps     as func
shift   fast    +1105.2 ps    +3.7 ps      as func (the third top: -1.7 ps on ``scan_en``)
======= ======= ============= ============ ==========================================================

At FF in ``shift`` the worst path through the expander's pins now holds by 22.1 ps and through the banks' by 15.5
to 27.9 ps. The worst hold, 3.7 ps inside bank 0, is the bank's own path, which its sign-off reads at +3.7 ps too.

Flat timing's electrical report, which the flat check does not judge, lists two top buffers whose inputs read
over 110 ps: ``place2609/A`` at up to 132.0 ps (SS) and ``place1759/A`` at 115.2 ps, on the nets from
``u_bank_3``'s and ``u_bank_1``'s ``scan_out`` pins, where the banks' own cells drive the top's wire. The top's
own timing, which models those pins by the banks' views, read them under the limit. The A0 flat run in this build
folder lists ``place2323/A`` at 157.6 ps against 150 in the same way. It is open.

**Idle power** (``make power-sim REVISION=C0 RUN=idle``, then ``make power-breakdown REVISION=C0`` on its SAIF;
``reports/055-*-c0-idle.txt``), on the third top's netlist, which lacks the fourth's 20 buffers on scan inputs,
held still in idle. The SAIF reached 99.2% of the bank's pins, 99.3% of the expander's and 98.5% of the top's.
Estimates:

=========================== ========= ========= ========= ==========
mW, idle at TT              bank      expander  top's own whole unit
=========================== ========= ========= ========= ==========
clock tree                  0.823     0.708     0.920     4.920
clock gates                 0.026     0.007     0.008     0.119
register clock pins         0.292     0.540     0.102     1.810
registers and logic         0.039     0.027     0.067     0.250
standard cells              1.180     1.282     1.097     7.099
standard cells, B0 (046)    1.909     3.547     0.978     12.161
SRAMs, Liberty and 3 mW     14.866    40.293    --        99.757
total                       16.046    41.576    106.856   106.856
=========================== ========= ========= ========= ==========

Idle, the fine gates hold most of the partitions' registers: the bank's register clock pins draw 0.29 mW against
1.08 mW in B0 and the expander's 0.54 mW against 2.25 mW. The top's own cells draw 0.12 mW more than B0's, with
its clock tree at 0.920 mW against 0.800 mW: the tree is longer, to meet the C0 partitions' later registers.

**Hand-off.** ``make handoff REVISION=C0`` wrote the C0 files of the three levels (fourth top) into
``build/handoff/C0`` and read each level back with its supplies, and ``python3 flow/handoff_compare.py C0`` found
the worst setup and hold of all 18 level, mode and corner read-backs equal to the sign-off runs (top: setup
+178.7 ps and hold +6.1 ps at FF).

Not run
-------

No C0 sign-off run has been recorded (``--record``), which the release run does. The release run itself, from a
clean checkout, is to come.
