Expander placement, first run on the RTL
========================================

We synthesized ``cpa_expander`` at SS (``CORNER=WC``, LVT and RVT, no adder map, ``-noabc``, hierarchy kept),
derived the outline from it and ran floorplan, global placement, detailed placement and timing repair, then the
placement gate (``flow/common/check_place.tcl``) and the report (``flow/common/report_place.tcl``). Slack is at
SS with ideal clocks, placement parasitics, the flow SDC (scan ports free), 5% derates (10% on the SRAMs) and
40 ps of setup uncertainty. Paths through the SRAMs rest on their typical-only views and are estimates.

::

  make expander-place
  (NUM_CORES=6, DONT_USE_CELLS adds DFFHQx4*, and *_SL for synthesis only)

Results
-------

=========================== ==========================================
figure                      value
=========================== ==========================================
logic cells (synthesis, SS) 20,767 without buffers and ties (22,602 in all)
flops, clock gates          2,854 (all SDFH after the swap), 4 ICGx1
placed standard cells       23,575 (2,552 buffers, 256 ties)
cell area, placed           2,986 um2, 53.5% of the core left by macros
design area (ORFS)          4,896 um2, 66% of the core with macros
setup WNS / TNS at SS       +35 ps / 0
hold WNS at FF              +0.4 ps (ideal clocks)
SLVT share                  0.0%
global placement overflow   0.099
scan chains                 8, of 356 or 357 flops
=========================== ==========================================

Worst setup paths start at ``cfg_spp_log2`` (450 ps input budget) and end on ``u_rate/rate_lane_any`` through
the coverage expansion (``u_rate/u_coverage``, about 14 levels), slack +35 ps. The lane output registers
(``g_lane[3].u_lane/u_egress/smp_data``) follow at +75 ps. The sample outputs keep over 100 ps within their
300 ps budget.

::

  u_rate/rate_lane_any[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1186.60 1151.80   34.80 (MET)
  g_lane[3].u_lane/u_egress/smp_data[55]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1181.85 1107.23   74.62 (MET)
  smp2_data[7] (output)                 300.00  192.37  107.63 (MET)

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

The estimated routing congestion of global placement reached 8.6% of overflowed tiles in its last routability
pass. Nothing was routed, no clock tree was built, and the early sign-off run
(``signoff run signoff/cpa_expander.toml --early``) was PARTIAL with lock, placement, exceptions, constrained and
sdc passing.

.. image:: pictures/cpa_expander_place.png
