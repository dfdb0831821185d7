Expander to GDS and its first full sign-off run
===============================================

``make expander-views`` took the expander from synthesis at commit b4fa749 (width 50.166 um, SRAM clocks
balanced on the register tree) to GDS and its timing views on 6 threads: placement 6 minutes, clock tree 3,
global route 5.5, detailed route 33, fill and final report 2.5. The full ``signoff run`` then took 7 minutes.
Figures through the SRAMs rest on their typical-only views and are estimates.

Results
-------

============================== ====================================================
figure                         value
============================== ====================================================
starting utilization           52.03% (3_1, own target check), 59.0% at the end
placed standard cells          26,586, of which 5,937 buffers, 60 SLVT (0.2%)
hold buffers                   3,093, 6.98% of the cell area (limit 8%)
global route overflow          0
router violations              0 (flow), 0 (sign-off's checker)
setup slack, sign-off          +1.3 ps at SS, +172.7 ps at TT, +202.4 ps at FF
hold slack, sign-off           +19.2 ps at SS, +11.4 ps at TT, +2.9 ps at FF
clock latency and skew         270 ps mean at SS, 116 ps skew, 92 ps port skew
power, IR drop                 48.4 mW (40.3 mW in the six SRAMs), 0.62% drop
============================== ====================================================

Sign-off passed 21 checks and failed 7:

::

  FAIL  electrical   slew/func/SS: 19 pins over; worst g_lane[2]...u_footprint_ram/u_ram/rclk 0.2121 ns
  FAIL  clocks       slew/func/TT: 150.48 ps (at most 60), u_rate/lookup_operand_q[1]$_DFFE_PP_/CLK; 22 of 2850
  FAIL  routing      shorts: VSS to scan_out[6] on M5 at 48.960 0.012 um, VDD to scan_out[2] ... (4 shorts)
  FAIL  lvs          shorts: VDD to cfg_surface_pitch[13] to scan_out[2], VSS to scan_out[6] to stat_rate_write
  FAIL  drc          rule/M5.AUX.3: 2 of 'M5 may not bend' at (48.96, 0.08), (49.15, 0.08)
  FAIL  gatesim      cpa_bank_lookup.sv:346: Assertion failed in cpa_tb.dut.u_bank_1.u_lookup (every seed)
  ERROR record       runs/signoff.csv has no row for cpa_expander

Causes and fixes
----------------

- SRAM clock slew. cts_post.tcl hung each SRAM clock pin straight on a tree net. The footprint RAMs' two clock
  pins then loaded a leaf net (0.21 ns at the pins), and the rate RAMs loaded a trunk net, which slowed the clock
  of 22 flops below it. Each SRAM now gets a BUFx12 of its own beside its pins, driven from the chosen net. Tried
  on this run's tree, the SRAM clock pins came to 49 ps and 28 ps.
- Shorts at the south pins. Four M5 pins at the south edge landed on the M5 straps, which ran to the die edge.
  The partition's M5 straps now stop at the core, one row inside the edge. The two M5 bends that DRC reports are
  the same pins.
- Gate-level simulation. With every flop starting at one, the bank's registered reset starts high, and the
  assertions ran before the first reset. Each asserting module now waits for its reset to have been low once.
  After that change, seeds 1 to 3 passed and the all-ones start still failed, because the testbench checked an L2
  take on the first edges, before the core reset had taken effect, where the specification leaves the outputs
  open. The testbench now checks L2 takes only after the first release of the core reset.
- The write hold of the footprint RAMs took most of the 3,093 hold buffers. cts_post.tcl now also moves an SRAM's
  clock earlier where its write hold needs it, as far as its write setup allows.

None of these fixes is in this run's database. The next expander run carries them all.
