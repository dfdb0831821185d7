D0 partitions: the expander signed off, the bank under way
==========================================================

D0 lays the current RTL out again by C0's rules (the plan, "D0 stepping"). This run built both partitions
beside each other with six threads each, from the D0 flow of commit 79b8a1e (``make d0-expander``, ``make
d0-bank``), and signed off the expander. The bank's build had not finished when this record was written.

Expander
--------

Placement met setup after repair (WNS +0.185 ps), and the floorplan check and the scan flush passed on the
placed database: 8 chains of 380 or 381 flops, 18 spare flops left off the chains. Global routing ended without
overflow (37.88% of the resources used). The build took 120 minutes, three detailed routings among them (34, 35
and 27 minutes: the route, the ECO stage's and the trim's).

The first sign-off of the trim's result failed on one hold endpoint (``runs/reports/060-expander-signoff.txt``):

::

    FAIL  slack        34 of 36 items passed, 84 s
          fail hold/func/FF: -0.003492 ns (at least 0), u_lane_buffer/g_fine.g_slot[3].operand_q[17]$_DFF_P_/QN
          to u_lane_buffer/g_fine.g_slot[3].g_lane[1].mask_q[56]$_DFF_P_/SI; 1 of 6518 endpoints miss

The path already held three hold buffers. Its capture register hangs on the mask clock of slot 3, lane 1, whose
net the trim had buffered for clock slew (``c0 eco: ... reaches 2 loads at up to 80.4 ps, new buffer c0_eco_1``)
ahead of its hold repair, which ended at +3.0 ps on the trim's estimates for the edited nets. Routing those nets
then took 6.5 ps from the path. C0's trim did the same edits without a miss, so nothing bounded the error.

Fix: the touch-up stage (commit ed1b5d3) runs the trim's script once more on the trim's routed result, timed on
its own extraction and with no edits. Its timing read the same -3.492 ps as sign-off, it added 2 hold buffers,
and it routed 4 nets (26 minutes with finishing and views).

========================= ======================= =========================
figure                    trim (79b8a1e)          touch-up (ed1b5d3)
========================= ======================= =========================
sign-off verdict          SIGNOFF FAIL (slack)    SIGNOFF PASS
setup, worst              +100.6 ps               +100.6 ps
hold, worst               -3.5 ps (FF)            +6.1 ps
power (``power_mw``)      45.87 mW                45.87 mW (goal 46.574)
hold buffers              7.21%                   7.21% (limit 8%)
standard cells            25,360                  25,362
========================= ======================= =========================

The touch-up run (``runs/reports/060-expander-signoff-touchup.txt``) passed every check with ``--record``. Its
worst setup path runs from lane 3's pick register to its sample output register, and its worst hold path from
the row adder's carry register into ``u_rate/rate_pitch[15]`` at FF. The target check
(``runs/reports/060-expander-targets.txt``) gives 0.3% SLVT and 7.21% hold buffers, against C0's 6.75%, with
136 more flops in the lane buffer's slots (34 a slot) on the scan chains. The spare check passes against
``flow/d0/cpa_expander.spares`` (216 spares, 0.86%), and the scan flush of the final netlist returns its pattern
on all 8 chains (``runs/reports/060-expander-scan-flush.txt``).

.. image:: pictures/cpa_expander_d0_6_final.png
   :width: 50%

Bank
----

The bank's build started from the same flow and met setup at placement and after the tree. Its first detailed
routing took 80 minutes beside the expander's (18, 24, 17 and 14 minutes for the first four passes with six
threads, about five times as much CPU). The ECO stage then read the routed bank on its extraction and routed 213
touched nets again, which took setup from +4.6 to -9.6 ps (TNS -107.7 ps) and left hold at +4.4 ps; C0's bank
met the same fate and its trim mended it. The trim repaired setup to +6.8 ps and hold to +3.1 ps on its
estimates, with 38 cells added and 11 resized, and routed its 110 nets again in 40 minutes; the build ended
at 16:27, 211 minutes after it began. Its make run began before the touch-up stage existed, so it ends with
the trim. Sign-off of that database (``runs/reports/060-bank-signoff-trim.txt``) passed every check but one:

::

    FAIL  electrical   7 of 13 items passed, 63 s
          fail slew/func/SS: 18 pins over; worst u_lookup/_15363_/B 0.1444 ns (at most 0.11)
    figures: ... power_mw=18.83 ... setup_slack_ns=0.001518 hold_slack_ns=0.001551

Setup (+1.5 ps) and hold (+1.6 ps) pass, with less margin than C0's bank (+14.7 and +3.7 ps), and the power is
18.83 mW against the goal of 20.458. The 18 pins over the transition limit sit in the lookup, on nets that the
trim's routing lengthened after its repair; the touch-up, which a later ``make d0-bank`` adds, repairs
transitions on the routed result's own extraction. The failing run's figures were not kept in
runs/signoff.csv. The top and the flat timing of D0 are not yet run.

Not run
-------

The bank's sign-off, the D0 top, flat timing, the scan flush and hand-off of the hierarchy, and the release runs.
