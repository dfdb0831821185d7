Top: why global route overflowed, and clock roots for the strips
=================================================================

The top's last build (over the views of runs 006 and 008) stopped in global route with ``GRT-0232`` (congestion
too high). The first global route had no overflow at all (11.8% of the tracks used). Timing repair then ran for
18 minutes and added 2,057 cells, nearly all hold buffers for 745 endpoints in the ingress strip, and the
incremental route could not place their wires in the 6 um strip.

Cause
-----

A placement-parasitics report on the tree (``4_cts.odb``) met hold at ``u_ingress/head_data[107]`` by 10.4 ps.
The same path under global-route parasitics missed by 125.5 ps, and one clock buffer made the difference::

  u_ingress/u_data_gate/delaybuf_27_clk_core/Y    17.7 ps (placement)   196.2 ps (global route)

``delaybuf_26`` sat in the spine at (57.3, 96.7) and ``delaybuf_27`` in the ingress strip at (4.05, 95.6). The
expander's abstract blocks M1 to M6, and M7 runs north to south, so that net has no horizontal layer over the
expander and was routed around it through the south strip. The tree builder had put the ingress strip's leaf
buffer in the spine because the ingress strip and the spine were one cluster to it.

The setup misses after the tree (-78.3 ps, ``u_core_reset_to_ahb/stage1_q`` and AHB registers)
were paths from ``test_mode``, which the flow's SDC leaves free: through the reset bypass into every synchronous
reset of both domains. Both signed-off modes hold ``test_mode`` by case analysis.

Fixes
-----

- ``flow/cpa_top/cts_pre.tcl`` gives each clock a root buffer at the foot of the ingress strip, the spine (for
  the banks' clock pins) and the egress strip, placed before the tree is built, so that each strip's tree stays in
  the strip.
- A soft blockage over the spine keeps the south strip's logic out in global placement (``u_stat_xfer`` had
  grown 30 um up the spine) and is lifted afterwards. Kept through legalization, it pushed a tree buffer for
  bank 3 and egress slice 3 onto the die's north edge, where there is no row (``DPL-0036``).
- ``test_mode`` is false in the flow's SDC view, with its reason.

Trial
-----

A trial build (``build/scratch``, over the views of runs 006 and 008, with the previous ingress strip of
6.048 um) from synthesis on 4 threads::

  cts: ingress root for clk_core drives 4 sinks
  cts: egress root for clk_core drives 26 sinks
  cts: spine root for clk_core drives 4 sinks

============================== ================= =================
figure                         previous build    trial
============================== ================= =================
setup after the tree, SS       -78.3 ps          +16.7 ps
global route overflow          GRT-0232          0 (11.8% of tracks)
setup at global route, SS      -59.9 ps          +2.7 ps
hold endpoints at global route 745, -136.6 ps    259, repaired with 33 buffers
============================== ================= =================

Detailed routing of the trial ended with no violation after 57 minutes on 3 threads. The top itself is rebuilt
over runs 010 and 011 (run 014).
