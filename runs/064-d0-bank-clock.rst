D0 bank's clock network held to the SDC's clock-path limit
==========================================================

A check outside the project read the D0 bank of run 063 at SS and found 14 pins of its clock network over the
SDC's 80 ps limit on clock paths, worst ``clkbuf_split_10/A`` at 85.38 ps and ``clkbuf_split_8/A`` at 85.29 ps.
Sign-off passed, and so did every check of ours. This run makes the bank meet the limit, makes flat timing able to
see such a miss, and adds a regression test for a fault that passed every test.

Why nothing saw it
------------------

The timer's slew report ignores ``set_max_transition -clock_path``: on the bank, with the clock propagated or
ideal, a clock-path limit of 50 ps put no pin on the report, and clock pins were reported against the design limit
of 110 ps. The ECO's clock step and the trim's long-wire step read only register clock pins, so tree buffer
inputs went unjudged. Flat timing set the clock watch level with the same command, so it listed a clock pin only
at 99 ps or more, and its judgement of the 80 ps limit could not fail below that.

The two nets, read at the touch-up of this run's first bank (the same database as run 063):

=================================== ========================= =================================================
net                                 driver                    loads
=================================== ========================= =================================================
``clknet_1_0_0_clk_core``           BUFx10, 74.0 ps           18 tree buffers, all over 72.8 ps, worst 85.3 ps
``clknet_1_0__leaf_pipe_clk``       BUFx12                    ``clkbuf_split_10`` 90 um away at 85.4 ps
=================================== ========================= =================================================

Fix
---

The bank's trim now traces its clock network from the port through buffers, inverters and clock gates and judges
every pin at 72.8 ps at SS, the limit less the 9% slew margin (``flow/d0/trim_edits_bank.tcl``, used by D0's
bank alone). A net whose far loads read more than 20 ps over its driver gets a copy of the driver at their
centre, and any other has its driver raised, up to BUFx16f. Here ``clkbuf_1_0_0_clk_core`` went from BUFx10 to
BUFx16f in three rounds and ``clkbuf_split_10`` took a copy of its driver.

Three tries:

1. The edits in the touch-up. The clock pins met the limit (worst 77.32 ps in flat timing), but sign-off failed
   hold at FF by 1.6 ps from ``w_count_q[5]`` into ``c1_count_q[6]``: the ``pipe_clk`` branch that lost its far
   load was routed shorter than its estimate and launched earlier. The copy's net is estimated in the touch-up,
   and nothing after it times the routed result.
2. The same edits in the trim, so that the touch-up times them on its own extraction (it met -1.39 ps of hold with
   3 buffers). Sign-off then failed ``port_skew`` at SS: 62.89 ps (limit 62.5) at
   ``drain_read_onehot_q[16]``, because the faster trunk moved the port registers' mean arrival earlier while
   the ungated tree's leaves stayed where they were.
3. As 2, and the trim also raises the leaf driver of any port register more than 58.5 ps after the mean, at most
   twice: six leaves of the ungated tree and one wide-leaf buffer, ``clkbuf_leaf_1_clk_core_regs`` to BUFx16f.
   The SDC is read again after the edits, so that the repairs see the port budgets of the new tree.

``make d0-bank`` ran the trim, touch-up, finishing and views three times at twelve threads, about 55 minutes each.

Results
-------

=================================== ============================ ============================
figure                              run 063                      run 064
=================================== ============================ ============================
worst clock-network pin at SS       85.4 ps (14 over 80)         under 72 ps (flat timing)
sign-off setup (SS)                 +4.5 ps                      +8.7 ps
sign-off hold (FF)                  +7.6 ps                      +3.5 ps
power                               18.885 mW                    18.888 mW
standard cells                      30,925                       30,932
hold buffers                        3.84%                        3.85%
own port-register spread at SS      57.3 ps                      66.7 ps (placement estimates)
=================================== ============================ ============================

The bank reads SIGNOFF PASS with ``--record`` (``runs/reports/064-bank-signoff.txt``); its targets, spares and
census pass (``064-bank-checks.txt``), and its spares list is unchanged. Flat timing of the bank alone is met at
SS and FF with transitions judged, and reads no clock pin at 72 ps or more (``064-bank-clock.txt``, with the trim's
and the touch-up's lines). The expander was rebuilt from synthesis on this machine and reads SIGNOFF PASS with run
060's figures (``064-expander-signoff.txt``).

.. image:: pictures/cpa_bank_d0_6_final.png
   :width: 90%

Checks
------

Flat timing now takes its transition report at the lower of the two watch levels and keeps each pin by its own
kind's level. ``make flat-clock-transition-fails`` runs one judged session with a clock limit of 50 ps, which must
fail on a clock transition alone: on the bank of try 1 it failed at 77.32 ps at ``clkbuf_split_8/A``.

A bank whose stage C1 never loads its pipe bit passed every test, because Verilator started the bit at zero, where
only a pipe operation's write to a free entry's RAM row changes, and that row is written again before any read.
``make regress`` now runs each of its fifteen runs from zero and from four drawn power-up states in both variants
(150 runs, all pass), and ``make regress-fails`` requires ``combine_ten`` on that bank to pass from zero and fail
from a drawn state. On that bank 19 of the 60 drawn-state runs fail in each variant and no zero-state run does.

Top
---

``make d0-top`` was started over this bank's views and stopped in its trim: the trim read -3.45 ps of setup on the
ECO stage's extraction (worst endpoint ``g_slice[3].u_egress/g_fine.g_slot[0].word_q[32]``, a scan-enable input),
and the setup repair that it therefore ran stopped with GRT-0703, "No segment was found in the routing that
connects to the pin position". Run 063's top read no setup miss there and skipped that repair. Its cause was not
looked into in this session.

Not run
-------

A top that completes over this bank, its sign-off, flat timing of the hierarchy and the scan flush. The limit on clock paths for the expander
and the top is judged only by flat timing from now on. The port skew step's 4 ps margin is the script's own, and
the trim's own timing read the late port registers at 75.1 ps after the mean, where sign-off of try 2's tree
read 62.9 ps.
