D0 laid out with the bank's input stalls mended
================================================

This run mended two stalls of the bank's input that came with or survived the replay join, with their tests and
models, and laid out every D0 level on that RTL. Every level reads SIGNOFF PASS, flat timing of the hierarchy is met
in both modes at every corner, and the three targets that run 061 missed are met.

RTL
---

A join that waited for its entry to leave the drain-order head (``join_held`` without ``join_ready``) counted as a
replay candidate, so it stopped every sample of the bank while its slice was blocked. Now ``replay_ready`` is
``replay_fresh | join_ready``, and only a sample that hits the waiting operation's entry is held, on the conflict
push (``~(join_held & queue_hit)``). A first version let such a sample queue behind the waiter instead. It passed
the models but not ``combine_store`` and ``combine_full_count``, which saw 1,980 and 2,972 queued samples, and it
was not kept.

Stage R held the lookup for every combine in a cycle in which a drain read the operand RAM, also for a combine that
takes its entry value from a write in C1, C2 or W and never reads the RAM. ``read_need`` now leaves those out. With
``l2_ready`` high after a block, a hot address had allocated an entry behind the masked head, combined three more
samples into it and lost the fifth cycle to the head's drain, at 0.8 samples a cycle for as long as the stream
lasted (commit 06b1703).

============================================ ================================ ==============================
regression run (``+seed=1``, both variants)  RTL of run 062                   current RTL
============================================ ================================ ==============================
``join_wait_other_address``                  0 combines on Y, 136 of 300      9 combines, 300 of 300 in 301
                                             taken in 1,000 cycles            cycles
``hot_after_block`` (2,000 samples)          2,458 cycles at the port         2,000
``hot_after_block_turns``, two words         2,654                            2,000
``combine_full_count`` after the queue       3,450 cycles (0.800 a cycle)     2,760 (1.000)
``combine_store`` with the STORE             2,562 cycles, 518 operations     2,065 cycles, 419 operations
============================================ ================================ ==============================

A scratch sweep of the same stream over 3, 5, 6, 7, 8, 12 and 16 words in turn took 2,000 cycles each on the
current RTL. ``make regress`` passes 15 of 15 in both variants, and ``make unit`` passes. Both Murphi models take
the new rules, with the property ``stall_cause``, a stronger ``order`` and four new switches that fail as expected
(``make model``: pipeline 1,581,261 states in 139 s, messages 2,396,839 in 184 s); the bank unit bench replays
their seven traces (commit e98163b). ``stall_cause`` restates the stall rule and cannot fail on the adopted
models. The RTL sign-off passes (bench 13/13, coverage 100% and 99.507%, mutants 29/30 and 17/20, the same
survivors; ``runs/reports/063-rtl-signoff.txt``).

Bank
----

``make d0-bank`` ran alone at twelve threads in 66 minutes, from synthesis to the views:

=============================== ======================== ========================
stage                           setup (SS)               hold (FF) or note
=============================== ======================== ========================
tree                            +0.3 ps                  +10.0 ps
global route                    +0.7 ps                  0 overflow after 2 extra iterations, 34.4% used
detailed route                                           0 violations
ECO stage, before its edits     -12.2 ps (extracted)     +4.5 ps; 49 cells added, 65 resized or moved
ECO stage, after its routing    +14.4 ps                 +1.6 ps; 0 violations
trim                            +5.1 ps                  +7.6 ps; 38 changes, 0 violations
touch-up                        no edit                  no edit
sign-off                        +4.5 ps                  +7.6 ps; 18.885 mW (goal 20.458)
=============================== ======================== ========================

The worst paths before the ECO's edits end in the lookup's ``entry_inflight_q`` and ``entry_waiters_q``
registers; the repair met them with two threshold swaps. The ECO stage's fresh routing, which ended with 2 shorts
under the operand RAM in run 062 on the join's first form, ended clean. The bank has 30,925 standard cells and 288
spares, SLVT 1.4% and hold buffers 3.84% (``runs/reports/063-bank-signoff.txt``, ``063-bank-checks.txt``). The
spares list ``flow/d0/cpa_bank.spares`` was written again from this layout. The expander's layout did not change,
and its sign-off was run again because its bench runs the bank's RTL (``063-expander-signoff.txt``).

Top
---

``make d0-top`` ran at twelve threads in 79 minutes over the new views. The tree stage buffered 32 partition
outputs at their pins, cut the leaf changes along the five top chains from 971 to 300 and inserted 498 hold
buffers (980 in run 061). Its first sign-off failed two items:

- ``clocks``: 63.8 ps at TT (limit 60) at 8 of 1,964 clock pins, the reset synchronizers and statistics take
  registers on one leaf whose BUFx16f driver stood 80 um east of them. The ECO stage had raised it twice, the
  last time from 70.7 ps at SS, and a wire-dominated slew hardly falls from SS to TT.
- ``levels``: the expander's report predated the bank's RTL change.

Flat timing also read -1.0 ps of hold at FF in both modes from ``req_valid`` into ``u_ingress/stat_request``,
where the top's sign-off read +2.8 ps. The bank-to-top hold of run 061 now reads +15.0 ps or more, and the worst
signal transition is 100.0 ps at SS.

The top's touch-up now runs its own edits after the partitions' (``flow/d0/touchup_edits_top.tcl``, in the top's
touch-up hash only): the 8 far sinks take a copy of their driver at their centre, and 5 input ports under 10 ps
of hold take a delay buffer after the pin. The first try kept the ECO's 70 ps limit and copied nothing, the second
stopped on the held clock net (ODB-0372), and the third left the copy's supply pins open, because
``global_connect`` skips held cells (sign-off ``grid``). The fourth holds the copy only after its supplies are
tied.

The fourth top reads SIGNOFF PASS with ``--record`` (``runs/reports/063-top-signoff.txt``), and flat timing is
met in both modes at every corner (``runs/reports/063-flat.txt``):

=================================== =============================== ===============================
figure                              run 061                         run 063
=================================== =============================== ===============================
top setup at SS (sign-off)          +100.4 ps                       +123.7 ps
top hold at FF, both modes          +4.7 ps                         +2.4 ps
top power                           124.35 mW                       124.55 mW
top hold buffers                    8.21% of cell area              4.24%
flat hold at FF                     -0.8 ps (bank 2 into the top)   +0.9 ps (``req_data[124]``)
flat worst signal transition        117.4 ps (SS)                   100.0 ps (SS)
flat setup at SS                    +5.6 ps                         +14.1 ps (inside a bank)
scan flush                          45 chains, 19,426 flops         45 chains, 19,430 flops
=================================== =============================== ===============================

The top has 9,627 standard cells and 84 spares, so the hierarchy has 4 x 30,925 + 25,110 + 9,627 = 158,437
standard cells, spare cells apart (``runs/reports/063-top-checks.txt``).

.. image:: pictures/cpa_top_d0_6_final.png
   :width: 70%

Not run
-------

``make signoff`` from a clean checkout and release 1.3. The five delay buffers of the top's touch-up are
BUFx2 cells named ``d0_touchup_*``, which the target check counts as standard cells and not as hold buffers;
counted as hold buffers they would take the share from 4.24% to about 4.27%.
