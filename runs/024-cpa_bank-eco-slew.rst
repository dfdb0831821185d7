Bank 183.276 um wide with the ECO's slew pass: SIGNOFF PASS
===========================================================

``make bank-views`` at commit be24eee: the outline and clock-leaf split of run 020, with the ECO's new pass,
which raised 13 signal drivers whose pin or loads read over 127.5 ps on the extracted wires at SS (the worst
``u_lookup/_16737_``, AND3x1 at 148.3 ps, to AND3x2). Figures through the SRAMs rest on their typical-only views
and are estimates.

.. image:: pictures/cpa_bank_6_final.png

The full sign-off (``signoff run signoff/cpa_bank.toml --record``) ended ``SIGNOFF PASS cpa_bank: 27 passed``
(``reports/024-bank-signoff.txt``).

============================== ===================== =====================
figure                         run 017               run 024
============================== ===================== =====================
verdict                        OPEN, 26 passed       PASS, 27 passed
outline                        181.116 x 36.72 um    183.276 x 36.72 um
setup at SS                    +8.8 ps               +16.0 ps
hold, worst corner             +6.1 ps               +6.9 ps
clock pin slew at TT (60 ps)   70.8 ps, 5 pins over  45.2 ps
clock skew / port skew         32.6 ps / 21.2 ps     32.3 ps / 16.2 ps
IR drop (1% in a partition)    0.735%                0.735%
standard cells (final)         27,497                27,592
cell area                      3,634.2 um2           3,642.0 um2
wire length                    175,330 um            173,112 um
power at TT (workload)         21.0 mW               21.1 mW
============================== ===================== =====================

Own target check on the final database: SLVT 1.4%, hold buffers 2.30% of cell area, starting utilization
53.93% (54% within 0.5 points; 54.61% at the old width), port-register clock spread 39.3 ps at SS.

Worst endpoints at SS after the ECO on its own extraction, setup then hold (from its log)::

  u_input/count_q[0]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1465.64 1449.60   16.03 (MET)
  u_drain/write_ptr_q[4]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1460.57 1444.38   16.19 (MET)
  u_input/count_q[1]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1447.88 1431.57   16.31 (MET)
  u_conflict/next_entry_q[4]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  309.80  330.38   20.58 (MET)
  c1_entry_q[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  322.55  344.21   21.66 (MET)
  c1_count_q[5]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  323.57  345.49   21.92 (MET)
