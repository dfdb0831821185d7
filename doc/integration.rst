Dioptase-CPA integration notes
==============================

Dioptase-CPA is delivered as one hard block, ``cpa_top``, for each of the GPU's 16 memory partitions. It is
built in ASAP7 and runs its core at 800 MHz (``clk_core``) and its AHB-Lite register port at 200 MHz
(``clk_ahb``), the two clocks being asynchronous. Inside it sit one expander partition (``cpa_expander``) and
four copies of one bank partition (``cpa_bank``), hardened alone and placed by the top as blocks, with 14 SRAM
macros among them. What the ports do is given in the interface specification. These notes give what the chip
team needs to place, power, clock, constrain and test the block.

Revision A0 is signed off at every level in one rebuild of every level from a clean checkout (run 030). Its
partitions are the same files as those signed off first, the expander in run 023 and the bank in run 024. Its top
differs from that of run 027 in its clock tree and hold buffers (runs 028 to 030). Release 1.0 (run 032) rebuilt
every database of both revisions from a clean checkout to the same files and keeps sign-off's figures item by
item, so most figures below name run 032. Release 1.1 (run 033) rebuilt them again from a clean checkout to the
same files and adds the hand-off's supplies (section `Hand-off files`_). Release 1.2 (run 056) rebuilt A0 and B0
from a clean checkout to the same files again and adds C0 (section `C0`_). Every figure names the run that made it.
B0 is a timing ECO on A0's routed databases, which reads SIGNOFF PASS at every level (section `A0 and B0`_).

Outline and layers
------------------

============== ======================= =============================================================
level          outline (W x H)         placed at (top coordinates, lower left corner)
============== ======================= =============================================================
``cpa_top``    261.90 x 159.84 um      die of the block, 1.64:1, long west to east
expander       49.734 x 146.88 um      x 6.48, y 12.96 (R0)
bank k         183.276 x 36.72 um      x 67.824, y 12.96 + 36.72k (R0), k = 0 to 3
============== ======================= =============================================================

The partitions route signals on M2 to M6. The top routes on M2 to M7 and carries its supply straps on M8. The
abstract (``cpa_top.lef``) blocks M1 to M8 and the Vt layers over the whole outline, so the chip may route across
the block on M9 only.

Pin map
-------

Every signal pin of the top is on the west, east or south edge, on M4 at the west and east edges and on M5 at
the south edge, as the top's pin script asks. The positions below are those of the final database of run 030,
in um from the die's lower left corner. The request and L2 pins are 0.096 um apart within their groups.

.. list-table::
   :header-rows: 1
   :widths: 40 10 8 42

   * - ports
     - edge
     - layer
     - position
   * - ``req_valid``, ``req_ready``, ``req_data[127:0]``
     - west
     - M4
     - y 69.90 to 82.28, in that order, 19.2 um below the expander's request pins (y 89.09 to 101.47)
   * - ``l2_valid[k]``, ``l2_ready[k]``, ``l2_data[80k+79:80k]``
     - east
     - M4
     - y 14.99 + 36.72k to 22.76 + 36.72k (0.05 um higher for banks 1 and 3), level with bank k's L2 pins
   * - ``scan_en``, ``test_mode``, ``scan_in[44:0]``, ``scan_out[44:0]``
     - south
     - M5
     - x 2.03 to 58.00, under the expander
   * - ``clk_core``
     - south
     - M5
     - x 61.55, at the foot of the spine between the expander and the banks
   * - ``rst_core_n``
     - south
     - M5
     - x 65.96
   * - ``clk_ahb``, ``rst_ahb_n`` and the AHB-Lite port
     - south
     - M5
     - x 70.09 to 78.92 (``rst_ahb_n`` at 71.24, ``clk_ahb`` at 73.84), except ``ahb_hreadyout`` at 145.55,
       driven by a flop in D0 and a constant before, and ``ahb_hresp`` at 147.76, a constant
   * - ``VDD``, ``VSS``
     - all
     - M8
     - 15 straps of each net, 1.6 um wide, running east to west over the whole width, every 10.8 um: ``VSS``
       at y 3.47 + 10.8n and ``VDD`` at y 5.55 + 10.8n (lower edges)

The top has 647 signal pins: 130 on the west edge, 328 on the east edge and 189 on the south edge (run 032).
No pin is on the north edge.

Power grid
----------

The chip grid connects to the top's M8 straps. Below them, M7 straps every 5.4 um run north to south over the
whole die and join the partitions' M6 supply pins and the strips' M6 straps. The partitions carry M1 and
M2 followpins, M5 and M6 straps every 5.4 um and M5 straps every 1.08 um over each SRAM (design plan, section
Floorplan).

The specification's 3% static drop is shared out between the levels, because their drops add: 2% for the top's
grid and 1% inside each partition. Sign-off feeds ideal supplies at the level's own supply pins, each SRAM taken
at 3 mW. The drops below rest on that figure and on the SRAMs' typical-only views, so they are estimates.

========== ====== ================= ================= ======================================== ========
level      share  VDD drop          VSS drop          worst place                              run
========== ====== ================= ================= ======================================== ========
top        2%     0.62% (4.31 mV)   0.72% (5.07 mV)   over banks 0 and 1, fed at 45 M8 shapes  032
bank       1%     0.735% (5.14 mV)  0.72% (5.04 mV)   operand RAM, middle of the south edge     032
expander   1%     0.32% (2.21 mV)   0.37% (2.60 mV)   clock buffers                            032
========== ====== ================= ================= ======================================== ========

Per rail the levels add up to at most 1.44% of the 0.7 V supply (VSS, 0.72% in the top and 0.72% in a bank), and
to 1.36% on VDD. The top's figure is measured
from its M8 pins, so the chip's own grid from the bumps down to the M8 straps must stay within the rest of the
top's share, 1.28 points on VSS and 1.38 on VDD. It must feed every M8 strap along its length, because sign-off
fed all 45 shapes of each net.

The block draws 135.6 mW at the typical corner on the testbench's sustained workload (run 030), of which the
expander takes 47.3 mW (run 023) and each bank 21.1 mW (run 024). These power figures rest on the SRAMs'
typical-only views and are estimates.

Clocks
------

Both clocks enter at the south edge. ``clk_core`` feeds the south strip's registers and three root buffers at
the foot of the ingress strip, the spine and the egress strip, and the spine's tree drives the partitions' clock
pins. The registers of ``clk_ahb`` sit in the south strip.
The top's ``clk_core`` tree is balanced so that the partitions' registers, behind their own trees, land with the
top's own registers. In run 030 the top's ECO balanced them to a mean of 506.6 ps at SS over every register of the
hierarchy, and sign-off reads 503.7 ps over the top's own registers (run 032).

The figures below are from the top's sign-off (run 032, mode ``func``). The mean arrival is taken over the top's
own registers from the clock port. The port registers are the first register after each input and the last
before each output, and sign-off holds each of them within 5% of the period from that mean.

=============== ======== ============== ============================ ===============================
clock           corner   mean arrival   port registers, furthest     clock pin slew
                                        from the mean (limit)
=============== ======== ============== ============================ ===============================
``clk_core``    SS       503.7 ps       17.0 ps (62.5)
``clk_core``    TT       367.9 ps       13.7 ps (62.5)               54.7 ps worst (limit 60)
``clk_core``    FF       292.2 ps       13.5 ps (62.5)
``clk_ahb``     SS       191.1 ps       8.7 ps (250)
``clk_ahb``     TT       137.6 ps       8.5 ps (250)
``clk_ahb``     FF       108.2 ps       8.4 ps (250)
=============== ======== ============== ============================ ===============================

Sign-off's clock skew figure for the whole top is 58.8 ps at SS (run 030). In ``shift`` the port registers of
``clk_core`` reach 36.0 ps from the mean at SS, against 500 ps at the 10 ns shift period (run 032). Inside the
partitions, the mean arrival from their own clock pin is 286.3 ps at SS for the bank and 245.6 ps for the
expander (run 032).

The port budgets count from the mean arrival, so the chip tree must deliver the clock of every chip register that
talks to the block at the block's mean arrival, not at its clock pin. In the chip's clock tree synthesis the
``clk_core`` pin is therefore a sink with an insertion delay of 503.7 ps at SS (367.9 at TT, 292.2 at FF), and
``clk_ahb`` one of 191.1 ps at SS (137.6, 108.2), from the top's sign-off of run 032. Any skew that the chip
leaves between its registers and that point is taken from the chip's side of the port budgets. The Liberty views
carry the earliest and latest arrival of the tree as minimum and maximum clock tree paths (196 and 498 ps for a
rising ``clk_core`` at SS), and express the port timing relative to the clock pin. For example,
``cpa_top_slow.lib`` asks ``req_valid`` to hold 318 ps after a rising ``clk_core`` at the pin. The clock pins load
the chip tree with 10.2 fF (``clk_core``) and 5.3 fF (``clk_ahb``) in the slow view. These view figures are from
the hand-off views written in run 032.

Port budgets
------------

Each budget is the share of the 1.25 ns core period (5 ns for AHB-Lite) that the chip may spend outside the
block. It is counted from the mean clock arrival at the top's registers, which the SDC takes from the register
nearest that mean (``-reference_pin``), and assumes each input driven by a ``BUFx2_ASAP7_75t_R`` and each output
loaded with 10 fF. The setup uncertainty of 40 ps and the hold uncertainty of 5 ps are taken inside the block.

.. list-table::
   :header-rows: 1
   :widths: 36 10 16 16 22

   * - ports
     - clock
     - input delay, max / min
     - output delay, max / min
     - mode
   * - ``req_valid``, ``req_data``
     - core
     - 560 / 0 ps
     -
     - both
   * - ``req_ready``
     - core
     -
     - 560 / 0 ps
     - both
   * - ``l2_ready[3:0]``
     - core
     - 500 / 0 ps
     -
     - both
   * - ``l2_valid[3:0]``, ``l2_data[319:0]``
     - core
     -
     - 500 / 0 ps
     - both
   * - AHB-Lite inputs
     - AHB
     - 2.0 / 0 ns
     -
     - both
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``
     - AHB
     -
     - 2.0 / 0 ns
     - both
   * - ``scan_en``, ``scan_in[43:0]``, ``scan_out[43:0]``
     - core
     - 3.0 / 0 ns
     - 3.0 / 0 ns
     - ``shift`` (375 / 0 ps in ``func``)
   * - ``scan_in[44]``, ``scan_out[44]``
     - AHB
     - 3.0 / 0 ns
     - 3.0 / 0 ns
     - ``shift`` (375 / 0 ps in ``func``)

So the chip must bring an input to its pin within 560 ps of the mean arrival for the request port, and must not
change it before that arrival. The block brings each output to its pin within 1,250 - 560 - 40 = 650 ps of the
mean arrival and holds it until then, so the chip has 560 ps from the pin to the setup of its register. The L2
ports work the same way with 500 ps. ``l2_ready`` is the one input that is not registered at once. It loads the
egress register and skid buffer directly (design plan, section Timing budgets).

A heavier load than 10 fF on an output, or a weaker driver than ``BUFx2_ASAP7_75t_R`` on an input, must be
buffered next to the pin, because the block's side of the budget was met with these. The worst port transition
is 132.0 ps on ``l2_data[148]`` at SS with 10 fF (run 032), under the 150 ps limit of A0.

``scan_en`` has one budget, against ``clk_core``, in every mode. In ``shift`` both clocks share the shift
waveform, so the same budget also times ``scan_en`` into the ``clk_ahb`` chain. ``test_mode`` and the resets
have no clocked budget.

Resets
------

``rst_core_n`` and ``rst_ahb_n`` are active low and may be asserted and released at any time against the clocks.
Each enters its own reset synchronizer in the south strip: two flops with asynchronous clear, outside the scan
chains, then two plain flops. Only the last flop's output reaches the logic, the clock gates and the partitions,
which register it once more, so a reset always asserts on a clock edge and releases synchronously. The one
exception is D0's flop that drives ``ahb_hreadyout``: ``rst_ahb_n`` sets it at the port, so that the port is high
for the whole reset, as the interface specification requires. The SDC gives
each reset port a bound of 1.25 ns to the synchronizer's clear pins and no hold check, and the top's sign-off
met the bound with 1.22 ns of recovery slack (run 032).

Each reset must be held low for at least 40 ns, which is 8 ``clk_ahb`` and 32 ``clk_core`` cycles, with both
clocks running (interface specification, section Resets, which gives its derivation and what each port does
during and after a reset). A reset of one domain leaves the other running. While ``test_mode`` is high both
synchronized resets are held inactive, whatever the reset ports do.

Scan
----

Scan shift runs at 100 MHz with ``test_mode`` high, which opens every clock gate and holds both resets inactive,
and ``scan_en`` high. Both clock ports must receive the same shift clock, in phase, because the ``clk_ahb``
chain and ``scan_en`` are timed against ``clk_core`` in ``shift``. The testbench changes ``scan_in`` and samples
``scan_out`` at the falling edge of the shift clock. ``test_mode`` must stay constant while the clocks run.

=============== ============ ====================== ============== ======================================
chains          scan ports   domain                 flops a chain  inverting chains
=============== ============ ====================== ============== ======================================
0 to 31         bank k:      ``clk_core``, bank k   447 or 448     0, 8, 16, 24 (the first of each bank)
                8k to 8k+7
32 to 39        expander     ``clk_core``           356 or 357     35, 39
40 to 43        top          ``clk_core``           411 or 412     40, 41, 42
44              top          ``clk_ahb``            305            44
=============== ============ ====================== ============== ======================================

The 45 chains hold 19,132 flops (19,430 in D0, run 065). The longest chain is 448 flops, so one load takes 4.48 us
at 100 MHz. The scan flush of run 032 shifted a pattern through every chain of the final netlists of the top and
both partitions, and each chain returned it with the length and inversion above. Every functional flop is a scan
flop except the first stage of each data synchronizer and the two asynchronous-clear stages of each reset
synchronizer, and in D0 the flop that drives ``ahb_hreadyout``, which ``rst_ahb_n`` sets.

Only ``func`` and ``shift`` are signed off. ``shift`` leaves ``scan_en`` free with ``test_mode`` high, so a
capture at the shift frequency is covered by its timing. In D0 this includes the paths between ``clk_ahb`` and
``clk_core``, and flat timing of run 065 meets hold on every path in ``shift``. A0 to C1 do not time those paths in ``shift`` (erratum K below), so their patterns must pulse the
two clocks in separate capture cycles. No at-speed capture mode is constrained.

Timing at sign-off
------------------

Worst slack of each level over the corners SS, TT and FF, with extracted parasitics and 5% derates. The top sees
the partitions through their Liberty views. Slack on paths through the SRAMs rests on their typical-only views
and is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 18 8 18 18 18 20

   * - level
     - run
     - ``func`` setup (SS)
     - ``func`` hold (FF)
     - ``shift`` setup (SS)
     - ``shift`` hold (FF)
   * - A0 bank
     - 024, 032
     - +16.0 ps
     - +6.9 ps
     - +6.44 ns
     - +6.9 ps
   * - A0 expander
     - 023, 032
     - +77.7 ps
     - +7.2 ps
     - +6.45 ns
     - +7.2 ps
   * - A0 top
     - 030, 032
     - +200.4 ps
     - +5.7 ps
     - +1.02 ns
     - +5.7 ps
   * - B0 bank
     - 042, 032
     - +14.2 ps
     - +2.7 ps
     - +6.44 ns
     - +2.7 ps
   * - B0 expander
     - 041, 032
     - +80.5 ps
     - +3.1 ps
     - +6.45 ns
     - +3.1 ps
   * - B0 top
     - 044, 032
     - +170.0 ps
     - +3.2 ps
     - +1.02 ns
     - +3.2 ps
   * - D0 bank
     - 061
     - +5.6 ps
     - +3.5 ps
     - +6.33 ns
     - +3.5 ps
   * - D0 expander
     - 060, 061
     - +100.6 ps
     - +6.1 ps
     - +6.32 ns
     - +6.1 ps
   * - D0 top
     - 061
     - +100.4 ps
     - +4.7 ps
     - +1.21 ns
     - +4.7 ps

The top's worst hold in both modes is a scan path between two registers of the third egress slice, from a
skid-buffer flop into the scan input of an output register (``g_slice[2].u_egress/l2_data[9]``). Flat timing of
the whole hierarchy (runs 030 and 032), each partition from its own netlist and SPEF, meets setup and hold in every mode and
corner. Its worst setup is +19.5 ps at SS in ``func``, inside a bank, and its worst hold is +5.7 ps at FF on the
same path as the top's own sign-off.

The release bars of sign-off (``signoff run ... --release``) pass at every level of both revisions in release 1.0
(run 032) and release 1.1 (run 033), and at every level of A0, B0 and C0 in release 1.2 (run 056).

SRAM views
----------

The 14 SRAMs (two ``fakeram7_256x32`` and four ``fakeregfile_128x64`` in the expander, one
``fakeregfile_32x46`` and one ``fakeregfile_64x64`` in each bank) have a typical view only. At SS and FF their
arcs are taken from that view with a 10% derate either way, which the partitions' SDCs set. So every slack
through an SRAM, the partitions' Liberty arcs that pass through one, the power figures and the IR drop (each SRAM
at 3 mW) are estimates, and a characterised SRAM at SS or FF can move them.

A0 and B0
---------

B0 follows aging data from a sister part and is delivered beside A0, which tapes out on the base figures.

================================ ================ ================
constraint                       A0               B0
================================ ================ ================
hold uncertainty                 5 ps             10 ps
max transition, signal nets      150 ps           110 ps
max transition, clock nets       80 ps            80 ps
setup uncertainty                40 ps            40 ps
periods, port budgets, IR share  as above         as A0
================================ ================ ================

B0 is a timing ECO on each level's routed A0 database, proved equivalent to the A0 netlist. The clock tree, macros,
pins and power grid are frozen, and at most 3% of each level's standard cells may be added, resized or moved. The
outline, pin map, supply straps and clock structure above therefore hold for B0 unchanged. Sign-off compared ports,
pins, pin order, outline and clock tree with A0 (run 045), and ``flow/b0/compare_frozen.tcl`` compared every
macro's place and supply shape (runs 041, 042 and 044). Its GDS, netlist, parasitics, Liberty views and SDC differ.
B0 added, resized or moved 299 cells of the bank (run 042), 159 of the expander (run 041) and 124 of the top (run
044), mostly output buffers and drivers raised one size for the 110 ps limit and a few hold buffers.

======================================= ======================== ========================
figure                                  A0                       B0
======================================= ======================== ========================
top setup, SS / TT / FF (estimate)      +200.4 / +344.1 /        +170.0 / +344.3 /
                                        +419.1 ps (run 030)      +419.3 ps (run 044)
top hold, SS / TT / FF (estimate)       +15.2 / +11.1 /          +21.2 / +9.9 /
                                        +5.7 ps (run 030)        +3.2 ps (run 044)
worst transition, signal nets           132.0 ps (run 030)       102.1 ps (run 044)
clock skew / port skew at SS            58.8 / 36.0 ps (run 030) 59.2 / 36.0 ps (run 044)
top IR drop, worst rail (estimate)      0.725% (run 044)         0.725% (run 044)
power at TT (estimate)                  135.6 mW                 135.6 mW
flat timing, worst hold                 +5.7 ps at FF (run 030)  +2.7 ps at FF (run 044)
======================================= ======================== ========================

The B0 hold figures are slack under 10 ps of uncertainty, so B0's +3.2 ps at the top would read +8.2 ps under
A0's uncertainty. The top's B0 setup is 30 ps lower because the bank's B0 view asks more setup at its ``l2_ready``
pin, where the bank's ECO buffered the wire from the pin. The Liberty views of B0 carry the B0 timing of each
level. The clock insertion delays and the port budgets above apply to both revisions. The B0 sign-off runs with recorded
figures are those of runs 045 and 032.

C0
--

C0 is B0 with its power recovered, a base-layer stepping that takes B0's place. It is built from synthesis with
the clock gates of the C0 RTL, under B0's constraints, with B0's outline and supply pins and with B0's signal pins
(``flow/c0/<level>.pins``, written from B0's final databases). The outline, pin map, grid and port budgets above
therefore hold for C0, while its clock insertion delays, IR drop and timing figures are its own. C0 is released
in release 1.2 (commit fe1b10e, run 056): every level reads SIGNOFF PASS in a sign-off run with ``--record`` and in
a ``--release`` run, every level's grid equals B0's shape for shape, and flat timing of the C0 hierarchy is met
in both modes at all three corners (runs 055 and 056). The top's ``clk_core`` registers sit about 580 ps after the clock
port at SS (sign-off's mean, 572.5 ps), against about 504 ps in B0, since the C0 partitions' clock gates and
clock-port buffer lengthen their trees; the top's port budgets count from that mean as before.

Power for the chip's budget, at TT on the ``workload`` run (estimates, since the SRAMs have typical views only):

================ ================= ================= =================
level            B0 (run 032)      C0                C0 goal
================ ================= ================= =================
bank             21.080 mW         18.835 mW (054)   20.458 mW
expander         47.271 mW         45.608 mW (054)   46.574 mW
top, one unit    135.589 mW        124.135 mW (055)  132.006 mW
sixteen units    2169.4 mW         1986.2 mW         2112.1 mW
idle, one unit   111.919 mW (046)  106.856 mW (056)  --
idle, sixteen    1790.7 mW         1709.7 mW         --
================ ================= ================= =================

The figures hold each SRAM at its Liberty power plus the specification's 3 mW. Idle is a unit with its clocks
running, its configuration written and no requests, from a simulation of the final netlists of our own
(``make power-sim RUN=idle``) read by the power breakdown; the SRAMs' clocks still draw 57.8 mW of it in both
steppings, and C0's standard cells 7.10 mW against B0's 12.16 mW.

Each C0 level carries about 1% of its standard cells as spare cells for metal-only changes, in clusters of
twelve with a TIELO and a TIEHI: two INVx2, a BUFx2, two NAND2x1, two NOR2x1, an AOI22x1, an OAI22x1, an XOR2x1,
an AO22x1 as the 2:1 multiplexer and an SDFHx1, all RVT. Every input, the flop's clock too, is on its cluster's
ties, outputs are open, and the cells are fixed and dont_touch. ``flow/c0/<level>.spares`` lists each spare's
instance, master, lower-left corner in um and orientation, written by ``flow/c0/spare_list.tcl`` from the final
database, and ``make c0-stage-spares-check LEVEL=<level>`` checks a database against it.

``make handoff REVISION=C0`` writes C0's files into ``build/handoff/C0/`` with the same names and contents as
B0's (section `Hand-off files`_), from B0's SDC files, which C0's sign-off reads.

C1
--

C1 is a metal-only ECO on C0's routed databases: every cell, place and fill cell
is C0's in every level, and so is every wire of every net that it does not edit, so it takes C0's base masks.
The function, the RTL, the outline, the pin map, the grid, the clock insertion delays and the port budgets above
are C0's. Three spare cells now drive the nets that flat timing of the released steppings found over the
transition limit (the plan, "C1 stepping"):

========= ========================================== ==================================================
level     spares in use                              net
========= ========================================== ==================================================
bank      ``spare_000_inv_0``, ``spare_000_inv_1``   ``scan_out[2]``, from the pin
top       ``spare_003_buf``                          from u_bank_1's ``scan_out[4]`` to ``place1759``
top       ``spare_005_buf``                          from u_bank_3's ``scan_out[2]`` to ``place2609``
========= ========================================== ==================================================

The spares left are listed in ``flow/c1/cpa_bank.spares`` (286 with the ties apart), ``flow/c1/cpa_top.spares``
(82) and, for the unchanged expander, ``flow/c0/cpa_expander.spares`` (204). The C1 partition views are written
under C1's constraints, whose port budgets come from the top's context at SS (``constraints/<level>_c1_*.sdc``);
a change of the top's wiring to a partition pin should be checked against them with ``make c1-budgets-check``.

Software cannot tell A0 to C1 apart: the ID register reads 0x43504101 in every stepping, D0 included.

Errata of the released steppings, each a signal transition over the limit at SS in flat timing of the whole
unit that every level's own sign-off passed (run 057):

======== ============================================== ===================================== =========
stepping net, to its far load                           far load                              limit
======== ============================================== ===================================== =========
A0       ``u_bank_2/scan_out[3]`` to ``place2331/A``    163.1 ps                              150 ps
B0       ``u_bank_1/scan_out[4]`` to ``output611/A``    121.6 ps                              110 ps
B0       ``u_bank_2/scan_out[4]`` to ``place2330/A``    116.5 ps                              110 ps
B0       ``u_bank_1/scan_out[7]`` to ``output614/A``    112.3 ps                              110 ps
C0       ``u_bank_3/scan_out[2]`` to ``place2609/A``    132.0 ps (SS), 117.0 ps (TT), 110.1   110 ps
                                                        ps (FF)
C0       ``u_bank_1/scan_out[4]`` to ``place1759/A``    115.2 ps                              110 ps
======== ============================================== ===================================== =========

Every path through these nets meets its timing in flat timing in both modes at every corner. C1 holds every
signal net to 110 ps in flat timing (run 058). Clock pins were then judged only above 99 ps, because flat timing
relied on the SDC's clock-path limit, which the timer's slew report ignores, so the clock nets of A0 to C1 have not
been checked against 80 ps. Flat timing judges clock pins by the clock limit itself from run 064 on, and D0's
are within it at every level (run 065).

D0
--

D0 is the stepping to integrate. It is built from synthesis on the current RTL by C0's
rules, with C0's outline, pin map, grid and spare cells, under B0's constraints and C1's partition port budgets
(the plan, "D0 stepping"). It mends six faults of the function that A0 to C1 carry, and it times the paths
between ``clk_ahb`` and ``clk_core`` in ``shift``. Every D0 level is signed off in development runs, and no D0
database is released yet. The figures below are run 065's, in which ``make signoff RECORD=1`` built every D0
level from a clean checkout and signed it off with ``--record``:

- the top meets setup by 151.1 ps at SS and hold by 6.5 ps at FF in ``func`` and 6.1 ps in ``shift``. In
  ``shift`` every path between ``clk_ahb`` and ``clk_core`` registers is timed as one clock and met, in the top's
  sign-off and in flat timing; the ``clk_ahb`` registers arrive at a mean of 568.1 ps at SS against
  ``clk_core``'s 592.9 ps;
- the bank meets setup by 8.7 ps and hold by 3.5 ps, and the expander setup by 100.6 and hold by 6.1 ps;
- sign-off's power on the workload is 18.888 mW a bank, 45.87 mW for the expander and 124.53 mW for the top;
- flat timing of the hierarchy meets setup, hold and the transition limits in both modes at every corner
  (setup +8.7 ps at SS and hold +3.5 ps at FF, both inside a bank, worst signal transition 99.5 ps at SS);
- every clock pin of every level is judged against the SDC's 80 ps in flat timing: the worst is 78.93 ps at SS,
  at ``u_expander/clkbuf_leaf_8_clk_core_regs/A``, one of nine leaf buffer inputs on the expander's two register
  trunk nets at 72 ps or more; no pin of a bank's or the top's clock network reaches 72 ps at any corner;
- the top's hold buffers cover 4.98% of its standard-cell area, under the 8% target;
- the scan flush returns its pattern on all 45 chains of the D0 netlists (19,430 scan flops).

What D0 changes at the ports (interface specification):

- A transfer whose address phase ends in the first cycles after ``rst_ahb_n`` rises gets wait states and then
  takes effect. The fabric must follow ``ahb_hreadyout``, as AHB-Lite requires of every master.
- Configuration writes may be made while requests are in flight. Each request uses one whole configuration.
- ``STAT_REQUESTS`` and ``STAT_RATE_WRITES`` count at the request port.
- Samples of one class keep combining while a slice is busy, and enter the conflict queue only behind another
  class, behind waiting operations or at a full count. A waiting operation combines into its entry where it can,
  only samples that hit its entry wait behind it, and the address combines again once its waiting operations have
  left. A hot address takes one sample a cycle once a block has drained.
- A bank returns to one sample a cycle once the entries left from a block have drained, with its words hit at
  random or in turn and new words among them.
- Requests whose samples fall in one bank run at one request a cycle: four sample operations a cycle need each bank
  to receive a quarter of the samples of every four consecutive requests, where A0 to C1 give 3.2 a cycle on
  1x4 pixels with anchors in turn.
- A RATE request accepted after ``rst_core_n`` falls is never written. The RTL of A0 to C1 gates
  that write by the expander's registered reset, an edge later, so one taken at the first edge of a core reset
  can be written there; software that writes its rates again after a core reset, as the interface asks, writes
  that word again too.
- A FADD fold whose running sum reaches the overflow threshold ends on the infinity of its sign.

Errata of A0 to C1 that D0 mends, found on the built design (design review findings F to L):

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - finding
     - what the released steppings do
     - what software or test must do there
   * - F, L
     - samples of one class on one address enter the conflict queue once an operation is in flight while the
       slice is busy, or after one sample of another class or a full count of 1,023, and from then on stop
       combining while the address stays busy
     - nothing can avoid it; a hot address then drains about 0.2 samples a cycle while ``l2_ready`` toggles
   * - G
     - a request accepted while a configuration copy lands can mix the old and the new configuration, and write
       the words of another pixel
     - write the configuration only while no request is in flight
   * - H
     - ``STAT_REQUESTS`` and ``STAT_RATE_WRITES`` read up to two short while a slice is stalled
     - read them once traffic has drained
   * - I
     - a chained FADD fold whose running sum reaches the threshold of 2^128 and comes back ends finite
     - nothing can avoid it; the result is finite where the serial fold gives the infinity
   * - J
     - a register write whose address phase ends at the second to fourth ``clk_ahb`` edge after ``rst_ahb_n``
       rises is answered OKAY and lost
     - let the first address phase end at the fifth ``clk_ahb`` edge after the release or later
   * - K
     - ``shift`` times no hold from ``clk_ahb`` registers into ``clk_core`` registers, and the released layouts
       miss it at FF
     - pulse the two clocks in separate capture cycles

Hand-off files
--------------

``make handoff`` writes the files of each level and revision into ``build/handoff/REV/LEVEL/``. It writes A0, and
B0, C0, C1 and D0 as well once that revision's three databases exist (``REVISION=B0``, for example, asks for B0 alone
and stops if one is missing). The chip team needs the top's files. The partitions' files serve to read the top's
netlist with its blocks, or to time the hierarchy flat.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``LEVEL.gds``
     - the final GDS. The top's holds the partitions' layouts too.
   * - ``LEVEL.lef``
     - the abstract: outline, pins, and the routing and Vt layers blocked over the whole outline. ``VDD``
       (``USE POWER``) and ``VSS`` (``USE GROUND``) have ports on the level's rails and straps (M1, M2, M5 and M6
       in the partitions; M1, M2, M6, M7 and M8 at the top), among them the top's 15 M8 straps of each net
       (45 shapes with their ends at the die edges) and the partitions' M6 straps, where the level above
       connects.
   * - ``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - the timing view of one corner, written alone with the clock at the pin taken as time zero and without a
       driving cell on the inputs. The top's is written over the partitions' views of the same revision. The
       supplies are ``pg_pin`` groups, ``VDD`` (``primary_power``) and ``VSS`` (``primary_ground``), with a
       ``voltage_map`` of ``VDD`` at the corner's voltage in the kit's Liberty files (0.63, 0.70 and 0.77 V) and
       of ``VSS`` at 0, and every signal pin and bus names them as ``related_power_pin`` and
       ``related_ground_pin``. OpenSTA's ``write_timing_model`` writes the view and
       ``flow/handoff_liberty_supplies.py`` adds the supplies; the file's first line and ``comment`` say so.
   * - ``LEVEL.v``
     - the final netlist for timing, without supply pins or physical cells (taps, fill, decaps). The top's
       instantiates ``cpa_bank`` and ``cpa_expander`` as cells.
   * - ``LEVEL_pg.v``
     - the power-aware netlist for the chip's LVS and power checks: the same instances and signal connections,
       ports ``VDD`` and ``VSS`` besides the signal ports, the physical cells, and every instance's supply pins on
       ``VDD`` or ``VSS`` as the kit names them, the partitions' and SRAMs' included. OpenROAD's ``write_verilog
       -include_pwr_gnd`` writes it from the final database (``flow/handoff_pg_netlist.tcl``). The top's file
       holds the modules ``cpa_bank`` and ``cpa_expander`` after its own, as the partitions' files hold them,
       so that it describes the whole of the top's GDS.
   * - ``LEVEL_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - the OpenRCX extraction of the final database. ASAP7 has one set of extraction rules, so the three files
       are the same, as in sign-off.
   * - ``LEVEL_func_SS.sdc`` and the other modes and corners
     - the mode's constraints resolved at that corner and written out whole, with the port delays counted from
       the register nearest the mean clock arrival at that corner. They need no other file.
   * - ``SHA256SUMS``
     - checksums of every file of the revision

Each level's files are read back together before the hand-off is complete: the netlist links, its SPEF annotates
every loaded net, each SDC resolves every name, and the LEF and Liberty views carry exactly the netlist's ports.
OpenSTA reads each Liberty view with no warning. ``flow/handoff_supplies_check.py`` then reads the supplies on its
own: the Liberty view's ``voltage_map`` against the kit's for the corner, its two ``pg_pin`` groups and the related
supply pins of every signal pin and bus; the abstract's ``VDD`` and ``VSS`` with their use and their ports on M8
(top) or M6 (partitions); and in the power-aware netlist every instance's supply pins on ``VDD`` or ``VSS`` by its
master's LEF, no signal pin on a supply, every instance of the netlist for timing with the same master and signal
connections, and the rest physical cells. The abstracts are written at 1000 database units a micron, as the kit's
technology LEF, and every size and shape lies on its 0.001 um manufacturing grid; the check compares both.
In run 033 (release 1.1) the supply check passed for every level of both revisions, and the worst setup and hold
slack of every level, mode and corner, read this way, equal the sign-off figures of the same run (36 of 36 to the
tenth of a picosecond, ``make handoff-compare``); run 032 found the same for release 1.0.

C1's files are written from ``build/c1/LEVEL/``. Its partitions' views and SDC files are written under the C1
partition constraints with their port budgets (section `C1`_), and its top's under B0's constraints over the C1
partitions' hand-off views. C1's sign-off reads the same constraints, and ``make handoff-compare`` compares C1's
read-backs with the C1 sign-off runs (``cpa_bank-c1`` and its siblings).

The kit's ICG cells carry a condition on their clock arc under which OpenSTA passes no rising edge while their
test enable is held at 1, as ``test_mode`` holds it in ``shift``. With the kit's Liberty files as they stand, an
OpenSTA session in ``shift`` leaves every register behind a clock gate untimed. Sign-off and the hand-off read the
sequential libraries with that condition removed, and a chip session of ``shift`` needs the same.

Open items
----------

- No at-speed capture mode is constrained.
