C0 partitions again: B0's pins, a trim ECO, and a clock balance a clock
=======================================================================

The first full sign-off run of the C0 expander (on run 052's database) failed ``frozen``: 264 of its pins and
67 places in the pin order differed from B0's, for example ``cfg_spp_log2[0]`` at x 1.056 um on M5 where B0 has
it at 2.88 um. The pin placer spreads each group of pins within its region by the cells that it sees, and C0's
cells are placed afresh. Runs 052 and 053 had run only the power and timing groups, so this went unseen. Three
changes to the C0 flow followed, and both partitions were built again from synthesis.

Changes
-------

- **B0's pins.** ``flow/c0/pin_list.tcl`` wrote the signal pins of B0's final databases (release 1.1) to
  ``flow/c0/<level>.pins``, and ``flow/c0/pins.tcl`` places and fixes each C0 pin from that list ahead of the pin
  placer, which then has none left to place. A scratch copy of the run 052 expander with its pins taken from the
  list passed sign-off's ``frozen`` group.
- **A trim ECO among the routed wires.** Run 053's 27 slew misses were not SRAM outputs, as that record guessed.
  The worst, ``_0525_``, is driven by an INVx8 whose pin read 60.3 ps, and its route from the ECO stage's
  routing went 24 um north and back to loads 45 um away, which read 148.5 ps. The clock port ``clk_core`` drove
  two buffers 70 um apart from the SDC's BUFx2 at 133.8 ps, and three clock pins of a lookup entry's gated leaf
  lay 37 um from their BUFx12. The new stage ``trim`` (``flow/c0.mk``) runs after the ECO stage: B0's ECO script
  on the routed database with B0's margins, after the edits of ``flow/c0/eco_edits.tcl``, and B0's routing of
  the touched nets. The edits put a buffer at a clock port whose loads read over the signal target, and a buffer
  halfway to the far loads of any net where the wire adds more than 20 ps to its driver's slew (on a clock net,
  register clock pins only). A first version also split clock branches, and in the expander it put a buffer
  ahead of a leaf buffer of 26 registers and delayed them by 35 ps, after which sign-off read 0.8 ps of hold at
  FF; it now leaves clock buffers' inputs alone. It also held the new clock-port buffer dont_touch, which kept
  ``global_connect`` off its supply pins, and sign-off's ``grid`` and ``ir`` groups failed on it. In the bank,
  ``repair_design`` then stopped with RSZ-3006, since B0's script holds every cell that drives a clock net and
  a lookup entry's clock gate was among them, so that its enable could not be buffered. The edits now release
  the clock gates, whose masters are all dont_use. The expander's trim ran again with both fixes and made the
  same 21 changes.
- **The clock balance a clock at a time.** ``flow/c0/clock_balance.tcl`` judged every delay chain and clock gate
  of the level against the mean of the clock in hand, so at the top, with two clocks, the ``clk_ahb`` pass took
  118 buffers out of the ``clk_core`` chains that the tree builder had grown to meet the partitions' latency.
  Each clock's pass now acts only on its own tree. The partitions have one clock, and their trees were the same
  files byte for byte before and after the change (CTS run again on run 052's and 053's placements, before the
  pin change).

B0's ECO script reads the edits through ``ECO_EDIT_TCL``, which B0 leaves unset. The B0 bank's ECO ran again by
mistake on the changed script during this run, and its ``5_b0_edited.odb`` equalled release 1.1's byte for
byte.

Expander
--------

``make c0-expander`` rebuilt the expander from synthesis with the three changes. Every pin came from the list
(``c0 pins: every signal pin placed and fixed`` in ``3_2_place_iop.log``). The gate balance acted as before
(3 delay buffers removed, 6 added) and left the registers at 332.5 to 417.2 ps at SS, mean 348.6 ps. The trim
added the clock-port buffer (``clk_core`` read 109.7 ps at its loads) and two long-wire buffers, and resized 13
cells and moved 5, 21 changes of the 708 that B0's 3% would allow. Its routing needed a second attempt for one
pin without access point, as B0's bank did.

The full sign-off run (``signoff run signoff/cpa_expander_c0.toml``, ``reports/054-expander-c0-signoff.txt``)
passed 29 groups, ``frozen`` among them, and failed only ``record``, since ``runs/signoff.csv`` has no C0 row
before a run with ``--record``:

====================== ============ ============ ============
sign-off               B0 (run 032) C0, run 052  C0, run 054
====================== ============ ============ ============
setup at SS            +80.5 ps     +44.9 ps     +66.4 ps
hold (worst, FF)       +3.1 ps      +5.2 ps      +4.8 ps
signal slew            met          1 pin over   met
``power_mw`` at TT     47.271 mW    45.636 mW    45.608 mW
cell area              2972.5 um2   --           3006.5 um2
====================== ============ ============ ============

The goal is 46.574 mW. ``make power-breakdown-cpa_expander REVISION=C0`` agrees with sign-off to 5e-7 mW
(``reports/054-expander-c0-power.txt``): standard cells 5.307 mW against B0's 6.970 mW, 23.9% less, with the
register clock pins at 1.433 mW (B0 2.757) and the tree at 1.700 mW (B0 1.963). The 2,366 hold buffers draw
0.087 mW. SRAMs and their adders are B0's 40.301 mW. These figures rest on the SRAMs' typical-only views and
are estimates.

``make c0-stage-targets-check LEVEL=cpa_expander``: SLVT 0.4%, hold buffers 6.75% of cell area (limit 8%),
starting utilization not applicable (B0's outline, 46.24% at the first placement), port clock spread 62.1 ps on
placement estimates (sign-off's ``clocks`` group passed on the extracted wires). ``GRID=placed
flow/b0/compare_frozen.tcl`` against B0's final expander found macros, all 12,328 and 12,369 grid shapes and
the supply pins unchanged. The census counts 23,613 standard cells: 15,673 logic, 2,850 scan flops, 549
clock-tree cells, 1,681 repair buffers, 2,366 hold buffers and 256 ties, with 204 spares and their 34 ties
apart. ``flow/c0/cpa_expander.spares`` lists the 238 spare cells from the final database, and
``make c0-stage-spares-check LEVEL=cpa_expander`` passed its six items. The picture is
``pictures/cpa_expander_c0_6_final.png``.

Bank
----

``make c0-bank`` rebuilt the bank the same way. The gate balance removed 4 delay buffers and added 13, and CTS
inserted 1,620 hold buffers (1,277 in run 053). The ECO stage's routing started from 10,621 violations and
ended clean. The trim's first attempt stopped with RSZ-3006 at a clock gate's enable (above); the second added
the clock-port buffer (``clk_core`` read 140.2 ps at its loads), three long-wire buffers and 28 cells of the
resizer, resized 22 cells and moved 9, 63 changes of at most 932, and routed its 121 nets in one attempt.

The full sign-off run (``reports/054-bank-c0-signoff.txt``) passed 29 groups and failed only ``record``:

====================== ============ ============ ============
sign-off               B0 (run 032) C0, run 053  C0, run 054
====================== ============ ============ ============
setup at SS            +14.2 ps     +7.7 ps      +14.7 ps
hold (worst, FF)       +2.7 ps      +1.4 ps      +3.7 ps
signal slew            met          27 pins over met
clock slew at TT       met          3 pins over  met
``power_mw`` at TT     21.080 mW    18.817 mW    18.835 mW
cell area              3651.4 um2   3991.1 um2   4037.8 um2
====================== ============ ============ ============

The goal is 20.458 mW. The breakdown agrees with sign-off to 4e-7 mW (``reports/054-bank-c0-power.txt``):
standard cells 3.969 mW against B0's 6.214 mW, 36.1% less, with the register clock pins at 0.955 mW (B0 2.902),
the tree at 1.475 mW (B0 1.904) and the 93 clock gates at 0.039 mW. The 1,968 hold buffers draw 0.064 mW. The
SRAMs and their adders are B0's 14.866 mW, and all of these figures are estimates.

The target check: SLVT 1.3%, hold buffers 3.84% of cell area, starting utilization not applicable (55.27%),
port clock spread 58.6 ps on placement estimates. The compare with B0's final bank found macros, all 9,409 and
9,554 grid shapes and the supply pins unchanged. The census counts 31,111 standard cells: 22,927 logic, 3,578
scan flops, 767 clock-tree cells, 1,407 repair buffers, 1,968 hold buffers and 128 ties, with 288 spares and
their 48 ties apart. ``flow/c0/cpa_bank.spares`` lists the 336 spare cells, and the spare check passed its six
items. The picture is ``pictures/cpa_bank_c0_6_final.png``.

Not run
-------

The top, which started from both partitions' views after this record's figures were taken, and with it the
flat timing, scan flush and hand-off of C0. No C0 sign-off run has been recorded (``--record``), which the
release run does.
