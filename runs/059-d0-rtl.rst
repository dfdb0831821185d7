D0 RTL: five faults of the function mended, and their tests
===========================================================

Five faults of the function were found on the built design, with the inputs that show them (design review
findings F to J). We mended each in the RTL of both variants, with and without the fine clock gates, and wrote
for each a test that fails on the RTL of A0 to C1 (commit c252e2e) and passes on the mended RTL (commit 00fec3f).
The regression bench ``tb/unit/cpa_top_regress_tb.sv`` was written from the specification and the inputs alone,
without reading the RTL, and the unit benches' new cases by the mends' authors.

Causes and mends
----------------

- **Configuration copy mid-traffic (G).** Each expander stage read the core copy of the configuration live, so a
  copy landing while a request crossed the stages mixed two configurations. Each request now takes the whole
  configuration at the input register and carries what later stages need (the pitch and three times the pitch
  in each lane-buffer slot). 218 flops added, 18 removed, no stage added.
- **Same-class samples queued while the slice is busy (F).** While ``l2_ready`` was high the drain-order head took
  no combine but left the match only in a cycle in which it could drain, so a sample of its class queued behind
  an operation in flight, and once the entry had a waiter every later sample of the address queued. The head
  without waiters now leaves the match in every cycle with ``l2_ready`` high and keeps its content until the
  drain; a later sample allocates a new entry behind it.
- **Statistics short during a stall (H).** The two request counts pulsed at the expander's input, not at the
  request port; they now pulse at the ingress push.
- **FP32 overflow of a chained sum (I).** The held-sum test compared with 2^128 instead of the rounding
  threshold and took a negative sum through its ones' complement; it now flags every magnitude that rounds to
  2^128, of both signs, on the C2 register beside the add loop.
- **Register write just after a register reset (J).** The decode was gated by the retimed reset while
  ``ahb_hreadyout`` was tied high. A flop that ``rst_ahb_n`` sets now drives ``ahb_hreadyout``, low while a
  transfer's data phase meets the retimed reset.

Before and after
----------------

``make regress`` on the RTL of commit c252e2e, one line a run (the first failure of each), and on the mended RTL,
in both variants (``runs/reports/059-regress.txt``):

========================= ========================================================================= ==========
run                       on the RTL of A0 to C1                                                    mended
========================= ========================================================================= ==========
``config_spp``            request at x = 103 reached words 30e 30f 310 311, neither the old 30e 30f  PASS
                          nor the new 3dc to 3df
``config_pitch``          request at x = 160 reached words of neither configuration (6 errors)      PASS
``config_reset``          request at x = 118 reached word 418, neither the old 418 to 41b nor the   PASS
                          new 76
``combine_ten``           ``STAT_CONFLICTS`` rose by 2 for ten ADDs of one class                    PASS
``combine_stream``        1,994 of 2,000 samples entered the conflict queue; 11,985 cycles against  PASS
                          a bound of 8,227 (2,514 against 3,447 mended)
``statistics_stall``      ``STAT_REQUESTS`` 691 for 693 accepted                                    PASS
``statistics_stall_rate`` ``STAT_RATE_WRITES`` 689 for 690 accepted                                 PASS
``fadd_threshold``        ff7fffff f3000000 7f000000 chained to feffffff                            PASS
``fadd_double``           ff000000 ff000000 7f000000 chained to ff000000                            PASS
``ahb_reset_write``       writes ending at edges 2, 3 and 4 answered OKAY and read back 0           PASS
========================= ========================================================================= ==========

The unit benches' new cases failed the same way on a copy of the old RTL: the bank bench's busy-port stream put
1,998 of 2,000 samples in the conflict queue in 13,549 cycles (0 mended), the combine bench gave 1,432 errors
near the overflow threshold, the expander bench found no split of the samples by one configuration in 20 cases,
the statistics bench read 302 for 304 requests, and the top units bench read 0 after writes at edges 2 to 4.
``make unit`` passes every bench in both variants on the mended RTL.

Sign-off's function checks
--------------------------

On the mended RTL (``runs/reports/059-top-function.txt``):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - run
     - result
   * - ``signoff run signoff/cpa_top_d0.toml --only lock,design,bench,coverage,mutants``
     - bench 13 of 13; 4,000 sample operations a kilocycle, latency 11; 100% of 841 lines, 99.5% of 402
       branches; mutants 29 of 30 and 18 of 20
   * - ``signoff run signoff/cpa_bank_d0.toml --only lock,design,bench``, and the same for the expander
     - lock, design and bench pass
   * - ``signoff run signoff/cpa_top.toml --only design,bench`` (RTL without the fine clock gates)
     - design and bench 13 of 13 pass
   * - ``make model``
     - both models pass, all 16 faulty rules fail, 13.4 minutes

The three surviving mutants are A0's three (verification notes, section Mutants). No gate-level simulation,
equivalence or layout check was run on this RTL in this run; run 060 lays it out.

What is left
------------

- The sign-off mutants run only the locked top-level bench, which accepts either result near overflow and a
  read of 0 early after a register reset, so mutants in the new overflow test and in the wait states are caught
  only by the unit benches and the regression runs.
- A review of the changes from the documents alone found four more faults (L to O): one address with waiting
  operations replays them one at a time, which the interface now states; the statistic registers read 0 after a
  register reset until the first snapshot; ``STATUS[1]`` is also set by a register reset; and ``ahb_hreadyout``
  rises between clock edges when ``rst_ahb_n`` falls during a wait, left as AHB-Lite's bus reset.
