Expander rerun with the fixes of its first pass
===============================================

``make expander-views`` rebuilt the expander from synthesis at commit 1a0ad8c, with every fix of run 005: the
reset-aware RTL checks, the M5 straps stopped at the core, and cts_post.tcl giving each SRAM a BUFx12 of its own
and moving an SRAM's clock earlier where its write hold needs it. Detailed routing took about 35 minutes on 6
threads. Figures through the SRAMs rest on their typical-only views and are estimates.

The SRAM clocks moved as follows (arrivals at SS before repair):

::

  cts: g_lane[2]...u_footprint_ram/u_ram clock 367 ps, read slack 710 ps, write slack 182 ps, write hold -68 ps,
       target 236 ps, moved to clknet_1_0_0_clk_core_regs at 219 ps
  cts: u_rate/g_ram[1].u_rate_ram/u_ram clock 347 ps, read slack 151 ps, write slack 458 ps, write hold -47 ps,
       target 193 ps, moved to clknet_0_clk_core_regs at 173 ps

============================== ================= =================
sign-off check or figure       run 005           run 008
============================== ================= =================
checks passed                  21                26
routing, lvs, drc              4 shorts, 2 bends clean
clocks (clock pin slew)        150 ps, 22 pins   pass
electrical (signal slew)       212 ps, 19 pins   153.6 ps, 7 pins
gate-level simulation          0 of 18           18 of 18
setup at SS (sign-off)         +1.3 ps           +18.9 ps
hold buffers (own check)       3,093, 6.98%      537, 1.32%
standard cells                 26,586            23,618
starting utilization           52.03%            51.15%
============================== ================= =================

The starting utilization now misses 52% by 0.85 points. The RTL changed only in its simulation checks, but
synthesis came out 49 um2 smaller (its net names, and with them ABC's choices, moved), so the width of
50.166 um, set from run 005, is now a little too large. The own target check reports it as a failure; the
width is to be derived again from this synthesis.

The one miss left is the slew of 7 signal pins, 3.6 ps over the 150 ps limit at SS (``place6437/A`` and
``u_lane_buffer/_11012_/A`` are the worst), which stands in ``signoff/pending`` for an ECO round. The full
sign-off figures of this database were recorded with ``--record`` into runs/signoff.csv.

The top's first global route (run 007's placement) stopped with ``DRT-0073 No access point for
u_expander/cfg_surface_pitch[13]``, which is one of the south pins that run 005 had shorted to an M5 strap. The
top is therefore being rebuilt from its floorplan over this run's views.
