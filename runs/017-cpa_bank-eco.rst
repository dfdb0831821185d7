Bank rebuilt with the ECO stage: SIGNOFF OPEN on five clock pins
================================================================

``make bank-views`` at commit 06ee446 on a new machine, so every stage from synthesis ran afresh on 6 threads.
Synthesis to routing reproduced run 015 to the picosecond (the ECO's extraction read setup -1.24 ps and the same
11 slew misses). The ECO stage then raised one clock leaf driver twice (BUFx12 to BUFx16f), buffered 17 nets for
slew, mended 6 setup endpoints with a 10 ps margin, added 9 hold buffers with an 8 ps margin, and routed the
edited database again (0 violations). Figures through the SRAMs rest on their typical-only views and are
estimates.

.. image:: pictures/cpa_bank_6_final.png

The full sign-off (``signoff run signoff/cpa_bank.toml --record``) ended ``SIGNOFF OPEN cpa_bank: 26 passed;
open: clocks``. Its check list is in ``reports/017-bank-signoff.txt``.

============================== ===================== =====================
figure                         run 015               run 017
============================== ===================== =====================
verdict                        OPEN, 24 passed       OPEN, 26 passed
setup at SS                    -1.2 ps, 1 endpoint   +8.8 ps
hold, worst corner (FF)        +4.5 ps               +6.1 ps
signal slew over 150 ps at SS  11 pins, 153.1 ps     none
clock pin slew at TT (60 ps)   5 pins, 70.8 ps       5 pins, 70.8 ps
clock skew / port skew         not recorded          32.6 ps / 21.2 ps
IR drop (1% in a partition)    pass                  0.735%
placed cells                   not recorded          27,497
cell area                      3,630.8 um2           3,634.2 um2
wire length                    175,230 um            175,330 um
power at TT (workload)         21.0 mW               21.0 mW
============================== ===================== =====================

First round. The ECO's first round wrote its database after the closing extraction, and OpenRCX drops the
router's patches from the wires in memory. Its sign-off failed routing (8,427 M2 min-area, 2,137 M3 corner
spacing markers and more), drc (11,910 V1 enclosure markers) and lvs (three wires missing from the GDS), while
slack and slews passed (``reports/017-bank-eco-patches-lost.txt``). The round was run again with the database
written first; it gave the same slacks and the same LEF and Liberty views, byte for byte.

Clock pins. The five pins sit on one leaf net, ``clknet_leaf_34_clk_core_regs``, whose 31 sinks span 89 um
(x 36 to 125 um) from a driver at x 102 um: the tree builder made that cluster despite a 25 um cluster diameter.
The far pins (``u_input/read_ptr_q[1]``, ``u_input/count_q[1]`` and three more at x 36 to 42 um) keep 70.8 ps at
TT with a BUFx16f driver as with the BUFx12, since the wire sets their slew. A trial in a scratch folder moved
the sinks over 30 um from the driver to a BUFx8 of their own at their centre before the repairs: an own
OpenSTA count at TT on its extraction then read no clock pin over 60 ps (worst 42.0 ps), but after routing again
setup read -0.0 ps and hold -1.4 ps on the ECO's extraction, so the repairs need a second round after such a
split. It is not in the flow yet; the row stays in ``signoff/pending``.

Worst endpoints at SS after the ECO, setup then hold, on its own extraction (from its log)::

  u_lookup/waiters_q[1][1]$_SDFFCE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1453.76 1444.92    8.83 (MET)
  u_lookup/entry_unwaited[15]$_SDFFE_PN1P_/D (SDFHx1_ASAP7_75t_L) 1456.45 1447.51    8.94 (MET)
  u_lookup/waiters_q[1][3]$_SDFFCE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1454.37 1440.31   14.06 (MET)
  u_lookup/count_q[0][74]$_SDFFCE_PP0P_/SI (SDFHx1_ASAP7_75t_L)  319.19  341.65   22.46 (MET)
  u_input/g_slot[0].word_q[39]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  312.78  335.45   22.68 (MET)
  u_lookup/tag_q[1][254]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  318.24  341.00   22.75 (MET)

Global route before the ECO: no overflow, 38.3% of the tracks used. Starting utilization (own target check):
54.61% against 54% within 0.5 points, a miss of 0.11 points beyond the window since run 015's RTL; 58.46% at the
end.
