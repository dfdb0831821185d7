Bank placement, first run on the RTL
====================================

``make bank-place`` ran synthesis, floorplan, global and detailed placement, timing repair, the placement gate
and the report for ``cpa_bank`` with ``PENDING_ENTRIES`` at 32, in 10 minutes 50 seconds on 6 threads. Slack is
at SS with ideal clocks, placement parasitics, the flow SDC, 5% derates (10% on the register files) and 40 ps of
setup uncertainty. Paths through the register files rest on their typical-only views and are estimates.

Results
-------

=========================== ==========================================
figure                      value
=========================== ==========================================
logic cells (synthesis, SS) 22,792 without buffers and ties (24,843 in all)
flops, clock gates          3,585 (3,583 SDFH after placement), 14 ICGx1
placed standard cells       25,781 (2,869 buffers, 123 ties)
cell area, placed           3,457 um2, 55.6% of the core left by macros
design area (ORFS)          3,821 um2, 58% of the core with macros
setup WNS / TNS at SS       -0.8 ps / -1.4 ps
hold WNS at FF              +0.9 ps (ideal clocks)
SLVT share                  1.2%
global placement overflow   0.100
scan chains                 8, of 447 or 448 flops
=========================== ==========================================

The four failing endpoints are ``u_combine/c2_sum_q`` bits, on the path from the operand RAM's read data
(240 ps clock to output with its 10% derate) through the FP32 alignment and addition of
``u_combine/u_accumulate`` into the C2 register. That is the FP32 add loop. At -0.8 ps it is well within the
placement target of no worse than -62 ps, so no change was made.

::

  u_combine/c2_sum_q[36]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1181.85 1182.69   -0.85 (VIOLATED)
  u_combine/c2_sum_q[30]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1181.92 1182.31   -0.39 (VIOLATED)
       2   10.9   11.6  239.8  239.8 ^ u_operand_ram/u_ram/rdata_out[23] (fakeregfile_32x46)

Placement ran without region constraints. Timing closed, so the single-cycle loops were not fenced.

Gate on a bad input
-------------------

We ran the gate on a copy of the placed database with the operand RAM turned to R180 and one cell's VDD pin
disconnected, and with an SDC that names a port ``l2_readyy`` and lacks the ``smp_credit`` output delay. It
failed with exit status 2:

::

  CHECK FAIL check_setup: Warning: There is 1 input port missing set_input_delay.
  CHECK FAIL u_operand_ram/u_ram is R180, not R0 or MY
  CHECK FAIL u_operand_ram/u_ram lies outside the die
  CHECK FAIL u_operand_ram/u_ram is off the site and row grid
  CHECK FAIL _0938_/VDD is not on VDD
  CHECK FAIL check_power_grid VDD: PSM-0069
  CHECK FAIL check_power_grid VSS: PSM-0069
  [WARNING STA-0366] port 'l2_readyy' not found.
  FAIL: SDC names that match nothing

Clock tree
----------

A clock tree run (``do-cts``) then tried the clock hooks: the four register-file clock pins were held off the
tree and hung on register-tree leaves afterwards, the SDC was read again with the tree built (port delays now
refer to a register clock pin), and repair left +0.18 ps of setup and +9.9 ps of hold over both corners. No
routing was run.

Not checked
-----------

Global placement reverted to its least congested pass without reaching its routability target (3.6% of
estimated tiles overflowed). Nothing was routed. The early sign-off run (``signoff run signoff/cpa_bank.toml
--early``) was PARTIAL with lock, placement, exceptions, constrained and sdc passing.

.. image:: pictures/cpa_bank_place.png
