Top over the PASS partitions with the denser grid: IR drop met, flat hold 7.1 ps short at FF
============================================================================================

``make top-final`` at commit 92624dd over the views of runs 023 (expander) and 024 (bank): the outline 261.90 x
159.84 um, M7 straps every 5.4 um and M8 straps every 10.8 um (was 10.8 and 21.6 um), and the clock-leaf split
(one sink of ``clknet_leaf_3_clk_core`` at x 252.7 um). Global route: no overflow, 11.5% of the tracks used
(M2 22.6%, M7 0.6%). The ECO added 2 output repeaters, raised 3 signal drivers and 41 hold buffers. Figures
through the SRAMs rest on their typical-only views and are estimates.

The full sign-off (``signoff run signoff/cpa_top.toml --record``) read ``SIGNOFF FAIL cpa_top: 28 passed;
failed: ir``, and the one failed item was the pending row itself:
``nothing fails under the pending row cpa_top:ir:*: remove the row``. The static drop is now 0.62% on VDD and
0.72% on VSS, over 45 M8 pin shapes of each net (run 019: 2.15% and 2.21% over 24), against 2%. The row is
removed. Levels passed, the partitions being PASS. Setup +155.6 ps, hold +2.8 ps, 135.6 mW at TT, 1,585.1 um2
of the top's own cells, 69,804 um of wire.

Own target check on the final database: SLVT 0.5%, hold buffers 2.79% of the top's cell area, spine 11.61 um
(at most 12), port-register clock spread 83.1 ps at SS (insertion 564.7 ps mean). Scan flush of all 45 chains
(19,132 flops) on the final netlists of the top and both partitions: every chain returned its pattern.

Flat timing (``make flat-timing``; func at SS, FF and TT before it was stopped for the rerun):

========== ================== ================== =============================================================
func       setup WNS          hold WNS           worst hold path
========== ================== ================== =============================================================
SS         +19.5 ps           +2.5 ps            scan_in[38] -> u_expander/u_input/skid_q[44]/SI
FF         +410.7 ps          -7.1 ps (2 ends)   scan_in[38] -> u_expander/u_input/skid_q[44]/SI
TT         +340.0 ps          -1.3 ps            the same port into the expander
========== ================== ================== =============================================================

The top's own sign-off, which sees the expander through its Liberty view, read that path's hold at FF at least
+2.8 ps; flat, through the expander's netlist and SPEF, it is 9.9 ps worse. Decision: the top's ECO repairs hold
to 20 ps (``flow/cpa_top/eco.mk``), and run 026 reruns the top from its ECO.
