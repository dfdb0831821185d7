D0 bank with the rate mends after a block, laid out to detailed routing
=======================================================================

This run took the bank alone from synthesis through detailed routing on the RTL that mends the rate after a block
(pipeline path past other addresses' entries, read-port credits, the two writes kept after W), in a clean checkout
under ``/var/cache`` with ``make d0-bank`` at twelve threads. The expander and the top were not built, so no level
was signed off and ``make signoff`` was not run: every D0 sign-off figure is still run 065's, of commit 6746819.

Detailed routing over the operand RAM
-------------------------------------

The first build (commit 80b95b3, the pipeline path with a wait behind a settled head) routed globally without
overflow at 38.9% of the resources, and its detailed route fell from 11,126 violations to 141 by the fifth
iteration and then stood at 140 to 141 through the fourteenth, when it was stopped. Every violation of iteration
10 (``5_route_drc.rpt-10.rpt``) lay over the operand RAM's lower half, x 88 to 95 um and y 0 to 8 um: shorts
between signal wires on M6 (42), end-of-line keep-outs and spacing on M6, and cut spacing on V5. The nets are the
C1 operand registers' inputs, the output register's scan and data nets and the combine's count chain, whose
drivers and loads sit along the south edge on both sides of the RAM, which is flush with that edge, so they cross
it on M6 near the vias of its 150 pins. The bank's global route holds no track back on M4 to M6 (run 062).

Global route of the tree-stage database with the project's route settings and a region adjustment over the RAM
widened by 1 um each side, run alone in OpenROAD:

=============================== ===================================================================
adjustment over the RAM         global route
=============================== ===================================================================
none                            no overflow
M5 and M6 0.5                   overflow 22 (M2 1, M3 5, M4 8, M5 3, M6 5); M5's resources read 59%
                                higher than without it, so the region adjustment does not work on M5
M6 0.5                          overflow 8 (M4 7, M5 1), beside the RAM
M6 0.35                         no overflow
M6 0.25                         no overflow
=============================== ===================================================================

``flow/cpa_bank/route_pre.tcl`` now holds 35% of M6 back over the RAM (commit 020ef8e). The second build (same
RTL) routed globally without overflow at 39.7% and its detailed route ended in 22 violations at the fifth
iteration, falling, when it was stopped for the RTL below.

Final RTL
---------

The third build is of commit f192e1f (no wait; combines take the last two writes' values): synthesis 26,921
standard cells (24,807 logic, 3,670 flops, 93 clock gates), 3,347.4 um2 of cell area; the lookup 14,318 cells at
routing. Placement repair ended at -2.28 ps of total setup slack, the global route at -0.40 ps worst setup on
its estimates, with no overflow at 37.6% of the resources. The detailed route ended with no violation at its
seventh iteration (10,843, 2,259, 1,902, 101, 9, 5, 0). The ECO stage read the routed bank at -32.9 ps
of worst setup slack, and its log reads +1.16 ps of setup and -1.28 ps of hold on its estimates after the repair;
its route of the edits ended without violations at the seventh iteration. The trim was running when this record
was written, and the session's runs end with the session.

.. image:: pictures/cpa_bank_d0_066_5_3_fillcell.png
   :width: 90%

Function checks on the final RTL
--------------------------------

- ``signoff run signoff/cpa_bank_d0.toml --only design,bench,coverage,mutants`` and the same of
  ``cpa_top_d0.toml``: all pass (top bench 13 of 13, 4,000 sample operations a kilocycle, latency 11 cycles).
- With the rate RAM's write gate at a core reset (commit fe0c21e): ``signoff run signoff/cpa_expander_d0.toml
  --only design,bench,coverage,mutants`` and ``signoff run signoff/cpa_top_d0.toml --only design,bench``: all pass.
- Bank unit bench in both clock-gate variants: BENCH PASS (24,222 checks).
- ``make model``: the pipeline model 5,771,273 states in 605 s and the message model 4,005,355 in 279 s, no error;
  every switch fails with its expected property.
- A bank-level sweep of 1 to 24 words with a new word every 2nd to 16th, 24th or 1,000th sample, in turn and at
  random, after blocks of 0, 40, 200 and 400 cycles: 20,000 samples in the 20,000 cycles from cycle 2,200 in all
  1,904 runs (scratch bench, not in the repository; the regression runs ``hot_turns_new_words`` and its siblings
  carry the cases that the specification names).
