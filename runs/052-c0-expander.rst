C0 expander to GDS: power goal met, one slew miss
==================================================

``make c0-expander`` took run 051's second attempt on through detailed routing, the ECO stage (with B0's 110 ps
limit, 15% under it as the slew target), fill, the GDS and the views. Sign-off then ran its ``power`` and
``timing`` groups on the final database, each into a folder of its own (``reports/052-expander-c0-signoff.txt``).
Figures through the SRAMs rest on their typical-only views and are estimates.

Power
-----

::

  PASS  power  ...  45.64 mW on the run test=workload,seed=1, mode func, corner TT
  figures: power_mw=45.64, ... macro_power_mw=40.3

``make power-breakdown-cpa_expander REVISION=C0`` on the same database, parasitics and activity agrees to
8e-7 mW (``reports/052-expander-c0-power.txt``):

====================== ========= ========= ========
mW, workload at TT     B0        C0        change
====================== ========= ========= ========
clock tree             1.963     1.744     -0.219
clock gates            0.005     0.018     +0.013
register clock pins    2.757     1.434     -1.323
registers (data)       0.280     0.284     +0.004
combinational logic    1.964     1.855     -0.109
standard cells         6.970     5.335     -1.635
SRAMs                  40.301    40.301    0
power_mw               47.271    45.636    -1.635
====================== ========= ========= ========

The goal is 46.574 mW, so C0 takes 2.3 times the required tenth off the expander's standard cells (23.5%). The
lane buffer's masks fell from 1.038 to 0.116 mW and the rate register from 0.265 to 0.151 mW. The tree has more
buffers (550 clock-tree cells against 234) but less load on them, and the 2,280 hold buffers draw 0.076 mW.

Timing and the rest
-------------------

==================================== ==================== ====================
sign-off, SS / TT / FF               B0 (run 041)         C0
==================================== ==================== ====================
setup, func                          +80.5 / +162.5 /     +44.9 / +138.6 /
                                     +200.8 ps            +182.5 ps
hold, func and shift                 +19.9 / +10.0 /      +21.9 / +12.8 /
                                     +3.1 ps              +5.2 ps
clock slew, worst                    --                   47.3 ps (at most 60)
port skew at SS                      --                   28.7 ps (at most 62.5)
signal slew over 110 ps at SS        0                    1 pin, 111.6 ps
==================================== ==================== ====================

C0 gives up 35.6 ps of setup at SS against B0, and keeps more hold. The one slew miss is
``u_rate/_0715_/A``, an inverter behind the repair buffer ``place7092`` (BUFx3), which the ECO's own check read
at 111.62 ps after its routing, so it came from the rerouted wire::

  sign-off:  fail slew/func/SS: 1 pins over; worst u_rate/_0715_/A 0.1116 ns (at most 0.11)
  5_4_eco:   u_rate/_0715_/A   110.00  111.62   -1.62 (VIOLATED)

The ECO raises drivers over 93.5 ps on the extracted wires, but only once; a second round after its routing, as
B0's ECO does, is the fix, and it is not made yet.

``make c0-stage-targets-check LEVEL=cpa_expander`` on the final database::

  TARGET PASS slvt_share 0.5% <=28% 110 of 23498 standard cells end in _ASAP7_75t_SL ...
  TARGET PASS hold_buffer_share 6.94% <8% 2814 hold buffers ... cover 207.2 of 2988.2 um2 of standard cells
  TARGET NA utilization 46.24% 52% the outline is B0's, so the starting figure at 3_1_place_gp_skip_io follows ...
  TARGET PASS port_clock 46.7ps - 947 port registers, 0 unclocked registers ...

``START_ODB=build/b0/cpa_expander/6_final.odb END_ODB=... flow/b0/compare_frozen.tcl``::

  FROZEN PASS special net VDD 12328 shapes
  FROZEN PASS special net VSS 12369 shapes
  FROZEN PASS supply pin VDD 1173 shapes
  FROZEN PASS supply pin VSS 1180 shapes
  FROZEN: macros, special nets and supply pins unchanged

The spare list written from the final database passes its check: 204 spares and 34 ties, every one in place,
fixed, dont_touch, inputs on its cluster's ties and outputs open, 0.87% of the 23,498 other standard cells (1.02%
of those at insertion; repair and hold buffers came after), and every function present.

The hold buffers stay at 6.94% of the cell area, under the 8% limit (run 051 gives their cause). The picture is
``pictures/cpa_expander_c0_6_final.png``.

Not run
-------

The other sign-off groups (function on the netlist, equivalence, structure, crossings, frozen, layout, decks)
have not been run on C0. The spare list is not committed yet, since the C0 database will change with the slew fix.
