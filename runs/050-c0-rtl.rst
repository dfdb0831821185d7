C0 RTL: fine clock gates behind a define
=========================================

The B0 power breakdown (run 046) puts half of each partition's standard-cell power in the flops' clock pins,
mostly in register groups that the clock reaches in every cycle while the workload writes them in a few. The C0
RTL gives those groups clock gates of their own, behind the define ``CPA_FINE_CLOCK_GATES`` (the plan, "RTL
freeze and outline", lists the gates and their enables).

A0 and B0 unchanged
-------------------

The synthesized netlists carry each register's source line and column, so the C0 code sits at the end of each
module and the A0 code keeps its lines. Each level was synthesized with the flow of this commit and without the
define into a folder of its own, and compared with the same synthesis of the RTL before the change:

=========== ============================= ================================
level       ``1_2_yosys.v``               ``1_synth.sdc``, ``1_2_yosys.sdc``
=========== ============================= ================================
bank        equal (3,078,826 bytes)       equal
expander    equal (2,792,680 bytes)       equal
top         equal (1,274,364 bytes)       equal
=========== ============================= ================================

The bank's and the top's were compared again after the last RTL edit of this run (the lookup's field gates and
the egress and ingress gates moved from behind the unit's gate onto the core clock, below), and were still
equal. The expander's RTL did not change after its comparison.

The locked bench on the C0 RTL
------------------------------

``signoff run signoff/cpa_top_c0.toml --only design,bench,coverage,mutants`` (``reports/050-c0-function.txt``)::

  PASS  design       14 of 14 items passed, 4 s
  PASS  bench        13 of 13 items passed, 63 s
  PASS  coverage     3 of 3 items passed, 70 s
  PASS  mutants      2 of 2 items passed, 231 s
  SIGNOFF PARTIAL cpa_top-c0 (not signed off): 4 passed; not run: lock, gatesim, ...

All nine runs pass, with 4,000 sample operations a kilocycle and a latency of 11 cycles. Coverage is 100% of
lines and 99.5% of branches, and 29 of 30 mutants (18 of 20 in control logic) are caught. Six of the drawn
mutants lie in the new code, and all six are caught. The three survivors are A0's three, which the
verification notes explain. ``make unit`` passes every unit bench with and without the define.

One gate level
--------------

The first C0 bank hung each entry's field gate behind the lookup's table gate, and the top's slot and word gates
behind the skid and data gates. The field gate's enable already implies the table gate's, so two gates in
series only made those registers late in the tree (run 051). Those gates now take the core clock with the
parent's enable folded in where it was not implied, which keeps the same open cycles.

Not run
-------

Gate-level simulation, equivalence and the scan flush of the C0 netlists belong to C0's sign-off runs, which
have not been made yet.
