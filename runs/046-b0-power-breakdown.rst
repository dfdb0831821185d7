B0 power breakdown
==================

``make power-breakdown REVISION=B0 POWER_SOURCE=/var/cache/release-1.1/build`` on release 1.1's build folder (run
033), whose B0 databases are byte for byte those signed off. For each level it reads the final database, the TT
Liberty, the parasitics that sign-off extracted at TT and the activity of sign-off's ``workload`` run, and sorts
the power of every instance by group and by RTL unit (``flow/power``). It took 97 s for the three levels. The
SRAM figures rest on the typical-only SRAM views and are estimates.

Agreement with sign-off
-----------------------

Sign-off's ``power_mw`` is the sum of its instances' power plus the specification's 3 mW for each SRAM
(``[power] macro_mw`` of the locked limits), and at the top each partition counts with its own run's figure. The
breakdown computes the same and compares::

  POWER TOTAL 21.079856 mW, sign-off power_mw 21.079857 mW, difference -1.05e-07 mW (-4.97e-07%, tolerance 0.001%)
  POWER TOTAL 47.270708 mW, sign-off power_mw 47.270709 mW, difference -3.30e-07 mW (-6.98e-07%, tolerance 0.001%)
  POWER TOTAL 135.588750 mW, sign-off power_mw 135.588751 mW, difference -7.21e-07 mW (-5.31e-07%, tolerance 0.001%)

Three differences were found and removed while the script was built. Clock nets whose names the database holds
escaped (``clkbuf_0_u_lookup\/table_clk``) took no parasitics from the SPEF, which names them plain, and left
the bank 1.0% low. The kit's SRAM views and the partitions' views launch their outputs on the clock edge, and
the timer then drops the activity given on those outputs and on what only they drive (0.009% of the expander,
0.35% of the top's own power), so the power session reads copies of those views with combinational arcs, as
sign-off's does. And with those arcs combinational, an SDC clock would run through every SRAM and partition, so
the port loads and the clock network come from a first session under the mode's SDC and the power from a second
session without clocks. The check that the total agrees fails above 0.001%, which each of the three would have
passed at 1%. ``make power-breakdown-fails`` runs six bad inputs, and each fails with its own message.

Peak power (the workload)
-------------------------

The groups are the clock tree (the buffers and inverters that drive clock nets, with those nets' switching), the
clock gates, the flops' clock pins (each flop timed again with only its clock toggling), the rest of the flops'
power, the other logic and the SRAMs.

=========================== ========= ========= ========= ==========
mW                          bank      expander  top's own whole unit
=========================== ========= ========= ========= ==========
clock tree                  1.904     1.963     1.835     11.415
clock gates                 0.010     0.005     0.023     0.070
register clock pins         2.902     2.757     1.211     15.578
registers (data)            0.201     0.280     0.228     1.313
combinational logic         1.196     1.964     0.701     7.448
(of which hold buffers)     (0.038)   (0.020)   (0.049)
standard cells              6.214     6.970     3.999     35.825
SRAMs, Liberty              8.866     22.301    --        57.764
SRAMs, 3 mW each            6.000     18.000    --        42.000
total (sign-off power_mw)   21.080    47.271    135.589   135.589
=========================== ========= ========= ========= ==========

Leakage is 0.287 mW in a bank, 0.258 of it in the two SRAMs, so the standard cells leak 0.029 mW at TT, and
internal power is 84% of the whole. The flops' clock pins are 47% of a bank's standard-cell power, 40% of the
expander's and 30% of the top's own, and the clock tree another 31%, 28% and 46%: the clock reaches most
registers in every cycle. By unit:

========================= ======= ================================ =======
bank unit                 mW      expander unit                    mW
========================= ======= ================================ =======
lookup                    2.953   input                            0.705
combine                   1.152   rate lookup (both RAMs)          11.641
conflict queue (its RAM)  8.232   lane buffer                      2.767
input FIFO                0.529   each lane (its footprint RAM)    7.99
drain                     0.341   rest and shared                  0.190
output                    0.320
operand RAM               7.465
rest and shared           0.089
========================= ======= ================================ =======

The top's own cells: ingress 0.868 mW, egress 2.421 mW, registers and crossings 0.637 mW, shared 0.073 mW.

The largest register groups are clocked in every cycle and written in a few:

================================ ===== ======================= =============================================
register group                   flops clock pins / total (mW)  written
================================ ===== ======================= =============================================
bank ``u_lookup/tag_q``          896   0.835 / 0.849           the lowest free entry, one a cycle
bank ``u_conflict/entry_q``      320   0.323 / 0.324           one row a conflict
bank ``u_lookup/count_q``        320   0.300 / 0.301           one entry a combine or allocation
bank ``u_lookup/waiters_q``      224   0.226 / 0.227           one entry a conflict or replay
bank ``u_drain/order_q``         160   0.161 / 0.164           one slot an allocation
expander ``slot_mask_q``         1024  1.027 / 1.038           one slot a request
expander ``rate_lane_mask``      256   0.256 / 0.265           one word a lookup
top ``g_slice.u_egress`` words   640   0.664 in all            one skid slot a push
================================ ===== ======================= =============================================

A flop clocked in every cycle draws about 1.0 uW, and one behind a closed gate 0.1 to 0.2 uW (the input FIFO's
slots, 0.23 uW, and the statistics registers, 0.09 to 0.14 uW). The full lists and the largest masters are in
``reports/046-bank-workload.txt`` and its siblings.

Idle power (an own run)
-----------------------

Sign-off has no idle run, so idle power comes from a simulation of our own (``make power-sim REVISION=B0
RUN=idle``, ``tb/power``): the B0 final netlists of all levels under a small bench that runs both clocks, resets
both domains, writes the configuration over AHB-Lite as the workload leaves it, and then sends no request with
``l2_ready`` high. The SAIF covers 4,000 core cycles after the configuration has landed, and the bench fails if
any L2 operation leaves in that window. ``make power-breakdown`` then read that SAIF in place of sign-off's
activity (``POWER_SAIF``), on the same databases and parasitics (``reports/046-bank-idle.txt`` and its siblings).
The simulation has no delays, and the SAIF reaches 99.7% of the bank's pins, 99.8% of the expander's and 98.8%
of the top's; the rest are clock-tree buffer pins whose names hold a slash, which the SAIF reader can't reach and
the timer estimates itself. These are estimates.

=========================== ========= ========= ========= ==========
mW, idle at TT              bank      expander  top's own whole unit
=========================== ========= ========= ========= ==========
clock tree                  0.792     1.277     0.800     5.245
clock gates                 0.004     0.001     0.006     0.023
register clock pins         1.082     2.248     0.103     6.679
registers and logic         0.031     0.021     0.069     0.214
standard cells              1.909     3.547     0.978     12.161
SRAMs, Liberty              8.866     22.293    --        57.757
SRAMs, 3 mW each            6.000     18.000    --        42.000
total                       16.775    43.842    111.919   111.919
=========================== ========= ========= ========= ==========

The gates that B0 has (the lookup's table, the input FIFO's slots, the pipeline) hold a third of the bank's
registers in idle, but the drain, the conflict queue's heads and every ungated register still clock, and the
expander gates only its lanes. The SRAMs draw their full clock power in idle, since their clock pins toggle in
every cycle whether they are read or not: 8.87 mW of the bank's 16.78 mW. The top's own idle power is mostly the
statistics snapshot, which ``u_stat_xfer`` renews continuously.

What follows for C0
-------------------

- Threshold voltage by slack can't reach a tenth: the standard cells leak 0.029 mW in a bank at TT. Swapping
  every LVT flop of the bank to RVT took 0.15 mW off (2.4% of its standard-cell power) in a trial session on the
  same database, parasitics and activity. Its setup cost was not timed; the bank has 14 ps of setup margin.
- The registers' clock pins and the clock tree are 77% of a bank's standard-cell power. Clock gates on the
  groups above remove most of both for those registers, which is a change of the RTL and of the clock tree, so
  C0 starts from synthesis (the plan, "C0 stepping").
- In idle the SRAMs' clocks are the largest item. Gating them while no access is pending is a measure beyond
  the tenth, for a later stepping.
- The SRAMs' share is not 3 mW each: sign-off adds the specification's 3 mW to each SRAM's Liberty power (4.43
  mW for each of the bank's, 3.72 mW on average in the expander). The C0 goals apply the tenth to what is not
  the SRAMs: bank 21.080 - 0.1 x 6.214 = 20.458 mW, expander 47.271 - 0.1 x 6.970 = 46.574 mW, top 135.589 - 0.1
  x 35.825 = 132.006 mW.
