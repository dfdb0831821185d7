Bank 2.16 um wider with wide clock leaves split: clocks pass, one signal pin 0.9 ps over its slew limit
=======================================================================================================

``make bank-views`` at commit 817c7e9: the outline grew from 181.116 to 183.276 um (the starting utilization
was 54.61% against 54% within 0.5 points), and ``flow/common/cts_post.tcl`` now moves the sinks that lie over
30 um from their leaf buffer onto a buffer of their own, fed from the leaf buffer's input. The tree step split
six groups (four to seven flops on ``clknet_leaf_11`` and ``clknet_leaf_36``, single ICG and SRAM-buffer sinks
on ``clknet_leaf_3`` and ``pipe_clk`` leaves). Figures through the SRAMs rest on their typical-only views and
are estimates.

The full sign-off (``signoff run signoff/cpa_bank.toml --record``) ended ``SIGNOFF FAIL cpa_bank: 25 passed;
failed: clocks, electrical`` (``reports/020-bank-signoff.txt``):

- clocks: every item passed, worst clock pin slew 47.7 ps at TT (limit 60; run 017 had 70.8 ps), clock skew
  32.7 ps, port skew 16.9 ps at SS. The check failed only because the pending row for the 89 um leaf no
  longer had anything to cover; the row is removed.
- electrical: ``_0913_/Y`` at 150.9 ps against 150 at SS, in func and shift. The ECO's repair_design judges a
  net that it does not change by its placement estimate, and the new routing after the ECO lengthened this
  wire.
- setup +5.3 ps, hold +6.8 ps; 25,218 cells at synthesis, 3,643.2 um2 of cells, 173,080 um of wire,
  21.1 mW at TT.

Decision: the ECO stage now also raises each signal driver whose pin or loads read over 127.5 ps (the limit
less the 15% slew margin) on the extracted wires to its next drive strength, before repair_design. Run 024
rebuilds the bank's ECO with it.
