Bank with loop fences and the RAM grid
======================================

``make bank-views`` rebuilt the bank at commit 51b39f7: the pipeline clock gate on early terms (commit 547a368),
fences for the lookup table, the drain and the FP32 accumulate, M5 straps every 1.08 um over each RAM, SRAM clock
buffers and hold-aware SRAM clocks (first run on the bank), ``SLEW_MARGIN`` 10 and leaf clusters of 25 um.
Detailed routing took 62 minutes on 6 threads, and the full sign-off 13 minutes. Figures through the SRAMs rest on
their typical-only views and are estimates.

.. image:: pictures/cpa_bank_run010_6_final.png

Fences (placement log) and the spread of each loop unit on the final database (``flow/report_loops.tcl``)::

  fence lookup  12803 cells 1716.3 um2 in 2878.2 um2 free, 59.6% filled, boxes {41.58 0.27 126.36 36.45}
  fence drain    1371 cells  183.9 um2 in  312.6 um2 free, 58.8% filled, boxes {126.36 18.36 143.64 36.45}
  fence fp32_add 2088 cells  217.1 um2 in  371.2 um2 free, 58.5% filled, boxes {126.36 0.27 146.88 18.36}

============================== ===================== =====================
90% box of the unit's cells    run 006 (no fences)   run 010
============================== ===================== =====================
lookup                         94.6 x 30.2 um, 54%   77.6 x 31.6 um, 63%
drain                          63.8 x 13.5 um, 19%   15.7 x 15.4 um, 67%
FP32 accumulate                26.5 x 16.5 um, 50%   18.0 x 15.4 um, 79%
============================== ===================== =====================

============================== ===================== =====================
sign-off check or figure       run 006               run 010
============================== ===================== =====================
checks passed                  23                    23
setup at SS                    -12.1 ps, 1 endpoint  -29.7 ps, 3 endpoints
hold at SS, TT, FF             +16.4, +13.4, +6.4 ps +7.2 ps worst
signal slew over 150 ps        57 pins, 287 ps (RAM) 38 pins, 185.5 ps
clock pin slew at TT (60 ps)   4 pins, 72 ps         9 pins, 88 ps
IR drop (1% in a partition)    3.19%                 0.735%
power at TT (workload)         21.9 mW               20.9 mW
wire length                    161,370 um            183,880 um
router violations, DRC, LVS    0, pass, pass         0, pass, pass
============================== ===================== =====================

- The RAM grid fixed the drop: 0.735% at the operand RAM, from 3.19%. The SRAM clock buffers fixed the RAM clock
  slew, and the pipeline gate's enable met.
- Three other clock gate enables now miss, all fed by the lookup's pop and push: ``u_input/u_head_gate`` -29.7 ps,
  ``u_conflict/u_head_gate`` -20.2 ps and ``u_conflict/u_next_gate`` -15.8 ps. A hold buffer on
  ``u_input/head_word[51]`` adds 49 ps to the first. The gate is clocked at 236 ps and its registers at 345 ps, so
  every such enable has 110 ps less than a data pin. Commit 8255bad moves the late terms to the registers' data
  enables, as for the pipeline gate.
- The slew misses sit on the fenced lookup table's broadcast nets, such as ``u_lookup/net6501``, a BUFx6f with 37
  loads over 32 x 26 um. The lookup fence is withdrawn in commit 7a57c89, since the unfenced table already fills
  its box at the bank's utilization.
- The clock slew misses are on a leaf of the conflict queue's slot-1 gated clock, whose 7 pins span 126 um
  (``clkbuf_3_4__f_u_conflict/next_clk``). Not yet addressed.

Sign-off's ``record`` check fails, since runs/signoff.csv holds run 006's figures. Run 015 rebuilds the bank with
the gate fixes and without the lookup fence.
