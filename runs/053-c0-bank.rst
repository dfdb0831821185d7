C0 bank to GDS: power goal met, slew misses open
=================================================

``make c0-bank`` took run 051's second bank on through detailed routing, the ECO stage, fill, the GDS and the
views. Its CTS ran once more because the balance script had changed since run 051; the balance acted as before
(20 delay buffers added, 3 removed, 1,277 hold buffers). The ECO's detailed routing met 10,851 violations after
its first pass and ended with none, about 50 minutes later. Sign-off then ran its ``power`` and
``timing`` groups on the final database, each into a folder of its own (``reports/053-bank-c0-signoff.txt``).
Figures through the SRAMs rest on their typical-only views and are estimates.

Power
-----

::

  figures: power_mw=18.817

``make power-breakdown-cpa_bank REVISION=C0`` on the same inputs agrees to 3e-7 mW
(``reports/053-bank-c0-power.txt``):

====================== ========= ========= ========
mW, workload at TT     B0        C0        change
====================== ========= ========= ========
clock tree             1.904     1.448     -0.456
clock gates            0.010     0.039     +0.029
register clock pins    2.902     0.955     -1.947
registers (data)       0.201     0.194     -0.007
combinational logic    1.196     1.315     +0.119
standard cells         6.214     3.951     -2.263
SRAMs                  14.866    14.866    0
power_mw               21.080    18.817    -2.263
====================== ========= ========= ========

The goal is 20.458 mW, so C0 takes 36% off the bank's standard-cell power, 3.6 times the required tenth. The
lookup fell from 2.953 to 1.168 mW (its 896 tag flops from 0.849 to 0.042 mW) and the drain from 0.341 to 0.171
mW. The logic grew by the gates' enables and by 1,916 hold buffers (0.062 mW).

Timing and the rest
-------------------

==================================== ==================== ====================
sign-off, SS / TT / FF               B0 (run 042)         C0
==================================== ==================== ====================
setup, func                          +14.2 ps at SS       +7.7 / +112.3 / +166.0 ps
hold, func and shift                 +2.7 ps at FF        +13.5 / +10.8 / +1.4 ps
port skew at SS                      --                   29.3 ps (at most 62.5)
clock slew at TT                     --                   75.4 ps at 3 pins (at most 60)
signal slew over 110 ps              0                    27 pins at SS, up to 148.5 ps
==================================== ==================== ====================

Setup and hold are met in both modes at every corner, with 6.5 ps less setup margin than B0. Two groups fail:

- Clock slew. Three clock pins of the lookup's entry 0 tag register read 75.4 ps at TT, behind one gate of the
  per-entry tree.
- Signal slew. 27 pins at SS, the worst ``_1200_/A1`` and ``_1199_/A`` at 148.5 ps with nearly the same slew at
  FF, which marks nets driven by an SRAM output, whose only view is typical. The ECO stage raises drivers, and
  an SRAM output can't be raised; B0's ECO buffers such nets with ``repair_design``, and the A0 ECO stage that
  C0 runs does so too, but its own check still read them over the limit after routing (71 ``VIOLATED`` lines in
  ``5_4_eco.log``, among them ``u_output/_732_/A`` at 111.69 ps).

Both need a last ECO on the routed database with B0's slew target, as B0 has (``flow/b0/eco.tcl``), and a look at
the entry-0 gate's leaf. Neither is made yet.

``make c0-stage-targets-check LEVEL=cpa_bank`` on the final database::

  TARGET PASS slvt_share 1.5% <=28% 457 of 30658 standard cells end in _ASAP7_75t_SL ...
  TARGET PASS hold_buffer_share 3.70% <8% 2014 hold buffers ... cover 147.8 of 3991.1 um2 of standard cells
  TARGET NA utilization 55.27% 54% the outline is B0's, so the starting figure at 3_1_place_gp_skip_io follows ...
  TARGET PASS port_clock 61.1ps - 1748 port registers, 0 unclocked registers ...

``flow/b0/compare_frozen.tcl`` against B0's final bank: macros, 9,409 and 9,554 grid shapes, and the 303 and 307
supply pin shapes of VDD and VSS are unchanged. The census (``flow/report_origin.tcl``) counts 30,994 standard
cells against B0's 27,621: 22,856 logic, 3,578 scan flops, 768 clock-tree cells (327), 1,412 repair buffers
(928), 1,916 hold buffers (942), 128 ties, and 288 spares with 48 ties. It first failed on ``clone10485``, a
gate that timing repair had copied, whose name no pattern knew; such copies now count as logic. The picture is
``pictures/cpa_bank_c0_6_final.png``.

Not run
-------

The other sign-off groups, the spare list of the bank, and the top, which can now start from both partitions'
views.
