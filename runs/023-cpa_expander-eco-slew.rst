Expander with the ECO's slew pass: SIGNOFF PASS
===============================================

``make expander-views`` at commit be24eee (the ECO stage and what follows ran again for the new
``flow/common/eco.tcl``). The ECO's new pass raised eight signal drivers whose pin or loads read over 127.5 ps on
the extracted wires at SS (among them ``g_lane[0].u_lane/u_egress/_0683_``, AO21x1 to AO21x2, 134.7 ps, the pin
that missed in run 021); ``u_rate/_2746_`` (AND5x2, 141.1 ps) has no stronger master and was left to
repair_design. In all, 16 cells were added and 8 resized or moved. Figures through the SRAMs rest on their
typical-only views and are estimates.

.. image:: pictures/cpa_expander_6_final.png

The full sign-off (``signoff run signoff/cpa_expander.toml --record``) ended ``SIGNOFF PASS cpa_expander: 27
passed`` (``reports/023-expander-signoff.txt``).

============================== =====================
figure                         run 023
============================== =====================
setup at SS                    +77.7 ps
hold, worst corner             +7.2 ps
clock pin slew at TT (60 ps)   38.6 ps
clock skew / port skew         32.2 ps / 16.2 ps
IR drop (1% in a partition)    0.37%
standard cells (final)         23,296
cell area                      2,967.4 um2
wire length                    136,417 um
power at TT (workload)         47.3 mW
============================== =====================

Own target check on the final database: SLVT 0.0%, hold buffers 1.27% of cell area, starting utilization
51.75% (52% within 0.5 points), port-register clock spread 26.2 ps at SS.

Worst endpoints at SS after the ECO on its own extraction, setup then hold (from its log)::

  u_rate/rate_lane_mask[25]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1423.15 1341.64   81.51 (MET)
  u_rate/rate_lane_mask[171]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1408.78 1321.07   87.72 (MET)
  u_rate/rate_lane_mask[44]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1420.88 1331.14   89.74 (MET)
  u_input/skid_q[44]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  275.15  298.17   23.02 (MET)
  u_lane_buffer/slot_operand_q[4]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  286.82  310.39   23.57 (MET)
  g_lane[3].u_lane/u_egress/smp_data[13]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  276.58  300.94   24.35 (MET)
