C0 partitions to global route: the gated clock tree
====================================================

The first C0 bank and expander ran from synthesis to global route with ``make c0-stage-bank-grt`` and its sibling
(B0's constraints, the C0 RTL of run 050, the spare cells), six threads a flow. Figures are the flow's, at SS
on placement or global-route parasitics.

Synthesis and placement
-----------------------

================================ ================= ================= ================= =================
figure                           bank A0           bank C0           expander A0       expander C0
================================ ================= ================= ================= =================
standard cells after synthesis   25,218            25,372            21,634            18,220
clock gates                      14                94                4                 26
setup after placement repair     -2.1 ps           -1.7 ps           --                +118.5 ps
spare cells (ties)               --                276 (46)          --                204 (34)
================================ ================= ================= ================= =================

The bank grows by the gates and their enables; the expander loses the enable multiplexers of the lane buffer,
whose slots no longer hold their value through a feedback path. The spare clusters went in after global
placement, 1.02% of 27,090 standard cells in the bank (``spares: 276 cells and 46 ties in 23 clusters on a
12x2 lattice``).

Clock tree, first attempt
-------------------------

In the bank the tree builder balanced the free registers against the gated branches with chains of delay
buffers, and overshot: a chain of nine BUFx12 ahead of the free register tree put those registers at 333 ps,
while the registers behind the pipeline gate arrived at 253 ps. The lookup's field registers sat behind two
gates in series (the table gate, then the entry's gate) and the conflict RAM's clock came at 555 ps, against
358 ps in A0::

  ARR n 3605 min -inf p5 253.2 p50 272.2 p95 332.8 max 333.3     (C0, register clock pins)
  ARR n 3587 min 86.5 p5 197.0 p50 211.3 p95 223.4 max 246.3     (A0, the same measure)

Hold repair after the tree met 1,724 failing endpoints in the bank (1,123 in A0) and stopped with
``[WARNING RSZ-0064] Unable to repair all hold checks within margin`` at -38.2 ps. In the expander, which has no
gate behind another, the registers spread from 195 to 227 ps (5% to 95%; A0 153 to 172 ps), and hold repair
inserted 2,788 buffers against 449 in A0. Nearly all of them sit on scan inputs: the chains are cut by place, and
neighbouring flops of a chain belong to different gates whose branches differ by 15 to 30 ps.

Fixes
-----

- One gate level (RTL, run 050). A field gate's enable already implies the table gate's, so the gate takes the
  core clock. The top's slot and word gates do the same with the parent's enable folded in.
- Gate balance after the tree (``flow/c0/clock_balance.tcl``, sourced by ``flow/common/cts_post.tcl`` in C0
  only, before the SRAMs join the tree and before timing repair). Every delay chain and every clock gate is a
  place to act, in the order of their arrival: a chain loses or gains buffers of its own master, and a gate gains
  BUFx4 in front of its clock pin, until the mean arrival of the registers below lies within half a step of the
  mean over all the level's registers.

A trial of the balance on the first bank's placement (gates still in series) took the registers' 5% to 95%
spread from 408 to 481 ps to 428 to 455 ps, and hold repair then passed (+9.95 ps) with 2,089 buffers.

Second attempt
--------------

With both fixes:

================================ ========================= =========================
after the tree                   bank C0                   expander C0
================================ ========================= =========================
registers, 5% to 95%, before     352.1 to 407.7 ps         316.3 to 363.4 ps
registers, 5% to 95%, after      373.0 to 406.4 ps         331.9 to 365.2 ps
delay buffers added / removed    20 / 3                    5 / 1
failing hold endpoints           1,708                     1,865
hold buffers (tree, then GRT)    1,277 + 205               2,651 + 95
setup / hold after repair        +1.8 / +9.8 ps            +66.0 / +10.0 ps
================================ ========================= =========================

``make c0-stage-targets-check`` at global route::

  TARGET PASS hold_buffer_share 3.70% <8% 2008 hold buffers ... cover 147.4 of 3986.3 um2 of standard cells   (bank)
  TARGET PASS hold_buffer_share 6.93% <8% 2812 hold buffers ... cover 207.1 of 2986.1 um2 of standard cells   (expander)
  TARGET PASS port_clock 61.1ps - 1748 port registers ...                                                 (bank)

The bank is close to A0's hold figures. The expander's hold buffers stay at six times A0's: its lane buffer has
one gate for each slot's fields and one for each slot and lane's mask, and the chains cross between slots at
every bit (``u_lane_buffer/g_fine.g_slot[3].operand_q[23]`` shifts into ``g_slot[1].operand_q[23]``, whose clock
comes 18.6 ps later at FF). 1,019 of its hold buffers feed the lane buffer's scan inputs. At 6.93% it is under
the 8% limit, with little room for the ECO's hold repair at B0's 10 ps uncertainty.

Starting utilization
--------------------

C0 keeps B0's outline, so the starting utilization follows from it: 55.27% in the bank (54% specified for the
first implementation) and 46.24% in the expander (52%). ``make c0-stage-targets-check`` reports it as not
applicable, with the figure, since ``FROZEN_OUTLINE=B0``.

Not run
-------

The power of these databases was not estimated before routing: the activity of our own simulations (``make
power-sim``) reached the breakdown only later. Both levels went on to detailed routing (run 052).
