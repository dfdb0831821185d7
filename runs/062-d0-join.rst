D0 with the replay join
=======================

This run mended the last fault of the bank's conflict queue (design review finding L) in the RTL, with its tests
and models, and began the D0 layout of that RTL. It also changed the partitions' fast views and the top's tree
stage for the three targets that run 061 missed. The bank did not reach its finishing stage, and the top was not
built; the expander's layout did not change and was signed off again.

RTL
---

A replay now combines into its entry (a join) while the entry is live with its class and not full, never into the
drain-order head while the port can take a word, and the bank takes no sample while a replay waits (commits
e17b367, 67eb72a and 9ab3219). A join reads the count through the combine's count select and counts in
``STAT_COMBINES``. The regression runs measure both inputs against a reference stream in the same run
(``+seed=1``, both variants alike):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - lookup before the join
     - with the join
   * - ``combine_store``: 2,000 ADDs to one word, the 21st a STORE
     - 1,980 conflicts, 1,995 L2 operations, 11,918 cycles
     - 10 conflicts, 518 operations, 2,562 cycles (510 and 2,512 without the STORE)
   * - ``combine_full_count``: 4,000 ADDs, port low for 1,100 cycles
     - 2,972 conflicts, 2,978 operations, 18,936 cycles
     - 64 conflicts, 797 operations, 5,123 cycles; 0.800 samples a cycle once the queue has emptied (reference 0.800)

Both runs fail on the lookup before the join, and ``make regress`` passes its twelve runs in both variants. Both
bank protocol models take the join, with the property ``join_progress`` and the switches ``REPLAY_NEVER_JOINS``,
``JOIN_TAKES_HEAD``, ``JOIN_ANY_CLASS`` and ``JOIN_FULL_ENTRY``, each of which fails as expected; ``make
model-cases`` passes its 26 runs and the bank unit bench replays the eight new traces (Bank protocol: model
checking notes). On the join RTL the locked bench passes 13 of 13, coverage passes and the mutants catch 29 of 30
and 17 of 20 (``runs/reports/062-rtl-signoff.txt``); the new survivor is answered in the verification notes.

On one hot address the entry heads the drain order, where a replay joins nothing while the port can take a word,
so the queued samples of ``combine_full_count`` leave one operation each, six cycles apart, with no input taken.
In the bank unit bench's random traffic 602 of 10,372 replays joined (counted on a scratch copy of the lookup).

The bank's layout below showed what the join costs, and a last change keeps the join off the drain-order head
whatever ``l2_ready`` does, so that ``l2_ready`` no longer selects the replay (about 500 cells of the lookup in a
trial synthesis). Joins into the head only came with the port blocked. Both models follow it (pipeline 1,403,685
states in 125 s, messages 2,383,183 in 162 s), every switch still fails as expected, six of the eight trace
files changed and the bank unit bench replays them with their new operation counts; the two
``REPLAY_NEVER_JOINS`` traces fail on the lookup before the join. ``make unit`` and ``make regress`` pass, with
the same regression figures. The bank layout below is of the join's first form.

Bank
----

The join grew the lookup from 12,643 to 14,070 cells in synthesis. Two trial syntheses of the bank (not kept)
place the cost: without ``l2_ready`` in the join's select the lookup has 13,575 cells, and without the join's class
compare 13,863. The bank's routing then failed where it had passed:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - attempt
     - global route
     - detailed route
     - note
   * - first join RTL, flow settings
     - overflow not cleared after 244 extra iterations (stopped)
     - not run
     - lookup 14,480 cells at placement (13,092 before)
   * - one count select, gates on one replay term, tree without its non-default rule
     - GRT-0116, 339 overflow (M2 48, M4 123, M6 162)
     - not run
     - lookup 14,804 cells at placement
   * - M4 to M6 hold 5% back instead of 15%
     - GRT-0116, 22 overflow (M2 6, M4 6, M5 2, M6 8)
     - not run
     -
   * - M4 to M6 hold none back, M2 45%
     - no overflow, setup +1.7 ps, hold +10.0 ps
     - no violation in 8 iterations, 9 min 55 s at twelve threads
     - ECO stage: see below

Every overflow lay in one band, x 80 to 103 um over the bank's full height, whose sources in the congestion reports
are the entry gates' roots (``clknet_0_...fields_clk``), their enables and ``queue_onehot``. The band holds the
operand RAM (``fakeregfile_32x46``), which the lookup surrounds on both sides (``runs/pictures/cpa_bank_d0_5_3_fillcell.png``).

The ECO stage read the routed bank at -25.8 ps of setup at SS, with the ``clk_core`` port net at 175.7 ps of
transition, and its repair ended at +10.8 ps and +8.1 ps of hold on its estimates (72 cells added, 123 resized or
moved). It then routes the edited bank afresh, and that detailed route did not converge: after 64 iterations,
95 minutes at one thread for most of them, it ended with 2 violations, both on one net, ``u_output/_404_``, which
runs on M4 along the die's south edge at y = 0.05 um under the operand RAM and shorts with the RAM and with VSS
(``runs/reports/062-bank-route.txt``). On its own extraction the routed ECO result reads -9.3 ps of setup at SS
and +5.1 ps of hold. The trim then stopped in its incremental global route (GRT-0703, no segment of a net's
routing reaches a pin), which points to the same broken net. A second build from synthesis at ten threads, meant to lower the
placement density, kept the flow's density after all (the density given on make's command line took no effect in the
flow's stages) and repeated the routing stage violation for violation, so the thread count is no way out.

.. image:: pictures/cpa_bank_d0_5_3_fillcell.png
   :width: 70%

The final RTL, whose join never takes the drain-order head, was started through the same flow at the end of the
session (``make d0-bank``): its lookup has 14,126 cells at placement (14,804 with the join's first form, 13,092
before the join), the tree stage ends at +5.3 ps of setup and +6.8 ps of hold, and the global route clears its
overflow in 2 extra iterations with 35.8% of the resources in use (38.1% with the first form) and +0.7 ps of
setup. Its detailed route ended without violations after 7 iterations, and its ECO stage was running when the
session ended its runs.

Partition views and the top
---------------------------

``write_timing_model`` gives each output the late clock-to-output: 269.4 ps at ``l2_data[7]`` of run 061's bank
at FF without derates, where the early arrival is 260.2 ps. That gap is the 7.0 ps between the top's sign-off
through the view (+6.2 ps) and flat timing (-0.8 ps). The fast view now drops each output's tables by its own
gap: 184 tables of the bank (largest gap 10.9 ps) and 538 of the expander (10.1 ps). The expander's views were
written again, and its sign-off passes with run 060's figures (``runs/reports/062-expander-signoff.txt``).

The top's tree stage (``flow/c0/cts_top.tcl``) now buffers every partition output with a load 30 um or more from
its pin, and orders each top scan chain by leaf net. Both were run on run 061's placement with its views, three
threads, in a folder of their own:

============================================ ============== ============== ==============
figure                                       run 061        new tree stage with fast views
============================================ ============== ============== ==============
partition outputs buffered at the pin        0              32             32
leaf changes along the five top chains       987            302            302
hold buffers inserted by the tree stage      980            531            558
their area (um2)                             103.0          57.2           60.0
setup and hold after the tree's repair (ps)  +5.35, +8.81   +5.35, +9.10   +5.35, +9.10
============================================ ============== ============== ==============

The first buffer on ``u_bank_3/scan_out[7]`` now stands 1.9 um from the pin instead of 70 um. The top's full
build, its sign-off and flat timing wait for the bank.

Not run
-------

The bank's trim, touch-up, finishing, views and sign-off; the top's build, sign-off, targets, spares, scan flush
and flat timing; ``make signoff``. The D0 figures in the README stay run 061's, of the RTL before the join.
