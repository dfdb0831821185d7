Expander rebuilt with the ECO stage: SIGNOFF PASS
=================================================

``make expander-views`` at commit 06ee446 on a new machine, so every stage from synthesis ran afresh on 6
threads. Synthesis, placement, tree and routing reproduced run 013 (routed setup +86.7 ps, hold +2.5 ps on the
ECO's own extraction, the same six port slews). The new ECO stage (``flow/common/eco.tcl``) then ran on the routed
database: it put one repeater on each of the four ``scan_out`` wires longer than 80 um (94.9 to 138.3 um from
their drivers), buffered 11 nets for slew, added 6 hold buffers, and routed the edited database again (0
violations after 4 iterations). Figures through the SRAMs rest on their typical-only views and are estimates.

.. image:: pictures/cpa_expander_6_final.png

The full sign-off (``signoff run signoff/cpa_expander.toml --record``) passed: ``SIGNOFF PASS cpa_expander: 27
passed``. Its check list is in ``reports/018-expander-signoff.txt``.

============================== ================= =================
figure                         run 013           run 018
============================== ================= =================
verdict                        OPEN              PASS
setup at SS                    +81.3 ps          +79.6 ps
hold, worst corner (FF)        +2.5 ps           +8.7 ps
signal slew over 150 ps at SS  6 pins, 208 ps    none
clock pin slew at TT           41 ps             42.5 ps
clock skew / port skew         not recorded      33.2 ps / 16.9 ps
IR drop                        0.37%             0.37%
placed cells                   23,286            23,304
cell area                      2,966.3 um2       2,968.2 um2
wire length                    136,370 um        136,590 um
power at TT (workload)         47.3 mW           47.3 mW (40.3 mW in the SRAMs)
============================== ================= =================

The ECO's first round wrote its database after the closing extraction, which drops the router's patches; on the
bank that showed as 8,427 M2 min-area markers in sign-off (``reports/017-bank-eco-patches-lost.txt``). The
expander's sign-off of that round was stopped before its routing check, and the round was run again with the
database written first. The second round gave the same slacks to the picosecond and the same LEF and Liberty
views, byte for byte, as the first, which the top's run 019 had already started from.

The ECO's report before its edits, from its log::

  worst slack max 86.68, worst slack min 2.48
  scan_out[7] 208.25 ps, scan_out[5] 165.77 ps, scan_out[4] 155.18 ps, place5427/A 152.14 ps,
  u_lane_buffer/_11806_/A 151.86 ps, u_rate/_1687_/Y 151.61 ps  (limit 150)

and after routing again: worst slack max 83.45, worst slack min 8.70, no slew or capacitance violator.

Worst endpoints at SS after the ECO (from its log)::

  u_rate/rate_lane_mask[25]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1424.00 1340.55   83.45 (MET)
  g_lane[3].u_lane/u_egress/u_footprint_ram/u_ram/wdata_in[51] (fakeregfile_128x64) 1362.28 1274.06   88.23 (MET)
  u_rate/rate_lane_mask[171]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1410.18 1321.75   88.43 (MET)
  u_input/skid_q[35]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  277.09  299.40   22.31 (MET)
  g_lane[2].u_lane/work_mask_q[30]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  268.65  292.91   24.26 (MET)
  g_lane[0].u_lane/work_mask_q[29]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  279.44  303.93   24.48 (MET)

Starting utilization (own target check): 51.75% against 52%; 54.44% at the end.
