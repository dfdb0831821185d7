Top to GDS and its first full sign-off run
==========================================

``make top-final -o build/flow/views/views.done`` built the top at commit 7a57c89 from synthesis to GDS over the
views of runs 010 (bank) and 011 (expander), which were in ``build/flow/views``. ``-o`` kept make from waiting
for the bank's rebuild (run 015); the top's floorplan hash therefore lacks the views' hash. Detailed routing took
29 minutes on 6 threads and ended with no violation. The full ``signoff run`` (patience 4) took 31 minutes, 29 of
them in the DRC deck. Figures through the SRAMs rest on their typical-only views and are estimates.

.. image:: pictures/cpa_top_6_final.png

::

  cts: ingress root for clk_core drives 4 sinks
  cts: egress root for clk_core drives 26 sinks
  cts: spine root for clk_core drives 4 sinks

============================== =====================================================
figure                         run 014
============================== =====================================================
global route                   no overflow
router violations, DRC, LVS    0, pass, pass (DRC on 84 of 416 windows)
setup, func SS (sign-off)      +91.8 ps
hold, func FF (sign-off)       -5.1 ps, 11 endpoints on scan chains between egress slices
hold, shift SS (sign-off)      -361 ps, 1,205 endpoints, all from scan_en
signal slew over 150 ps        163 pins at SS, worst 307 ps on scan_en's SE pins
clock insertion (own check)    clk_core 600 ps mean at SS, 56 ps spread at the port registers;
                               clk_ahb 194 ps, 13 ps
top channels (own check)       11.61 um, pass
hold buffers, SLVT             3.55% of the cell area, 1.3% of the cells
standard cells                 11,262 (1,602 um2)
============================== =====================================================

Sign-off passed 18 checks. Seven (rtl, structure, crossings, power, ir, equiv, gatesim) stopped in Yosys on the
netlist, because each clock root buffer and its net shared a name (``egress_root_clk_core``), and the three root
nets had no parasitics for the same reason. ``flow/cpa_top/cts_pre.tcl`` names the buffers apart since commit
38f98e0; run 016 rebuilds the top with it. ``levels`` fails, since the partitions' own sign-off verdicts are FAIL.

- ``scan_en`` in shift: the SDC times it against both clocks, each budget counted from that clock's mean arrival.
  clk_core reaches the top's registers at 600 ps and clk_ahb at 194 ps, so the clk_ahb budget meets clk_core
  flops about 400 ps early. The flow's SDC view times scan_en against clk_core alone and never saw it. Not yet
  resolved: the choice is between one budget per clock domain with a written reason, or a scan enable retimed in
  each domain.
- The slew misses are on scan_en's net too, which the flow leaves free so that shift paths get repaired.
- The func FF hold misses are chain links from one egress slice to the next, 5 ps at most.

Flat timing
-----------

``flow/flat_timing.py`` timed the whole hierarchy in ``func`` at the slow and fast corners, with each partition
from the netlist and SPEF that its own sign-off run exported (runs 010 and 011, saved aside), 12 to 13 minutes a
corner (full summaries, written by the script, in ``runs/reports/014-flat-func-*.txt``)::

  mode   corner    setup WNS   setup TNS  hold WNS   hold TNS  reg setup  reg hold
  func   slow         -29.66     -278.95     -5.75     -13.25     -29.66     14.32
  func   fast         417.54        0.00    -13.77    -108.60      484.5     -5.09

  func   fast   flat setup 417.54, own 407.31 (+10.23); flat hold -13.77, own -5.09 (-8.68)

The setup misses are the bank's own (run 010's three gate enables, in every copy). The worst flat hold is on
scan paths into the expander (``scan_in[35]`` to ``u_expander/u_rate/rate_lane_mask[11]/SI``, -5.8 ps at SS;
at FF ``scan_in[34]`` to ``u_expander/u_lane_buffer/slot_mask_q[268]/SI``, -13.8 ps), 8.7 ps worse than the top's own run, which sees the expander only through its view. The
``shift`` mode and the typical corner were not run flat.
