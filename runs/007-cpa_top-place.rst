Top level placed over the routed partitions
===========================================

The top was synthesized from the RTL of commit 1a0ad8c with both partitions as black boxes, then floorplanned and
placed with ``make top-place`` on the partitions' LEF abstracts and Liberty views from runs 005 (expander) and
006 (bank). Its clock tree ended at -65.4 ps of setup after repair, and its global route stopped with
``DRT-0073 No access point for u_expander/cfg_surface_pitch[13]``, a south pin of run 005 that lay on an M5
strap. The top was then placed again over the expander of run 008 (second table below). The placement gate first failed on the two reset inputs, which the SDC bounds by set_max_delay and
gives no input delay; the gate now accepts the inputs that the Makefile lists as asynchronous for the level. The
check and the report were then run on the same placed database.

::

  CHECK PASS constraints, placement, 5 macros, supplies and scan chains
  figure setup_wns_ps 71.6
  figure setup_tns_ps 0.0
  figure hold_wns_ps 13.6

============================== ========================================= =========================================
figure                         over runs 005 and 006                     over runs 008 and 006
============================== ========================================= =========================================
outline                        259.74 x 159.84 um, 41,517 um2 (1.62:1)   the same
top standard cells             10,096 (1,311 buffers)                    10,071 (1,286 buffers)
cell area                      1,450 um2, 19.6%                          1,446 um2, 19.5%
scan chains                    40 to 43 of 411 or 412 flops on clk_core, the same
                               44 of 305 on clk_ahb
setup WNS at SS                +71.6 ps                                  +106.8 ps
hold WNS at FF                 +13.6 ps                                  +13.0 ps
============================== ========================================= =========================================

Both placements: ideal top clock, placement parasitics, the partitions' views.

Slack across the partitions rests on their timing views, which hold their own clock latency; the top's tree
is not built at this stage, so these figures are estimates. The flow SDC leaves test_mode free, and its paths
through the reset bypass to ``req_ready`` and ``l2_valid`` (-180 ps in a trial) exist only in that view; they
now have a false path with its reason in the SDC.

The picture (runs/pictures/cpa_top_3_place.png) shows the configuration crossing (cyan) placed in the foot of
the spine and a few ingress cells at its top. The plan keeps the spine free of logic; a placement blockage over
it is the next change. The egress slices sit beside their banks in the east strip as planned.
