Expander without lane fences
============================

The flow of commit 51b39f7 with the lane fences taken out (``PRE_GLOBAL_PLACE_SKIP_IO_TCL`` and
``POST_GLOBAL_PLACE_TCL`` left empty by a configuration that includes the expander's own), from synthesis to GDS
on 4 threads in a scratch folder, which is what the expander's configuration at commit 7a57c89 builds. Its
results were then copied into the expander's build folder for ``signoff run``. Timing views were not written
from it, so the top's run 014 uses run 011's views. Figures through the SRAMs rest on their typical-only views and
are estimates.

.. image:: pictures/cpa_expander_6_final.png

============================== ================= ================= =================
figure                         run 008           run 011 (fenced)  run 013
============================== ================= ================= =================
checks passed (sign-off)       26                25                25
setup at SS (sign-off)         +18.9 ps          -13.9 ps          +81.3 ps
hold (worst corner)            +2.0 ps           +0.9 ps           +2.5 ps
signal slew over 150 ps at SS  7 pins, 153.6 ps  94 pins, 281 ps   6 pins, 208 ps
global route, tracks used      not recorded      43.7%             32.8%
wire length                    137,750 um        182,670 um        136,370 um
IR drop                        not recorded      0.29%             0.37%
starting utilization           51.15%            51.75%            51.75%
hold buffers (own check)       1.32%             1.42%             1.24%
clock pin slew at TT           pass              46 ps             41 ps
============================== ================= ================= =================

Setup gained 95 ps over run 011 and 62 ps over run 008, which had no fences either; the rest of the gain comes
from the slew margin, the RAM grid and the clock leaves of commit 51b39f7. The one miss left is the slew of six
``scan_out`` ports (worst ``scan_out[7]`` 208 ps at SS): the chain's last flop drives the port without a buffer,
since scan ports come after the flow buffers its ports. It stands in ``signoff/pending``.

The lanes spread again, 23 to 77 um tall (``flow/report_loops.tcl``), together with the lane buffer whose
pending bits close their loop; that loop meets timing with 81 ps to spare.

``record`` fails because runs/signoff.csv holds run 008's figures. The pending row for run 011's setup miss is
gone.
