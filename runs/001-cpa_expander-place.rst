Expander placement, first run on the RTL
========================================

We synthesized ``cpa_expander`` at SS (``CORNER=WC``, LVT and RVT, no adder map, ``-noabc``, hierarchy kept),
derived the outline from it and ran floorplan, global placement, detailed placement and timing repair, then the
placement gate (``flow/common/check_place.tcl``) and the report (``flow/common/report_place.tcl``). Slack is at
SS with ideal clocks, placement parasitics, the flow SDC (scan ports free), 5% derates (10% on the SRAMs) and
40 ps of setup uncertainty. Paths through the SRAMs rest on their typical-only views and are estimates.

The first passes ran ORFS directly on all of ``rtl/``. The figures below are from ``make expander-place``
(9 minutes on 6 threads), which reads the level's file list from its design description. The netlist came out
slightly different (20,282 against 20,767 logic cells) and so did the slack.

Results
-------

=========================== ============================ ============================
figure                      first pass (ORFS directly)   ``make expander-place``
=========================== ============================ ============================
logic cells (synthesis, SS) 20,767                       20,282 without buffers and ties
flops, clock gates          2,854, 4 ICGx1               2,850 (all SDFH), 4 ICGx1
placed standard cells       23,575                       23,073 (2,535 buffers, 256 ties)
cell area, placed           2,986 um2 (53.5%)            2,939 um2, 52.7% of the core left by macros
design area (ORFS)          4,896 um2 (66%)              4,849 um2, 65% of the core with macros
setup WNS / TNS at SS       +35 ps / 0                   +37 ps / 0
hold WNS at FF              +0.4 ps                      +0.2 ps (ideal clocks)
SLVT share                  0.0%                         0.0%
global placement overflow   0.099                        0.099
scan chains                 8 of 356 or 357              8 of 356 or 357
=========================== ============================ ============================

The worst setup path now runs from lane 3's pick register (``g_lane[3].u_lane/pick_slot``) through the lane
buffer's read select (``u_lane_buffer``, fanout 27 and 21 after buffering) and the lane's address logic into the
output register ``g_lane[3].u_lane/u_egress/smp_data``, +37 ps. In the first pass the worst path came from
``cfg_spp_log2`` (450 ps input budget) through the coverage expansion into ``u_rate/rate_lane_any``, +35 ps.

::

  g_lane[3].u_lane/u_egress/smp_data[56]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1181.79 1144.81   36.98 (MET)
  g_lane[3].u_lane/u_egress/smp_data[59]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1181.81 1076.83  104.97 (MET)

Failures on the way
-------------------

- Synthesis with SLVT allowed gave 44.9% SLVT cells, against the 28% cap. Synthesis now runs without SLVT and
  only timing repair may use it.
- The first power grid run called ``pdngen`` twice (once in our script, once in the flow). It ran 28 minutes,
  reached 24 GB and was stopped. Our script no longer calls it.
- With the core equal to the die, the edge followpins lost their vias (PDN-0195). The gate caught the cells of
  the outer rows unconnected to VSS (PSM-0039). The core is now inset by one row.
- ``place_macro`` snapped the footprint RAMs to the M4 tracks and off the row grid, and the gate failed them.
  Macros now sit on a 2.16 um step in y, which keeps both.
- Repair buffers had no supply connection until ``global_connect`` was added after detailed placement and
  repair.

Not checked
-----------

The estimated routing congestion of global placement still had 7.4% of its tiles overflowed in the last
routability pass, which did not reach its target. The request pins (130 in a group) overflowed their first
section of the west edge (PPL-0078) and were placed in the next. Nothing was routed, no clock tree was built, and the early sign-off run
(``signoff run signoff/cpa_expander.toml --early``) was PARTIAL with lock, placement, exceptions, constrained and
sdc passing.

.. image:: pictures/cpa_expander_place.png
