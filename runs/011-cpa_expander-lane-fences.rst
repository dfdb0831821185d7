Expander with lane fences
=========================

``make expander-views`` rebuilt the expander at commit 51b39f7: width 49.734 um, a fence for each lane's pick
loop, M5 straps over the RAMs, ``SLEW_MARGIN`` 10 and leaf clusters of 25 um. Detailed routing took 33 minutes
on 6 threads. Figures through the SRAMs rest on their typical-only views and are estimates.

Each lane's fence spans its band from the east edge westward across its footprint RAM, sized at 60% fill
(placement log)::

  fence lane_pick_0      1879 cells    229.1 um2 in    388.8 um2 free,  58.9% filled, boxes {25.974 0.27 49.734 34.56}
  fence lane_pick_3      1777 cells    216.8 um2 in    370.9 um2 free,  58.5% filled, boxes {41.094 103.68 49.734 146.61}

The lanes came out compact, but the expander got slower and its wires longer:

============================== ================= =================
figure                         run 008           run 011
============================== ================= =================
checks passed (sign-off)       26                25
setup at SS (sign-off)         +18.9 ps          -13.9 ps, 5 endpoints
signal slew over 150 ps at SS  7 pins, 153.6 ps  94 pins, 281 ps
wire length                    137,750 um        182,670 um
lane 0 cells, 90% box          not measured      22.4 x 32.4 um
lane 3 cells, 90% box          not measured      23.0 x 43.5 um
starting utilization           51.15%            51.75% (pass)
hold buffers (own check)       1.32%             1.42%
============================== ================= =================

In run 005, which had no fences either, the lanes' 90% boxes were 43 to 102 um tall (``flow/report_loops.tcl``
on its final database).

The worst path shows the cause. The lane's pick loop does not close inside the lane: the lane's load decision
goes back to the shared lane buffer, whose pending bits and read pointers pick the lane's next request::

  g_lane[0].u_lane/work_mask_q[19]  ->  g_lane[0].u_lane/_2051_ (lane_load)  ->  u_lane_buffer/pending_q[4]/D
  data arrival 1.457 ns, required 1.443 ns at SS, slack -13.9 ps

With the four lanes held against the east edge, the lane buffer (1,095 um2, the largest unit) was pushed west of
the footprint RAM column and around the rate RAMs, so every lane's loop crosses the expander's width. The slew
misses are on the same wires (``lane_busy`` and ``lane_load`` with their buffers).

Sign-off (``signoff run``, 11 minutes) failed ``slack`` and ``electrical``, both now in ``signoff/pending``, and
``record``, because runs/signoff.csv still holds run 008's figures. The other 25 checks passed, IR drop among them.

Next: the lane pick loop is one loop with the lane buffer, and the two together hold two thirds of the expander's
cells, so a fence can only keep the lanes beside the lane buffer, not apart from it. A build without the lane
fences and with this run's other changes is run 013.

.. image:: pictures/cpa_expander_run011_6_final.png
