D0 expander's touch-up and sign-off on run 068's layout: the clock leaf of lane-buffer slot 1
==============================================================================================

Run 068 routed the D0 expander clean through its ECO stage and trim. This run finishes its touch-up, final stage
and views in the same clean checkout, signs it off, and builds the top once on those views as a trial. The first
sign-off fails on one clock leaf, and the run tries two mends of it. The second, in the trim, was still running
when this record was written.

Touch-up as committed
---------------------

The touch-up of ``flow/d0.mk`` as committed at 2570042 (the build inputs of ef8e8de) started at setup +15.9 ps and
hold -1.31 ps on its own extraction, added 11 hold buffers, resized 2 cells and moved 2 (15 of at most 834 changes)
and routed 29 nets again. Its first route stopped on DRT-1231 (no access point on the SE pin of
``u_rate/rate_lane_mask[3]``), and the second attempt, which destroys that net's wire too, routed clean: 309, 138,
129, 2 and 0 violations.

``signoff run signoff/cpa_expander_d0.toml --record`` then read SIGNOFF FAIL with 27 checks passed, and only
``clocks`` failed:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed
         fail slew/func/TT: 64.334 ps (at most 60), u_lane_buffer/g_fine.g_slot[1].row_q[27]$_DFF_P_/CLK; 12 of 3552 pins over
         fail slew/shift/TT: 64.334 ps (at most 60), u_lane_buffer/g_fine.g_slot[1].row_q[27]$_DFF_P_/CLK; 12 of 3552 pins over
   figures: ... cell_area_um2=3657.7 wire_length_um=1.9754e+05 power_mw=46.128 period_ns=1.25 setup_slack_ns=0.016023
            hold_slack_ns=0.002401 timed_endpoints=19166 ...

Setup +16.0 ps at SS, hold +2.4 ps at FF and 46.128 mW (the goal is 46.574 mW) passed. The target check passed:
SLVT 0.3% of 27,563 standard cells, hold buffers 7.74% of the cell area (3,837 buffers, 280.8 of 3,625.9 um2),
port registers spread 42.1 ps at SS. The spare check, against a list written afresh from this database (280 cells,
none used), passed: 240 spares, 0.87%. Since sign-off failed, its figures were not kept in ``runs/signoff.csv``.

Cause
-----

The failing pins are 12 of the 17 registers on ``clknet_3_2__leaf_u_lane_buffer/g_fine.g_slot[1].fields_clk``.
Their leaf driver, a BUFx16f, stands at (24.4, 52.8) um, while the registers lie at x 41 to 48 um and y 12 to
34 um, about 40 um away. Sign-off reads row_q[27] at 67.9 ps at SS, 64.3 ps at TT and 64.2 ps at FF: the wire, not
the driver, sets the slew, so it hardly falls from SS to TT. The ECO stage judges clock pins at 70 ps at SS
(``ECO_CLOCK_SLEW_PS``), which stands for about 55 ps at TT only where a driver sets the slew. It raised this leaf's
driver twice on its estimates, to BUFx12f for a register at 70.1 ps and then to BUFx16f for another at 77.2 ps,
and the trim's long-wire step, at the same 70 ps, let it pass: on the ECO stage's extraction 13 of the 17 read over 60 ps at SS,
67.5 ps at worst. Slot 0's leaf has the same shape and reads 53.6 ps at worst at SS; slot 6's read 89.7 ps, and the
trim had given its far registers a BUFx12 at their centre, after which they passed.

Second touch-up: a copy of the leaf driver
------------------------------------------

The top's touch-up already copies a BUFx16f leaf driver for its sinks over 60 ps at SS (run 063). The first mend
tried moved that step from ``flow/d0/touchup_edits_top.tcl`` into ``flow/d0/touchup_edits.tcl``, so that it ran at
every level. It was not committed. The expander's touch-up then gave the 13 far registers of slot 1 a copy of the
BUFx16f at their centre, fed from the driver's input net, and made 25 changes (21 cells added) on 50 nets. Its hold
repair went from -7.4 ps to +3.5 ps on estimated wires for the new nets. The route's first attempt stopped on the
same DRT-1231, and the second read 440, 148, 132, 2 and 0 violations. Sign-off: ``clocks`` passed, but

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 2 pins over; worst u_input/_1616_/A 0.1342 ns (at most 0.11), u_input/hold10220/Y 0.134 ns (at most 0.11)
   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.007563 ns (at least 0), u_lane_buffer/g_fine.g_slot[4].row_q[4]$_DFF_P_/QN to
              u_lane_buffer/g_fine.g_slot[1].row_q[4]$_DFF_P_/SI; 5 of 7538 endpoints miss, by 0.01681 ns in all

The copy's input net runs about 80 um from its BUFx8 driver, and once routed, hold at the registers behind it
read at least 11 ps worse than on the estimate. That is what the bank's trim edits (run 064) already
record: a clock edit made in the touch-up is timed on estimates, one made in the trim is timed by the touch-up on
its own extraction. The bank's touch-up under the moved step copied nothing, and its views came out byte for byte
the same. The move was reverted.

Third mend: the expander's trim judges clock leaves at 60 ps
------------------------------------------------------------

aaef7c4 gives D0's expander its own trim edit file (``flow/d0/trim_edits_expander.tcl``, chosen in
``flow/c0.mk``), which runs C0's edits with ``ECO_CLOCK_SLEW_PS`` at 60 ps at SS, the sign-off limit at TT. On the
ECO stage's database, 31 register clock pins read over 60 ps at SS, the 18 of slot 6 and the 13 of slot 1, so the
step changes only slot 1. The trim then reported:

.. code-block:: text

   c0 eco: net clknet_3_2__leaf_u_lane_buffer\/g_fine.g_slot\[6\].fields_clk driven at 21.7 ps reaches 18 loads at up to 89.7 ps, new buffer c0_eco_1
   c0 eco: net clknet_3_2__leaf_u_lane_buffer\/g_fine.g_slot\[1\].fields_clk driven at 28.8 ps reaches 13 loads at up to 67.5 ps, new buffer c0_eco_3
   b0: 113 cells added, 7 resized, 3 moved: 123 of at most 831
   b0: 245 nets to route again

Its hold repair, on the ECO stage's extraction and estimates for the new nets, went from -11.8 ps to +3.0 ps with
109 buffers. The route's first attempt stopped on the same DRT-1231, and the second routed clean: 1,115, 297, 278,
2 and 0 violations. The touch-up then read setup +16.3 ps and hold -10.0 ps (TNS -133.1 ps, at
``u_rate/rate_operand[5]``'s scan input, which the first touch-up read at -1.3 ps) on its own extraction. It made
no edit of its own, raised two signal drivers (``u_input/skid_q[101]`` at 103.1 ps and ``u_input/_1616_`` at
100.2 ps), and its hold repair added 65 buffers to reach +3.3 ps: 69 changes of at most 835, on 135 nets. Its
route, the final stage and the views, the expander's sign-off and the top come after it; none of their figures is
in this record. The 65 hold buffers come on top of a share that read 7.74% of the cell area after the first
touch-up, against the limit of 8%.

Trial top
---------

The top was built once through its final stage on the views of the first touch-up above, at 12 threads, while
the mends ran. Its flow report reads setup +22.4 ps. The target check on that database passes: SLVT 0.7% of 9,973
standard cells, hold buffers 6.15% of the cell area (980 buffers, 92.5 of 1,502.8 um2), channels 11.61 um, and
port registers spread 52.0 ps (``clk_core``) and 14.6 ps (``clk_ahb``) at SS. It was not signed off, since the
expander's views change with any mend, and the top is built again on the final ones.

.. image:: pictures/cpa_top_d0_069_6_final_trial.png
   :width: 80%

The expander after the second touch-up (the leaf copy is the only change from the first that the picture could
show, and it is too small to see):

.. image:: pictures/cpa_expander_d0_069_6_final_copy.png
   :width: 60%

The SE pin without access point
-------------------------------

Every ECO route of run 068's expander stops once on DRT-1231 at the SE pin of ``u_rate/rate_lane_mask[3]``: an
SDFHx1 at (14.74, 94.50) um, about 6.4 um east of the upper rate RAM's pin edge. The flow's second attempt then
routes clean each time, at a cost of about ten minutes for the first.

How it was built
----------------

All three attempts ran in the clean checkout of run 068, moved forward to 2570042 and then to aaef7c4; the
second ran with the uncommitted move described above. The stage hashes kept every stage whose inputs were left
alone. The expander ran at six threads and the bank
and the top at twelve, side by side, so the stage times overlap and are not comparable with run 068's.
