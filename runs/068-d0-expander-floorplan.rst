D0 expander with the rate RAMs flush west: the route that run 067 could not finish
==================================================================================

Run 067 stopped the D0 expander's detailed route at 3,425 violations after nine iterations, every one of them in
the band above the rate RAMs. This run moves the two rate RAMs and lays the expander out again on the same
netlist. It starts the hierarchy's sign-off in a clean checkout of ef8e8de, which holds the layout's files as
committed.

Cause
-----

The two rate RAMs stood in a column 10.8 um in from the west edge, at mid height, with their pins facing west
toward the channel that held the input register. The rate stage sat in that channel and at both ends of the
column, and everything it sends on goes east to the lane buffer and the four lanes, beside the footprint RAMs:
the 256 mask bits of the rate register and the slot fields. The column was a wall in the path. All of that
traffic went round its north and south ends or through the 7 um strip between the two RAM columns. Run 067's
placement (``runs/pictures/cpa_expander_d0_067_3_place.png``) shows the rate stage, the lane buffer and lane 3
packed together in the north-west corner, at 85% to 93% of each 5 x 10 um placement bin, and the detailed route's
violations sat in the same corner.

Change
------

``flow/cpa_expander/macros.tcl`` now places both rate RAMs flush with the west edge, mirrored (MY) so that their
pins face east: one at y 32.4 to 74.4 um, below the request pins (76.1 to 88.5 um on the west edge, from C0's pin
list), and one at 90.72 to 132.72 um, above them. The request pins reach the input register through the 16.3 um
gap between the RAMs. The rate stage now lies east of the RAMs, on their pins, and nothing stands between it and
the lane buffer. The footprint RAMs, the outline, the pins and every other setting are as in run 067, including
the expander's global-route setting (``flow/cpa_expander/route_pre.tcl``: 45% of M2 held back, none of M4 to M6).
The placement check passes (MY is allowed, and the RAMs abut the die edge). The floorplan check reads the same
60.8% once placed, still a listed miss.

How it was built
----------------

The build is a clean clone, made at bc22651 and then moved to ef8e8de by ``git reset``. The two commits differ,
in what the flow reads, only in ``flow/cpa_expander/macros.tcl``. Its content in the clone is the committed one,
so every stage hash holds for ef8e8de. The expander's synthesis stage was copied from run 067's build, whose
synthesis hash is the same (20,260 cells), and the flow then ran from the floorplan on (``make
FLOW_BUILD=build/d0/flow STEPPING=D0 expander-grt``, then ``expander-route`` and ``expander-views``), at six
threads. The bank's stages were copied from run 067's build, whose hashes are the same, and make found nothing to
redo. Other runs shared the machine throughout: two route trials at four threads, and CI.

Placement
---------

Global placement raised its target density from 0.60 to 0.71, and to 0.76 when timing-driven. It ended with a
routing overflow estimate of 152 (136 in run 067). The band that run 067 crowded reads 71% to 85% a bin, and
the column east of the rate RAMs 65% to 87%, over the whole height. Repair gives 23,337 standard
cells. The lanes' pick loops are as compact as before or more so (loops.txt: lanes 0 to 3 fill 11.4%, 11.1%,
14.8% and 16.9% of their 90% boxes, against 6.4%, 9.8%, 13.3% and 14.5%).

.. image:: pictures/cpa_expander_d0_068_3_place.png
   :width: 60%

Global route
------------

With the expander's setting, the global route clears after 2 extra iterations (4 in run 067). It uses
39.7% of the resources (M2 53.2%, M3 70.4%, M4 22.8%, M5 46.5%, M6 13.0%), and the total wire length is 239,931
um, against 243,362 um in run 067. Setup after the route is +11.9 ps at SS (+40.8 ps in run 067), on lane 0's
path from its pick slot register through the slot read and the address adder to the sample word.

Two more global routes were run on the tree-stage database, at four threads:

======================================= ====================================================================
layers held back                        global route
======================================= ====================================================================
the flow's: M2 50%, M3 30%, M4 to M6    no overflow after 13 extra iterations, 47.7% used, 250,074 um; run
15%                                     067's placement overflowed by 169 after 30
M2 65%, M3 50%, M4 to M6 none           no overflow after 10 extra iterations; the incremental route after
                                        repair then dropped the clock nets' non-default rules and ran over 30
                                        minutes, so it was stopped and not taken
======================================= ====================================================================

The expander's setting stays, since the detailed route below converged under it.

Detailed route
--------------

The detailed route finished with no violation after nine iterations: 12,225, 2,678, 2,278, 213, 39, 12, 5, 5 and
0. Run 067 read 15,668, 7,114, 7,253, 4,445 and so on down to 3,425. The stage took 2 h 18 min at six threads
(12.2 CPU hours), 26 and 33 minutes for the first two iterations. The report after the sixth iteration holds
12 violations, at x 16 to 19 um and y 42 to 57 um, among them lanes 0 and 1's clock nets and a queue flop of
lane 1.

ECO and touch-up
----------------

The ECO stage (``flow/common/eco.tcl``) found setup +16.1 ps and hold +0.15 ps at the start. It fixed the
slew of 67 signal drivers and 3 clock leaf drivers: 93 cells added, 70 resized or moved, 356 nets touched. As the
script does, it then destroys every signal wire and routes again: 12,108, 2,673, 2,309, 164, 18, 16, 16 and 0
violations, clean after eight iterations. The stage took 2 h 13 min. The trim then read setup +16.3 ps and hold
-3.0 ps on the ECO's own extraction. It raised 7 signal drivers and added 107 cells (117 changes of at most 831
allowed), and routes 233 nets again. This record was written while the trim's route ran. The touch-up, the
expander's sign-off and the top come after it, and no figure of theirs is in this record.

Bank
----

The bank's stages are run 067's (same hashes). In this checkout, ``signoff run signoff/cpa_bank_d0.toml
--record`` reads SIGNOFF PASS at setup +7.9 ps, hold +4.3 ps and 19.085 mW, with the same 14 figures as run 067,
and ``runs/signoff.csv`` is unchanged. The target check passes (SLVT 2.1%, hold buffers 4.12%, port registers
spread 48.5 ps at SS). The census matches run 067, and the spare check passes against ``flow/d0/cpa_bank.spares``
(300 spares, 0.92%). ``make hooks-check`` (57 hooked files, none missing) and ``make xreset-c0`` pass.

Checks on this commit
---------------------

``.ci/run`` passed in a clean clone of e536242 with an empty HOME. That commit differs from ef8e8de only in the
comment of the rate RAMs in ``flow/cpa_expander/macros.tcl``. The run includes ``make regress regress-fails``
(both variants) and the sign-off function checks of every level.
