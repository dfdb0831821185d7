D0 hierarchy over the clock-mended bank, signed off from a clean checkout
=========================================================================

The top built over run 064's bank views stopped in its trim: its setup repair ended with GRT-0703. This run found
the cause, mended it in the shared ECO script, and built and signed off every D0 level from a clean checkout of
commit c9b8e64 with ``make signoff RECORD=1``: the bank's and the expander's trim and touch-up again with the
mended script, then the top over their views, every level's sign-off with ``--record``, the own checks, the scan
flush and flat timing of the hierarchy in both modes at every corner. All 25 steps passed in 193 minutes.

Cause of the stop
-----------------

The trim's setup repair (``flow/b0/eco.tcl``) runs with incremental global routing on, which rebuilds the routes of
the kept nets from the guides saved in the database. On a copy of the top's ECO database, with the resizer's
debug output on, its first move was to remove ``load_slew3859``, a BUFx16f between two scan-enable nets of 27 and
26 pins. To remove a buffer the router must join the routes of its two nets at the buffer's pins; neither route
had a segment that ended at the pin's routing cell, and the router stopped the session (GRT-0703). Setup repair in
the stock flow's global route stage and in the A0 ECO stage (``flow/common/eco.tcl``) runs outside incremental
routing, and this script repairs setup only where the worst slack falls under its 5 ps margin, which run 063's top
did not.

The setup repair of ``flow/b0/eco.tcl`` now runs with ``-skip_buffer_removal`` (commit 464f86f), for every level
and stepping that the script serves: B0's ECO and the trim and touch-up of C0 and D0. On the copy the repair then
resized one gate and took the worst setup slack from -4.40 ps to +1.10 ps without stopping. Sizing, pin swaps, new
buffers and clones change one driver each and leave the kept routes whole. Commit c9b8e64 left the rule and its
reason in the script's comment and in the plan, and the script is in every level's trim hash, so the run below
rebuilt every level's trim and touch-up.

Layout
------

``make signoff RECORD=1`` in a fresh clone of c9b8e64 with an empty build folder, six threads a flow step and
twelve for the bank and the top (``flow/d0.mk``). The bank and the expander were built side by side (71 and 117
minutes), the top after them (51 minutes).

=================================== ============================================= ==================================
level and step                      figures                                       note
=================================== ============================================= ==================================
bank, trim                          setup +5.11 to +11.21 ps by 3 resizes; 39     the same 20 clock-edit lines as
                                    added, 14 resized, 6 moved                    run 064
bank, touch-up                      hold -0.73 to +3.54 ps with 3 hold buffers    the same start and result as run
                                                                                  064
expander, trim and touch-up         setup +100.5 ps, no setup repair; 2 hold      no edit of the touch-up's own
                                    buffers in the touch-up
top, trim                           setup -4.40 ps to +5.39 ps: 3 resizes, 1      36 changes of at most 293, 61 nets
                                    buffer; no hold miss                          routed again, 0 violations
top, touch-up                       setup +11.76 ps, hold +6.40 ps before it;     no leaf clock driver copied
                                    one input-port delay buffer,
                                    ``ahb_haddr[10]`` (hold 8.0 ps)
=================================== ============================================= ==================================

The top's trim now completes where run 064's stopped: its first line reads the same -3.45 ps on the ECO stage's
extraction at ``g_slice[3].u_egress/g_fine.g_slot[0].word_q[32]``'s scan-enable input, and the repair ends at
+5.39 ps with ``u_bank_3/scan_en`` as its worst endpoint (``runs/reports/065-top-trim.txt``).

Sign-off
--------

Every D0 level reads SIGNOFF PASS with ``--record``. The clone's folder had no copy of the locked limits beside it, so
the sign-off runs inside ``make signoff`` found no lock and marked that item not applicable. The three sign-off runs
were therefore repeated in the same clone on the same databases with the lock in place, and passed with it
compared (lock 2 of 2). The top's first repeat ran beside the partitions' and failed ``power``, ``ir``, ``levels``
and ``goals``, because the bank's run had emptied the folder of the report that the top reads; run again after
them, it passed. Those last runs are the ones recorded in ``runs/signoff.csv`` (``runs/reports/065-signoff-all.txt``,
``065-top-signoff.txt``).

=================================== ============================ ============================ ============================
figure                              bank                         expander                     top
=================================== ============================ ============================ ============================
setup at SS                         +8.7 ps                      +100.6 ps                    +151.1 ps (run 063: +123.7)
hold at FF, both modes              +3.5 ps                      +6.1 ps                      +6.5 ps func, +6.1 ps shift
hold at TT and SS (top)                                                                       +11.2 ps, +15.1 ps
power on the workload               18.888 mW (goal 20.458)      45.87 mW (goal 46.574)       124.53 mW (goal 132.006)
standard cells, spares apart        30,932                       25,110                       9,722
SLVT share                          1.4%                         0.3%                         0.8%
hold buffers                        3.85%                        7.21%                        4.98% (run 063: 4.24%)
=================================== ============================ ============================ ============================

The bank's and the expander's recorded figures equal run 064's to the digit. The top's hold buffers rose from
4.24% to 4.98% of its cell area (773 buffers), under the 8% target. The top's ``clk_core`` registers arrive at a
mean of 592.9 ps at SS and its ``clk_ahb`` registers at 568.1 ps, with a port-register spread of 57.2 ps (own target
check on the final database, wires estimated from placement). The hierarchy has 4 x 30,932 + 25,110 + 9,722 =
158,560 standard cells, spare cells apart (``runs/reports/065-top-checks.txt``).

Flat timing and scan
--------------------

Flat timing of the whole hierarchy (``python3 flow/flat_timing.py --revision D0 --require-met``) is met in both
modes at every corner with transitions judged, clock pins against the SDC's 80 ps and signal pins against 110 ps
(``runs/reports/065-flat.txt``):

============ ================ ================================================= ===================== ===================
mode, corner setup            hold                                              worst signal pin      worst clock pin
============ ================ ================================================= ===================== ===================
func SS      +8.7 ps (bank)   +13.6 ps (bank)                                   99.52 ps              78.93 ps
func TT      +310.4 ps        +7.0 ps (bank)                                    under 99 ps           under 72 ps
func FF      +394.4 ps        +3.5 ps, ``c2_count_q[1]`` to ``c2_count_q[2]``   under 99 ps           under 72 ps
                              in each bank
shift SS     +1201.3 ps       +13.6 ps                                          99.52 ps              78.93 ps
shift TT     +1219.3 ps       +7.0 ps                                           under 99 ps           under 72 ps
shift FF     +1228.8 ps       +3.5 ps                                           under 99 ps           under 72 ps
============ ================ ================================================= ===================== ===================

Clock pins are listed at nine tenths of the limit, 72 ps, and above. At SS nine pins reach it, all in the expander:
the inputs of the leaf buffers ``clkbuf_leaf_{5..8,10,11,13,16,17}_clk_core_regs`` on its two trunk nets, driven
by BUFx12 cells (``clkbuf_1_0__f_clk_core_regs`` and ``clkbuf_1_1__f_clk_core_regs``, 57.3 and 58.3 ps at their
outputs), worst ``clkbuf_leaf_8_clk_core_regs/A`` at 78.93 ps. No pin of a bank's or the top's clock network
reaches 72 ps at any corner, and no clock pin of any level exceeds 80 ps, so nothing was mended. The bank's worst
signal pin is ``u_lookup/_20121_/B`` at 99.52 ps in each copy.

The worst flat hold path at FF lies inside the banks, where the bank's own sign-off reads the same +3.5 ps; the
worst listed path between the top's own registers and ports reads +9.5 ps at FF, from ``ahb_haddr[6]`` into
``u_ahb_regs/hrdata_q[14]``. The scan flush returns its pattern on all 45 chains of the D0 netlists (19,430 scan
flops), and the census, spares, target, reset, hook and regression checks pass.

.. image:: pictures/cpa_top_d0_6_final.png
   :width: 70%

Pictures
--------

The pictures of the three D0 levels were drawn again from this run's databases (``make pictures
PICTURE_REVISION=D0``). The bank's picture committed with run 064 counted 12 more cells (31,280) than this run's
census of the bank (31,268), which equals its picture; which database the earlier picture came from was not
traced.

Not run
-------

Release 1.3.
